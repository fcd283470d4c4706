# =====================================================================
# synth.tcl           Synthesis of the slice and the tile level
# =====================================================================

# Words: level, top module, output folder, constraints, thread count, sources
lassign $argv level top out_dir sdc threads
set sources [lrange $argv 5 end]
set reports $out_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------

# RVT comes first and keeps the flops and clock gates. LVT takes the
# logic, and SLVT is left for the late paths.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# ---------------------------------------------------------------------
# Cell choice
# ---------------------------------------------------------------------

# Fractional drives, as the platform bars them for the router
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Every flop must have a scan twin, since the layout swaps DFFHQN for
# SDFH. DFFHQx4 and the falling-edge flops have none, and the scan
# flops and latches come in with the chains.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}

# Sequential cells in RVT alone
set_dont_use {*DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set_dont_use {ICG*_ASAP7_75t_R}
unset_dont_use {ICGx1_ASAP7_75t_R}

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------

set_thread_count $threads

if {$level eq "tile"} {
    read_rtl -top $top -blackbox wsi_slice $sources
    set_reset_inputs {core_rst_n cfg_rst_n}
} else {
    read_rtl -top $top $sources
    set_reset_inputs {core_rst}
}

# Registers keep their names and polarity for the equivalence and
# RTL checks, including constant and duplicate ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# An always-enabled clock gate would otherwise be folded into a wire
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, so the
# tree depth is not charged to port paths. The extra 5% on paths
# between registers leaves room for the scan multiplexers and the
# placement to come.
set_layout_estimate -figures {latency 0 derate 0.05}

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/1_synth.v

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 -format end > $reports/synth_endpoints.txt
report_checks -path_count 5 > $reports/synth_paths.txt
report_self_check > $reports/synth_self_check.txt

# Counts by kind and threshold voltage
set total 0
set flops 0
set clock_gate_count 0
set macros 0
set buffers 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
    } elseif {[string match ICG* $master]} {
        incr clock_gate_count
    } elseif {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
        incr macros
    } elseif {[get_property $cell is_buffer] || [string match TIE* $master]} {
        incr buffers
    }
}
set logic [expr {$total - $buffers}]
set standard [expr {$total - $macros}]
set share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]

set counts [open $reports/synth_counts.txt w]
puts $counts [format "%-28s %s" level $level]
puts $counts [format "%-28s %d" cells $total]
puts $counts [format "%-28s %d" logic_cells $logic]
puts $counts [format "%-28s %d" buffers_and_ties $buffers]
puts $counts [format "%-28s %d" flops $flops]
puts $counts [format "%-28s %d" clock_gates $clock_gate_count]
puts $counts [format "%-28s %d" macros_and_blocks $macros]
puts $counts [format "%-28s %d" slvt_cells $slvt]
puts $counts [format "%-28s %.1f" slvt_percent $share]
close $counts
