# =====================================================================
# tile_abstract.tcl   Tile LEF and timing views for integration
# =====================================================================

source flow/tile/setup.tcl

load_stage 6_final
set ::clock_tree_built 1
read_mode_constraints func
read_spef $build/6_final.spef

# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------

# Blockages over the whole core, on every layer that the tile routes
# on, give the abstract a solid obstruction, so that nothing above the
# tile is routed through the gaps between its own wires.
if {[info exists ::env(VIEW_LEF)]} {
    set core [[block] getCoreArea]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
            [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# ---------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------

if {[info exists ::env(VIEW_LIB)]} {
    write_timing_model -library_name wsi_tile_$corner -cell_name wsi_tile $::env(VIEW_LIB)
}
