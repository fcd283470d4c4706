# =====================================================================
# hold_gap.tcl        Hold slack on estimates and on extraction
# =====================================================================

set corners {SS FF}
source flow/slice/setup.tcl

load_stage $::env(HOLD_STAGE)
set ::clock_tree_built 1
read_parasitics_model
set_wire_rc -clock -layer M5
set folder $::env(HOLD_GAP_DIR)
file mkdir $folder

# Endpoints within 60 ps of a hold miss, worst path of each
proc write_hold {mode name} {
    read_mode_constraints $mode
    report_checks -path_delay min -scene FF -slack_max 60 -group_path_count 100000 \
        -endpoint_path_count 1 -format json > $::folder/${name}_$mode.json
}

foreach mode {shift func} {
    read_mode_constraints $mode
    estimate_parasitics -placement
    write_hold $mode estimate
}

foreach mode {shift func} {
    read_mode_constraints $mode
    foreach corner $corners {
        read_spef -corner $corner $::env(HOLD_SPEF)
    }
    write_hold $mode extracted
}
