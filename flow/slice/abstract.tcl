# =====================================================================
# abstract.tcl        Slice LEF and timing views for the tile
# =====================================================================

source flow/slice/setup.tcl

load_stage 6_final
set ::clock_tree_built 1
read_spef $build/6_final.spef
read_mode_constraints func
read_spef $build/6_final.spef

# ---------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------

# The tile must not route over the slice on any layer that the slice
# uses, including the gaps that its own wires leave. Routing blockages
# over the whole core, held in this session alone, give the abstract a
# solid obstruction on M1 to M6.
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

# ---------------------------------------------------------------------
# Register clock latency
# ---------------------------------------------------------------------

# The tile balances its trunk to each slice's mean register arrival,
# which the timing view does not give: it holds only the earliest and
# the latest register. The mean is taken with an ideal edge at the pin.
if {[info exists ::env(VIEW_LATENCY)]} {
    set late 0.0
    set early 0.0
    set registers 0
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set late  [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        incr registers
    }
    if {!$registers} {
        error "abstract: no core_clk register found"
    }
    set file [open $::env(VIEW_LATENCY) w]
    puts $file "# Written by flow/slice/abstract.tcl: mean core_clk register latency at $corner, ps"
    puts $file [format "registers  %d" $registers]
    puts $file [format "mean_late  %.2f" [expr {$late / $registers}]]
    puts $file [format "mean_early %.2f" [expr {$early / $registers}]]
    close $file
}
