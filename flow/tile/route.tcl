# =====================================================================
# route.tcl           Tile global and detailed routing, fill
# =====================================================================

set corners {SS FF}
source flow/tile/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl

load_stage 4_cts
set ::clock_tree_built 1
read_mode_constraints func
read_parasitics_model
set_wire_rc -clock -layers $signal_wire_layers

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------

# M1 carries the cell pins and rails, M8 and M9 the supply
set_routing_layers -signal M2-M7 -clock M4-M7

global_route \
    -congestion_iterations 50 \
    -congestion_report_file $build/reports/congestion.rpt \
    -verbose

# ---------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------

# The port budgets count from the register nearest the mean arrival,
# which moves by a few ps between sessions, and every link input moves
# with it. Sign-off read 5.6 ps less hold than the flow at the link
# inputs of slice 7, so the routed repair keeps 10 ps.
set hold_margin    10
set buffer_percent 50

# The test inputs are constant in every mode, so the timer gives their
# nets no slew and repair_design passes them by, while sign-off judges
# their slew. They are set free for it. The 10% margin covers the
# extracted scan_enable tree, which read 4.5% over the estimate.
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [all_inputs]
repair_design -slew_margin 10
foreach mode {shift mbist func} {
    read_mode_constraints $mode
    estimate_parasitics -global_routing
    repair_timing -setup -max_buffer_percent $buffer_percent
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent \
        {*}$::hold_repair_options
    set_dont_use $delay_cells
    report_corner_timing $mode
}
detailed_placement
global_route -end_incremental
# An incremental route without overflow leaves the earlier route's
# markers in the congestion report, so the gcell grid is counted instead
check_global_route {M2 M3 M4 M5 M6 M7}

# ---------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build/reports/route_drc.rpt \
    -verbose 1

# ---------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------

# Each threshold flavour has its own implant, so gaps beside each take
# fillers of the same flavour
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage 5_route

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

report_placed
estimate_parasitics -global_routing
dict for {start pins} [clock_groups] {
    puts [format "clock: %-14s registers SS %6.1f ps, FF %6.1f ps" $start {*}[group_arrival $pins]]
}
unset_case_analysis [all_inputs]
report_check_types -max_slew -max_capacitance -violators
foreach mode {shift mbist func} {
    read_mode_constraints $mode
    report_corner_timing $mode
}
report_hold_buffers
