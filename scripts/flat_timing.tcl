# =====================================================================
# flat_timing.tcl     Flat timing of the tile and its eight slices
# =====================================================================

source flow/lib/kit.tcl

# One corner a session, as sign-off times it. With both corners loaded
# in one session, the fast corner gave the core_clk port 1.7 ps in place
# of 24.4 ps and a reference register 80 ps earlier than alone.
set corner $::env(FLAT_CORNER)

# Widest spread of the mean register clock arrivals of the spine and
# the eight slices, in ps
set arrival_spread_limit 15.0

# ---------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------

# The slice is read as its routed netlist, not as its timing view, so
# that paths run through its own cells and wires. The folders default to
# the release's.
set slice_dir [expr {[info exists ::env(FLAT_SLICE_DIR)] ? $::env(FLAT_SLICE_DIR) : "build/slice"}]
set tile_dir  [expr {[info exists ::env(FLAT_TILE_DIR)] ? $::env(FLAT_TILE_DIR) : "build/tile"}]
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_verilog $slice_dir/6_final.v
read_verilog $tile_dir/6_final.v
link_design wsi_tile

set slices [get_cells g_slice*]

# The constraints measure the mean clock arrival when they are read, so
# every net is annotated before them; their port loads count only once
# the parasitics are read again after them.
proc read_flat_parasitics {} {
    read_spef $::tile_dir/6_final.spef
    foreach slice $::slices {
        read_spef -path [get_full_name $slice] $::slice_dir/6_final.spef
    }
}
read_flat_parasitics
puts "flat: [llength $slices] slices at $corner"

# ---------------------------------------------------------------------
# Named paths
# ---------------------------------------------------------------------

set flat_paths {
    release      {-through [get_pins g_slice*/merge_release]}
    announce     {-through [get_pins g_slice*/merge_announce]}
    read_enable  {-to [get_pins -hierarchical */ren_in]}
    row_credit   {-from [get_ports row_credit*]}
    scan_in      {-from [get_ports scan_in*]}
}

# Mean clock arrival at the core_clk registers of the spine and of each
# slice, the macros' clock pins among them. The spread is judged on the
# mean of the early and late arrival, which takes out the derates.
proc report_arrivals {} {
    set groups [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set name [get_full_name $pin]
        set group [expr {[regexp {^g_slice\[(\d+)\]} $name -> index] ? "slice $index" : "spine"}]
        dict lappend groups $group [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    if {[dict size $groups] != [llength $::slices] + 1} {
        error "flat: registers found in [dict size $groups] groups, not [expr {[llength $::slices] + 1}]"
    }
    set means {}
    foreach group [lsort -dictionary [dict keys $groups]] {
        set late 0.0
        set early 0.0
        set pins [dict get $groups $group]
        foreach pair $pins {
            set late  [expr {$late + [lindex $pair 0]}]
            set early [expr {$early + [lindex $pair 1]}]
        }
        set late  [expr {$late / [llength $pins]}]
        set early [expr {$early / [llength $pins]}]
        set mean  [expr {($late + $early) / 2.0}]
        lappend means $mean
        puts [format "arrival: %-3s %-8s %5d registers  mean %7.1f ps  late %7.1f ps  early %7.1f ps" \
            $::corner $group [llength $pins] $mean $late $early]
    }
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    puts [format "arrival: %-3s spread of the means %5.1f ps (at most %.1f)" $::corner $spread $::arrival_spread_limit]
    if {$spread > $::arrival_spread_limit} {
        lappend ::flat_misses [format "%s arrival spread %.1f ps" $::corner $spread]
    }
}

proc report_flat_corner {mode corner} {
    set line [format "timing: %-6s %-3s" $mode $corner]
    set worst_ends {}
    foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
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
        set paths [find_timing_paths -path_delay $side -slack_max 0.0 \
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
    set paths [eval find_timing_paths -path_delay $side $selection]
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
    if {$mode eq "func"} {
        report_arrivals
    }
    report_flat_corner $mode $corner
    report_flat_violators $mode $corner
    foreach {name selection} $flat_paths {
        foreach side {max min} {
            report_flat_path $mode $corner $side $name $selection
        }
    }
}

read_mode_constraints func
read_flat_parasitics
if {$corner eq "SS"} {
    foreach {name selection} $flat_paths {
        puts "\n$name"
        eval report_checks -path_delay max -format full_clock_expanded -digits 1 $selection
    }
}
puts "\nworst hold at $corner"
report_checks -path_delay min -format full_clock_expanded -digits 1

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------

# Any negative worst slack in any mode and corner fails the check
if {[llength $::flat_misses]} {
    puts "\nflat: FAIL at $corner, [llength $::flat_misses] misses: [join $::flat_misses {; }]"
    exit 1
}
puts "\nflat: PASS at $corner, setup and hold met in every mode and the arrivals within [format %.1f $arrival_spread_limit] ps"
