# =====================================================================
# setup.tcl           Tile views and shared procedures
# =====================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

set_thread_count $::env(PNR_THREADS)

# Placement times the slow corner alone, the later stages both corners.
# Each corner reads the slice's own view of that corner.
if {![info exists corners]} {
    set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
set corner [lindex $corners 0]
set slice_views [expr {[info exists ::env(SLICE_VIEW_DIR)] ? $::env(SLICE_VIEW_DIR) : "build/slice/abstract"}]
if {[llength $corners] == 1} {
    read_kit $corner lef $slice_views/wsi_slice.lef lib $slice_views/wsi_slice_$corner.lib
} else {
    read_kit $corners lef $slice_views/wsi_slice.lef
    foreach view_corner $corners {
        read_liberty -corner $view_corner $slice_views/wsi_slice_$view_corner.lib
    }
}

set top wsi_tile

# Tile nets cross the slices on M7 alone and turn in the channels, so
# vertical wire is priced as M7 and horizontal wire as M4.
set signal_wire_layers {M4 M7}

set path_groups {
    announce       {-from [get_pins -hierarchical */merge_announce] -to [get_pins -hierarchical u_spine.*/D]}
    release        {-from [get_pins -hierarchical u_spine.*/CLK] -to [get_pins -hierarchical */merge_release]}
    credit         {-from [get_pins -hierarchical */merge_credit]}
    slice_inputs   {-to [get_pins -hierarchical g_slice*/*]}
    scan_outputs   {-to [get_ports scan_out*]}
}

# ---------------------------------------------------------------------
# Test input hold margin
# ---------------------------------------------------------------------

# The port budgets count from the mean register arrival. Flat timing
# averages the slices' registers as well, and its mean at FF came 87 ps
# ahead of the tile's own, which averages the spine registers. The scan
# inputs reach the slices' first chain flops through two buffers, and
# bist_mode the spine's registers behind one, so the repair sessions move
# their earliest arrival ahead of the budget. Sign-off reads the budgets
# as written.
set test_hold_margin 80

proc pad_test_hold {} {
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::test_hold_margin}] \
        [get_ports {scan_in* bist_mode}]
}
