# =====================================================================
# wsi_slice.sdc       Slice timing constraints for every mode
# =====================================================================

# Mode: func, shift or mbist
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------------
# core_clk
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
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
    # Scan shift: the chains shift and every clock gate is open
    set_case_analysis 1 [get_ports scan_enable]
} else {
    # Functional and memory test capture: no shift
    set_case_analysis 0 [get_ports scan_enable]
}

if {$mode eq "func"} {
    # Functional operation: bist_mode is held low, so the collars pass the datapath
    set_case_analysis 0 [get_ports bist_mode]
} elseif {$mode eq "mbist"} {
    # Memory test: bist_mode is held high, so the collars own the macros
    set_case_analysis 1 [get_ports bist_mode]
}

# ---------------------------------------------------------------------
# Board side
# ---------------------------------------------------------------------

# The drivers are left out when the block's timing view is written,
# because the view would count the clock driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------

# Budgets count from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Time outside the slice in ps, for func and mbist, by speed grade
# (design specification, Timing budgets). The link and row budgets are
# the tile's own plus the tile's port buffer and margin wire, at every
# grade. The spine-facing budgets split the period between the two
# levels, and test ports get 40% of core_clk's period. The 1,000 ps set
# is release 1.3's.
set test_budget [expr {0.4 * $core_period}]
set spine_budgets [dict create \
    909  {release 400 announce 670 status 590} \
    1000 {release 350 announce 600 status 400}]
if {![dict exists $spine_budgets $grade_period]} {
    error "wsi_slice.sdc: no port budgets for a core_clk period of $grade_period ps"
}
set release  [dict get $spine_budgets $grade_period release]
set announce [dict get $spine_budgets $grade_period announce]
set status   [dict get $spine_budgets $grade_period status]
set budgets [list \
    input   {link_flit* link_valid}                        450 \
    input   {row_credit}                                   550 \
    input   {merge_release}                                $release \
    input   {csr_valid csr_write csr_addr* csr_wdata*}     400 \
    input   {bist_mode bist_run bist_write bist_read}      400 \
    input   {bist_addr* bist_data bist_check bist_expect}  400 \
    input   {core_rst}                                     400 \
    input   {scan_enable scan_in*}                         $test_budget \
    output  {link_credit link_ready}                       500 \
    output  {row_flit* row_valid row_ready}                600 \
    output  {merge_announce merge_credit}                  $announce \
    output  {csr_ready csr_rdata*}                         $status \
    output  {bist_fail*}                                   $status \
    output  {scan_out*}                                    $test_budget \
]

# Scan shift gives every port 40% of its slow period
foreach {direction names delay} $budgets {
    if {$mode eq "shift"} {
        set delay $test_budget
    }
    set ports [get_ports $names]
    set_${direction}_delay {*}$outside -max $delay $ports
    set_${direction}_delay {*}$outside -min 0 $ports
}
