# =====================================================================
# wsi_tile.sdc        Tile timing constraints for every mode
# =====================================================================

# Mode: func, shift or mbist
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------

# The speed grade: core_clk's period in func and mbist, in ps. A
# variable CORE_PERIOD_PS, in Tcl or in the environment, sets another
# grade. Scan shift runs core_clk in phase with cfg_clk at 100 MHz.
set grade_period 909
if {[info exists ::CORE_PERIOD_PS]} {
    set grade_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set grade_period $::env(CORE_PERIOD_PS)
}
set core_period [dict get [list func $grade_period mbist $grade_period shift 10000] $mode]
set cfg_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# ---------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The staging macros have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------------
# Test modes
# ---------------------------------------------------------------------

if {$mode eq "shift"} {
    # Scan shift: the chains shift, every clock gate is open and the
    # reset pins reach the logic around their synchronizers
    set_case_analysis 1 [get_ports scan_enable]
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Functional and memory test capture: no shift, resets synchronized
    set_case_analysis 0 [get_ports scan_enable]
    set_case_analysis 0 [get_ports scan_mode]
}

if {$mode eq "func"} {
    # Functional operation: the memory test is off
    set_case_analysis 0 [get_ports bist_mode]
} elseif {$mode eq "mbist"} {
    # Memory test: the collars own the macros
    set_case_analysis 1 [get_ports bist_mode]
}

# ---------------------------------------------------------------------
# Board side
# ---------------------------------------------------------------------

# The drivers are left out when a timing view is written, because the
# view would count the clock driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Time outside the tile in ps. The link, row and register budgets are
# the world's outside the tile and stay as they are at every grade. Test
# ports get 40% of core_clk's period in every mode: 364 ps at 909 ps,
# and 4 ns in scan shift.
set test_budget [expr {0.4 * $core_period}]
set budgets [list \
    core  input   {link_flit* link_valid}              400 \
    core  output  {link_credit link_ready}             450 \
    core  input   {row_credit}                         500 \
    core  output  {row_flit* row_valid row_ready}      550 \
    core  input   {bist_mode}                          $test_budget \
    core  output  {bist_done bist_fail}                $test_budget \
    core  input   {scan_enable scan_mode scan_in*}     $test_budget \
    core  output  {scan_out*}                          $test_budget \
    cfg   input   {reg_req reg_write reg_addr* reg_wdata*}  4000 \
    cfg   output  {reg_ack reg_rdata*}                 4000 \
]

foreach {clock direction names delay} $budgets {
    if {$clock eq "core" && $mode eq "shift"} {
        set delay $test_budget
    }
    set outside [set ${clock}_outside]
    set ports [get_ports $names]
    set_${direction}_delay {*}$outside -max $delay $ports
    set_${direction}_delay {*}$outside -min 0 $ports
}

# ---------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------

# bist_start and both resets are asynchronous and enter through
# synchronizers, so they get a bound of one core_clk cycle at the grade
# in place of a budget, and no hold check.
set async_ports [get_ports {bist_start core_rst_n cfg_rst_n}]
set_max_delay $grade_period -ignore_clock_latency -from $async_ports
set_false_path -hold -from $async_ports

# ---------------------------------------------------------------------
# Register handshake
# ---------------------------------------------------------------------

set port_side   u_spine.u_register_port
set bridge_side u_spine.u_register_bridge

# Each bound of the handshake is one core_clk cycle at the grade, in
# every mode. A level or held value that arrives within one core_clk
# cycle is seen by the first synchronizer stage at its next edge, and
# the side that acts on it does so at least two edges later, so the
# bound leaves the synchronizer a full cycle to resolve and the held
# values time to settle before they are sampled. Hold has no meaning
# across the asynchronous clocks.

# The request level enters the core_clk synchronizer. The bound keeps
# its delay under one core_clk cycle.
set request_from [get_cells $port_side.request_q*]
set request_to   [get_cells $bridge_side.u_request_sync.stage1_q*]
set_max_delay $grade_period -ignore_clock_latency -from $request_from -to $request_to
set_false_path -hold -from $request_from -to $request_to

# The held request is stable while the synchronized request level is
# high, so the bridge samples it a cycle after the level. One core_clk
# cycle bounds its skew against the level.
set held_from [get_cells "$port_side.hold_write_q* $port_side.hold_addr_q* $port_side.hold_wdata_q*"]
set held_to   [get_cells $bridge_side.*]
set_max_delay $grade_period -ignore_clock_latency -from $held_from -to $held_to
set_false_path -hold -from $held_from -to $held_to

# The acknowledge level enters the cfg_clk synchronizer
set acknowledge_from [get_cells $bridge_side.ack_q*]
set acknowledge_to   [get_cells $port_side.u_ack_sync.stage1_q*]
set_max_delay $grade_period -ignore_clock_latency -from $acknowledge_from -to $acknowledge_to
set_false_path -hold -from $acknowledge_from -to $acknowledge_to

# The read data is stable from before the acknowledge rises until the
# next request, and the port samples it behind the synchronized level
set data_from [get_cells $bridge_side.read_data_q*]
set data_to   [get_cells $port_side.reg_rdata_q*]
set_max_delay $grade_period -ignore_clock_latency -from $data_from -to $data_to
set_false_path -hold -from $data_from -to $data_to

# ---------------------------------------------------------------------
# Scan chain across the two clocks
# ---------------------------------------------------------------------

# The spine's chain leads through the cfg_clk flops, a lockup latch and
# then the core_clk flops, so two of its links change clock: scan_in,
# whose budget counts on core_clk, into the first cfg_clk flop, and the
# lockup latch, open on cfg_clk's low phase, into the first core_clk
# flop. In scan shift both clocks run at 10 ns in phase and these links
# are timed as they are. In func and mbist scan_enable is held low, so
# neither scan input pin is loaded, and the two clocks' periods share no
# edge within reach at 909 ps. Each link then gets a bound of one
# core_clk cycle at the grade, which holds it to the length of a
# functional wire, and no hold check. The latch exists once the chains
# are stitched, after the first placement. These are the only exceptions
# of some modes alone, so they are listed in mode_exceptions, from which
# a session that reads several modes in turn takes them back before it
# reads the next.
set ::mode_exceptions {}
if {$mode ne "shift"} {
    # scan_in into the chain's first cfg_clk flop, one core_clk cycle
    set chain_entry [get_ports scan_in*]
    set_max_delay $grade_period -ignore_clock_latency -from $chain_entry -to [get_clocks cfg_clk]
    set_false_path -hold -from $chain_entry -to [get_clocks cfg_clk]
    lappend ::mode_exceptions {-from [get_ports scan_in*] -to [get_clocks cfg_clk]}

    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        # The lockup latch into the chain's first core_clk flop, one cycle
        set_max_delay $grade_period -ignore_clock_latency -from $lockups -to [get_clocks core_clk]
        set_false_path -hold -from $lockups -to [get_clocks core_clk]
        lappend ::mode_exceptions {-from [get_cells scan_lockup_*] -to [get_clocks core_clk]}
    }
}
