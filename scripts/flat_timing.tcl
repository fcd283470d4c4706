# =====================================================================
# flat_timing.tcl     Flat timing of the tile and its eight slices
# =====================================================================

source flow/lib/kit.tcl

set corners {SS FF}

# ---------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------

# The slice is read as its routed netlist, not as its timing view, so
# that paths run through its own cells and wires.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [liberty_files $corner] {
        read_liberty -corner $corner $lib
    }
}
read_verilog build/slice/6_final.v
read_verilog build/tile/6_final.v
link_design wsi_tile

set slices [get_cells g_slice*]
foreach corner $corners {
    read_spef -corner $corner build/tile/6_final.spef
    foreach slice $slices {
        read_spef -corner $corner -path [get_full_name $slice] build/slice/6_final.spef
    }
}
puts "flat: [llength $slices] slices"

# ---------------------------------------------------------------------
# Named paths
# ---------------------------------------------------------------------

set flat_paths {
    release      {-through [get_pins g_slice*/merge_release]}
    announce     {-through [get_pins g_slice*/merge_announce]}
    read_enable  {-to [get_pins -hierarchical */ren_in]}
}

proc report_flat_corner {mode corner} {
    set line [format "timing: %-6s %-3s" $mode $corner]
    set worst_ends {}
    foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set ends [format "%s -> %s" [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
        append line [format "  %s WNS %8.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
        lappend worst_ends "[expr {$side eq "max" ? "setup" : "hold"}]: $ends"
    }
    puts $line
    foreach ends $worst_ends {
        puts "worst: $mode $corner $ends"
    }
}

proc report_flat_path {mode corner side name selection} {
    set paths [eval find_timing_paths -path_delay $side -corner $corner $selection]
    if {![llength $paths]} {
        error "flat: no $name path in $mode at $corner"
    }
    set path [lindex $paths 0]
    puts [format "path: %-6s %-3s %-5s %-12s %8.1f ps  %s -> %s" $mode $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

# The constraints set the port loads, which the timer takes up only from
# parasitics read after them, so each mode reads them again.
set ::clock_tree_built 1
foreach mode {func shift mbist} {
    read_mode_constraints $mode
    foreach corner $corners {
        read_spef -corner $corner build/tile/6_final.spef
    }
    foreach corner $corners {
        report_flat_corner $mode $corner
        foreach {name selection} $flat_paths {
            foreach side {max min} {
                report_flat_path $mode $corner $side $name $selection
            }
        }
    }
}

read_mode_constraints func
foreach corner $corners {
    read_spef -corner $corner build/tile/6_final.spef
}
foreach {name selection} $flat_paths {
    puts "\n$name"
    eval report_checks -path_delay max -corner SS -format full_clock_expanded -digits 1 $selection
}
foreach corner $corners {
    puts "\nworst hold at $corner"
    report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1
}
