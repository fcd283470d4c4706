# =====================================================================
# mode_timing.tcl     Placed timing of one level in one mode
# =====================================================================

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/report.tcl

load_stage $::env(STAGE)
read_mode_constraints $::env(MODE)
read_parasitics_model
estimate_parasitics -placement

report_mode_timing $::env(MODE)
report_path_groups $path_groups
