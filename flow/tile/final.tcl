# =====================================================================
# final.tcl           Tile final database, netlist and parasitics
# =====================================================================

set corners {SS FF}
source flow/tile/setup.tcl
source flow/lib/report.tcl

load_stage 5_route
save_stage 6_final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_*} $build/6_final.v

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------

# The kit has one set of extraction rules, so one file serves every
# corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

# The constraints set the port loads, which the timer takes up only from
# parasitics read after them
set ::clock_tree_built 1
report_placed
foreach mode {shift mbist func} {
    read_mode_constraints $mode
    read_spef $build/6_final.spef
    report_corner_timing $mode
}
report_tree
report_path_groups $path_groups

# Slew and load with the test inputs free, as sign-off judges them
unset_case_analysis [all_inputs]
read_spef $build/6_final.spef
report_check_types -max_slew -max_capacitance -violators
