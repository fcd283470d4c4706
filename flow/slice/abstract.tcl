# =====================================================================
# abstract.tcl        Slice LEF and timing views for the tile
# =====================================================================

source flow/slice/setup.tcl

load_stage 3_place
read_mode_constraints func
read_parasitics_model
estimate_parasitics -placement

# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------

# The slice will route on every layer up to M6, though placement has
# drawn only rails and straps. Routing blockages on the bare layers,
# held in this session alone, make the abstract block them too.
if {[info exists ::env(VIEW_LEF)]} {
    set core [[block] getCoreArea]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
            [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# ---------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------

if {[info exists ::env(VIEW_LIB)]} {
    write_timing_model -library_name wsi_slice_$corner -cell_name wsi_slice $::env(VIEW_LIB)
}
