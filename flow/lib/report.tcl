# =====================================================================
# report.tcl          Counts, utilization, timing and clock tree
# =====================================================================

proc is_tap {master} {
    string match TAPCELL* [$master getName]
}

proc is_filler {master} {
    string match FILLER* [$master getName]
}

proc report_placed {} {
    set block [block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set taps 0
    set tap_area 0.0
    set fillers 0
    set macros 0
    set macro_area 0.0
    set flavors {R 0 L 0 SL 0}
    set flops 0
    set spares 0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [master_area $master]
        if {[is_spare $inst]} {
            incr spares
            set spare_area [expr {$spare_area + $area}]
        } elseif {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[is_tap $master]} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
        } elseif {[is_filler $master]} {
            incr fillers
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
                dict incr flavors $flavor
            }
            if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
                incr flops
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
    set with_taps [expr {100.0 * ($cell_area + $spare_area + $tap_area + $macro_area) / $core_area}]
    puts "---------------------------------------------------------------------"
    puts [format "placed cells          %8d" $cells]
    puts [format "  flops               %8d" $flops]
    puts [format "  RVT / LVT / SLVT    %8d %8d %8d (SLVT %.1f%%)" \
        [dict get $flavors R] [dict get $flavors L] [dict get $flavors SL] \
        [expr {100.0 * [dict get $flavors SL] / max($cells, 1)}]]
    puts [format "spares and their ties %8d (%.1f um2)" $spares $spare_area]
    puts [format "taps                  %8d" $taps]
    puts [format "fillers               %8d" $fillers]
    puts [format "macros                %8d" $macros]
    puts [format "cell area             %10.1f um2" $cell_area]
    puts [format "macro area            %10.1f um2" $macro_area]
    puts [format "core area             %10.1f um2 (%.3f x %.3f um)" $core_area \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
    puts [format "utilization           %8.1f %% (%.1f %% with taps)" $utilization $with_taps]
    puts [format "row area              %10.1f um2, %.1f %% filled with cells, spares and taps" $row_area \
        [expr {100.0 * ($cell_area + $spare_area + $tap_area) / $row_area}]]
    puts "---------------------------------------------------------------------"
}

# Each group is a name and the arguments of find_timing_paths that select
# its paths.
proc report_path_groups {groups} {
    foreach {name selection} $groups {
        set paths [eval find_timing_paths -path_delay max $selection]
        if {![llength $paths]} {
            puts [format "path: %-14s %10s  %s" $name "--" "no path"]
            continue
        }
        set path [lindex $paths 0]
        puts [format "path: %-14s %8.1f ps  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach {name selection} $groups {
        puts "\n$name"
        eval report_checks -path_delay max -format full -digits 1 $selection
    }
}

proc report_mode_timing {mode} {
    set setup_wns [sta::worst_slack_cmd max]
    set setup_tns [sta::total_negative_slack_cmd max]
    set hold_wns  [sta::worst_slack_cmd min]
    puts [format "timing: %-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $mode \
        [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
}

# Setup and hold of every corner loaded, under the mode's constraints
proc report_corner_timing {label} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup_wns [sta::worst_slack_scene $scene max]
        set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
        set hold_wns  [sta::worst_slack_scene $scene min]
        set hold_tns  [sta::total_negative_slack_scene_cmd $scene min]
        puts [format "timing: %-9s %-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
            $label $name [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
            [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
    }
}

proc report_tree {} {
    set buffers 0
    foreach inst [[block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "CLOCK"} {
            incr buffers
        }
    }
    puts "tree: $buffers clock buffers"
    foreach scene [sta::scenes] {
        report_clock_latency -corner [$scene name] -digits 1
        report_clock_skew -corner [$scene name] -digits 1
    }
}

# Entries of a violation report of the router or of the global route
proc count_markers {path} {
    if {![file exists $path]} {
        error "report: no file $path"
    }
    set count 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# ---------------------------------------------------------------------
# Hold buffers by class
# ---------------------------------------------------------------------

# The hold repair names each cell that it inserts hold followed by a
# number, and no other step uses that name.
proc is_hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc hold_error {inst text} {
    error "hold: [$inst getName] ([[$inst getMaster] getName]) $text"
}

# Net on the one input or the one output of a hold buffer
proc hold_buffer_net {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        hold_error $inst "is not a buffer or delay cell"
    }
    set net [[lindex $pins 0] getNet]
    if {$net eq "NULL" || $net eq ""} {
        hold_error $inst "has an unconnected [string tolower $direction]"
    }
    return $net
}

# Endpoint classes that the outputs of a cell reach through logic: macro
# for a pin of a block, scan for a flop's SI pin, port for an output
# port, functional for any other pin of a flop, latch or clock gate.
# Results are kept in ::hold_reach for the length of one report.
proc hold_reach {inst} {
    set name [$inst getName]
    if {[info exists ::hold_reach($name)]} {
        if {$::hold_reach($name) eq "pending"} {
            hold_error $inst "sits on a loop of logic"
        }
        return $::hold_reach($name)
    }
    set ::hold_reach($name) pending
    set classes {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL" || $net eq ""} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend classes port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                lappend classes macro
            } elseif {![$master isSequential]} {
                lappend classes {*}[hold_reach $load]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend classes scan
            } else {
                lappend classes functional
            }
        }
    }
    set ::hold_reach($name) [lsort -unique $classes]
}

# A hold buffer takes the class of the endpoints that its chain reaches,
# or port where buffers and inverters alone lead back to an input port,
# so that its chain serves the first cell behind that port. A chain that
# reaches several classes counts in the first of macro, scan, port and
# functional.
proc hold_buffer_class {inst} {
    hold_buffer_net $inst Output
    set classes [hold_reach $inst]
    if {![llength $classes]} {
        hold_error $inst "reaches no endpoint"
    }

    set net [hold_buffer_net $inst Input]
    for {set depth 0} {$depth < 1000} {incr depth} {
        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $bterm
            }
        }
        if {$driver ne ""} {
            lappend classes port
            break
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} break
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || $net eq ""} break
    }
    if {$depth == 1000} {
        hold_error $inst "sits on a loop of buffers"
    }

    foreach class {macro scan port} {
        if {$class in $classes} {
            return $class
        }
    }
    return functional
}

# One line a class, and the total
proc report_hold_buffers {} {
    array unset ::hold_reach
    set counts {macro 0 scan 0 port 0 functional 0}
    set areas  {macro 0.0 scan 0.0 port 0.0 functional 0.0}
    foreach inst [[block] getInsts] {
        if {![is_hold_buffer $inst]} continue
        set class [hold_buffer_class $inst]
        dict incr counts $class
        dict set areas $class [expr {[dict get $areas $class] + [master_area [$inst getMaster]]}]
    }
    set total 0
    set total_area 0.0
    foreach class {macro scan port functional} {
        puts [format "hold: %-10s %6d buffers %9.1f um2" $class [dict get $counts $class] [dict get $areas $class]]
        incr total [dict get $counts $class]
        set total_area [expr {$total_area + [dict get $areas $class]}]
    }
    puts [format "hold: %-10s %6d buffers %9.1f um2" total $total $total_area]
}
