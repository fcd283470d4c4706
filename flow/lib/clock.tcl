# =====================================================================
# clock.tcl           Macro clock pins on the register tree
# =====================================================================

proc box_center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each entry: instance and pin name
proc detach_macro_clocks {master_pattern pins} {
    set detached {}
    foreach macro [instances_of $master_pattern] {
        foreach pin $pins {
            set iterm [$macro findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} continue
            lappend detached [list $macro $pin]
            $iterm disconnect
        }
    }
    puts "clock: [llength $detached] macro clock pins held out of the tree"
    return $detached
}

# A clock net is free when buffers alone lead back to a port, so no clock
# gate stands between it and the root.
proc is_free_clock {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Leaf buffers of the tree: buffers on free clock nets that drive flops
proc leaf_buffers {} {
    set leaves {}
    foreach flop [instances_of SDFH*] {
        set net [[$flop findITerm CLK] getNet]
        if {$net eq "NULL" || $net eq ""} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set buffer [$driver getInst]
        if {[dict exists $leaves [$buffer getName]]} continue
        if {[string match BUF* [[$buffer getMaster] getName]] && [is_free_clock $net]} {
            dict set leaves [$buffer getName] $buffer
        }
    }
    return [dict values $leaves]
}

proc clock_ancestors {buffer} {
    set nets {}
    set net [[$buffer findITerm A] getNet]
    while {$net ne "NULL" && $net ne ""} {
        lappend nets $net
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nets
}

# Rising clock arrival at a pin, midway between early and late, as the
# mean register arrival counts it
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock: no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc latest_arrival {iterms corner} {
    set latest ""
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [clock_arrival $pin core_clk $corner]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

# Each macro gets a leaf buffer of its own beside its clock pins. Its
# feed is the net, among those above the nearest leaf buffer of the
# register tree, that brings the pins nearest the target offset from the
# mean register arrival at the given corner, in ps.
proc attach_macro_clocks {detached buffer_cell corner target} {
    set leaves [leaf_buffers]
    if {![llength $leaves]} {
        error "clock: the tree has no free leaf buffer to feed the macro clock pins"
    }
    set pins_of {}
    foreach entry $detached {
        lassign $entry macro pin
        dict lappend pins_of [$macro getName] [$macro findITerm $pin]
    }
    set master [[ord::get_db] findMaster $buffer_cell]
    set dbu [[block] getDbUnitsPerMicron]
    set index 0
    dict for {name iterms} $pins_of {
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [box_center $iterm] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $iterms]}]
        set y [expr {$y / [llength $iterms]}]
        set nearest ""
        foreach leaf $leaves {
            lassign [box_center $leaf] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $leaf
                set nearest_distance $distance
            }
        }

        set buffer [odb::dbInst_create [block] $master "macro_clock_buffer_$index"]
        set net [odb::dbNet_create [block] "macro_clock_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        # West of the pins, clear of the keep-out; legalization settles it
        $buffer setLocation [expr {$x - 2 * $dbu - [$master getWidth]}] $y
        $buffer setPlacementStatus PLACED

        set best ""
        foreach feed [clock_ancestors $nearest] {
            [$buffer findITerm A] connect $feed
            estimate_parasitics -placement
            set gap [expr {[latest_arrival $iterms $corner] - [mean_clock_arrival core_clk $corner]}]
            if {$best eq "" || abs($gap - $target) < abs($best_gap - $target)} {
                set best $feed
                set best_gap $gap
            }
        }
        [$buffer findITerm A] connect $best
        set_dont_touch [get_cells macro_clock_buffer_$index]
        puts [format "clock: %s on macro_clock_%d, fed from %s above %s, %+.1f ps from the mean arrival" \
            $name $index [$best getName] [$nearest getName] $best_gap]
        incr index
    }
}

proc report_macro_clocks {master_pattern pins} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set mean [mean_clock_arrival core_clk $corner]
        foreach macro [instances_of $master_pattern] {
            set line [format "clock: %-3s %-40s" $corner [$macro getName]]
            foreach pin $pins {
                set arrival [clock_arrival [get_pins "[$macro getName]/$pin"] core_clk $corner]
                append line [format "  %s %+6.1f ps" $pin [expr {$arrival - $mean}]]
            }
            puts "$line  from the mean [format %.1f $mean] ps"
        }
    }
}
