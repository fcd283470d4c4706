# =====================================================================
# unit_sizes.tcl      Synthesis with unit borders kept, for counts
# =====================================================================

# Words: level, top module, output folder, constraints, thread count, sources
lassign $argv level top out_dir sdc threads
set sources [lrange $argv 5 end]
file mkdir $out_dir

# ---------------------------------------------------------------------
# Libraries and cell choice
# ---------------------------------------------------------------------

# The libraries, their order and the barred cells are those of synth.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}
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

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module is built where it stands and keeps the ports of its text,
# so each cell belongs to the unit whose logic it implements. The flat
# build shares logic across these borders and comes out smaller.
set_keep_hierarchy -all -in_place

read_sdc -read_dir /opt/signoff $sdc

set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

set_layout_estimate -figures {latency 0 derate 0.05}

# ---------------------------------------------------------------------
# Synthesis and totals
# ---------------------------------------------------------------------

synthesize -effort high

write_netlist $out_dir/units.v
report_cell_usage > $out_dir/unit_cells.txt

set flops 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr flops
    }
}
set totals [open $out_dir/unit_totals.txt w]
puts $totals [format "%-28s %s" level $level]
puts $totals [format "%-28s %d" cells [llength [get_cells *]]]
puts $totals [format "%-28s %d" flops $flops]
close $totals
