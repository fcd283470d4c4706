# =====================================================================
# route.tcl           Slice global and detailed routing, fill
# =====================================================================

set corners {SS FF}
source flow/slice/setup.tcl
source flow/lib/report.tcl

load_stage 4_cts
set ::clock_tree_built 1
read_mode_constraints func
read_parasitics_model
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------

# M1 carries the cell pins and rails, M6 the supply pins
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

global_route \
    -congestion_iterations 50 \
    -congestion_report_file $build/reports/congestion.rpt \
    -verbose

# ---------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------

# The same margin as the clock stage
set hold_margin    10
set buffer_percent 50

global_route -start_incremental
estimate_parasitics -global_routing
repair_design
foreach mode {shift mbist func} {
    read_mode_constraints $mode
    estimate_parasitics -global_routing
    repair_timing -setup -max_buffer_percent $buffer_percent
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent {*}$::hold_repair_options
    set_dont_use $delay_cells
    report_corner_timing $mode
}

# Slew and load limits hold on every net in every mode. Case analysis
# hides the scan enable tree from the timer in all three, so the design
# rules are repaired with every input free. The margin covers the gap
# between these estimates and extraction.
unset_case_analysis [all_inputs]
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15
read_mode_constraints func

detailed_placement
global_route -end_incremental

# The incremental route takes no extra congestion iterations, so the
# cells that the repair put beside the macro pins can leave an edge over
# capacity there. The whole design is then routed again with them.
set signal_layers {M2 M3 M4 M5 M6}
if {[overflowed_gcell_edges $signal_layers] > 0} {
    puts "route: [overflowed_gcell_edges $signal_layers] gcell edges over after the incremental route, routed again"
    global_route \
        -congestion_iterations 50 \
        -congestion_report_file $build/reports/congestion_repaired.rpt \
        -verbose
}

# An incremental route without overflow leaves the earlier route's
# markers in the congestion report, so the gcell grid is counted instead
check_global_route $signal_layers

# ---------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M6 \
    -output_drc $build/reports/route_drc.rpt \
    -verbose 1

puts "route: [count_markers $build/reports/route_drc.rpt] markers left by the router"

# ASAP7's technology LEF has no antenna rules, so this finds nothing
puts "antenna: [check_antennas] nets over the rules"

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
foreach mode {shift mbist func} {
    read_mode_constraints $mode
    report_corner_timing $mode
}
report_hold_buffers
