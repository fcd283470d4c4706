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

# The constraints measure the mean clock arrival when they are read, so
# every net is annotated before them; their port loads count only once
# the parasitics are read again after them.
proc read_flat_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner build/tile/6_final.spef
        foreach slice $::slices {
            read_spef -corner $corner -path [get_full_name $slice] build/slice/6_final.spef
        }
    }
}
read_flat_parasitics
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
        if {$worst eq ""} {
            error "flat: no $side path in $mode at $corner"
        }
        if {$worst < 0} {
            lappend ::flat_misses [format "%s %s %s %.1f ps" $mode $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] $worst]
        }
        append line [format "  %s WNS %8.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
        lappend worst_ends "[expr {$side eq "max" ? "setup" : "hold"}]: $ends"
    }
    puts $line
    foreach ends $worst_ends {
        puts "worst: $mode $corner $ends"
    }
}

# Every endpoint that misses, grouped by its start (a bus as one name)
# and the level that it ends in
proc report_flat_violators {mode corner} {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -corner $corner -slack_max 0.0 \
            -group_path_count 100000 -endpoint_path_count 1]
        set groups [dict create]
        foreach path $paths {
            set start [get_full_name [get_property $path startpoint]]
            set end   [get_full_name [get_property $path endpoint]]
            regsub -all {\[[0-9]+\]} $start {[*]} start
            set level [expr {[string match "g_slice*" $end] ? "slice" : "tile"}]
            dict lappend groups "$start -> $level" [get_property $path slack]
        }
        puts [format "violators: %-6s %-3s %-5s %d endpoints" $mode $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] [llength $paths]]
        dict for {key slacks} $groups {
            puts [format "violators:   %5d  worst %8.1f ps  %s" [llength $slacks] \
                [tcl::mathfunc::min {*}$slacks] $key]
        }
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
set ::flat_misses {}
foreach mode {func shift mbist} {
    read_mode_constraints $mode
    read_flat_parasitics
    foreach corner $corners {
        report_flat_corner $mode $corner
        report_flat_violators $mode $corner
        foreach {name selection} $flat_paths {
            foreach side {max min} {
                report_flat_path $mode $corner $side $name $selection
            }
        }
    }
}

read_mode_constraints func
read_flat_parasitics
foreach {name selection} $flat_paths {
    puts "\n$name"
    eval report_checks -path_delay max -corner SS -format full_clock_expanded -digits 1 $selection
}
foreach corner $corners {
    puts "\nworst hold at $corner"
    report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

# Any negative worst slack in any mode and corner fails the check
if {[llength $::flat_misses]} {
    puts "\nflat: FAIL, [llength $::flat_misses] mode and corner sides miss: [join $::flat_misses {; }]"
    exit 1
}
puts "\nflat: PASS, setup and hold met in every mode at SS and FF"
