# =====================================================================
# metal_eco.tcl       Metal-only change on spare cells
# =====================================================================

# The stage runs in three sessions. The first applies the change to the
# final database and writes it as DEF with the changed nets unrouted.
# The second reads that DEF, turns every other net's wires into special
# wires, which the router treats as fixed shapes, and routes the changed
# nets alone. A script then splices their wiring into the first DEF, and
# the third session reads the result, extracts it and judges it.

set metal_dir $build/metal_eco
file mkdir $metal_dir $build/reports

# ---------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------

proc metal_read_parasitics {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# The constraints set the port loads, which the timer takes up only from
# parasitics read after them
proc metal_judge {label spef} {
    set rows {}
    foreach mode {shift mbist func} {
        read_mode_constraints $mode
        metal_read_parasitics $spef
        set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
            + [sta::max_fanout_violation_count]}]
        foreach scene [sta::scenes] {
            set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
            set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
            puts [format "metal_eco: %-6s %-6s %-3s setup %8.1f ps  hold %8.1f ps  slew, load and fanout %d" \
                $label $mode [$scene name] $setup $hold $faults]
            lappend rows [list $mode [$scene name] $setup $hold $faults]
        }
    }
    return $rows
}

# ---------------------------------------------------------------------
# Snapshots
# ---------------------------------------------------------------------

proc metal_is_signal {net} {
    expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}
}

# Master, place and orientation of every cell, fillers included, and
# the pins of every signal net
proc metal_snapshot {} {
    set cells [dict create]
    foreach inst [[block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[block] getNets] {
        if {![metal_is_signal $net]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [dict create cells $cells nets $nets]
}

# ---------------------------------------------------------------------
# Change file commands
# ---------------------------------------------------------------------

# A change file names each spare that it takes. The spare must still be
# unused, and loses its dont_touch so that its pins can be connected.
proc take_spare {name master} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "metal_eco: no spare $name"
    }
    if {![string match spare_* $name] || [string match spare_*_tie_* $name]} {
        error "metal_eco: $name is not a spare"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "metal_eco: $name is a [[$inst getMaster] getName], not a $master"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            error "metal_eco: $name is already in use"
        }
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [string match spare_*_low_* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
    lappend ::metal_spares $inst
    return $inst
}

# The net on a pin given as instance/pin
proc pin_net {pin} {
    set slash [string last / $pin]
    set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || $inst eq ""} {
        error "metal_eco: no cell for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "metal_eco: no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "metal_eco: $pin is not connected"
    }
    return $net
}

# Moves one pin onto a net, taking it off its old net first
proc wire_pin {pin net} {
    set slash [string last / $pin]
    set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || $inst eq ""} {
        error "metal_eco: no cell for $pin"
    }
    if {[$inst isDoNotTouch]} {
        error "metal_eco: [$inst getName] is dont_touch"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "metal_eco: no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne ""} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        error "metal_eco: net $name exists"
    }
    odb::dbNet_create [block] $name
}

# ---------------------------------------------------------------------
# Held wires
# ---------------------------------------------------------------------

# Each held net's wire becomes special wiring of the same shapes, one
# box a segment or via, and the net is marked special
proc hold_net_wires {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set shapes 0
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $iterator
    odb::dbWire_destroy $wire
    $net setSpecial
    return $shapes
}

proc read_changed_nets {} {
    set file [open $::metal_dir/changed_nets.txt]
    set names [split [string trim [read $file]] \n]
    close $file
    return $names
}

# ---------------------------------------------------------------------
# Apply
# ---------------------------------------------------------------------

proc metal_eco_apply {start_db start_spef changes} {
    read_db $start_db
    set ::clock_tree_built 1
    read_parasitics_model
    metal_judge before $start_spef

    set start [metal_snapshot]
    set ::metal_spares {}
    foreach file $changes {
        read_mode_constraints func
        uplevel #0 [list source $file]
        puts "metal_eco: applied $file"
    }
    if {![llength $::metal_spares]} {
        error "metal_eco: the change files took no spare"
    }

    # No cell may be added, removed, moved, turned or resized
    set now [metal_snapshot]
    if {[dict size [dict get $now cells]] != [dict size [dict get $start cells]]} {
        error "metal_eco: the cell count changed"
    }
    dict for {name cell} [dict get $start cells] {
        if {![dict exists $now cells $name] || [dict get $now cells $name] ne $cell} {
            error "metal_eco: cell $name was removed, moved or changed"
        }
    }

    # Nets whose pins changed lose their wires
    set changed {}
    dict for {name pins} [dict get $now nets] {
        if {[dict exists $start nets $name] && [dict get $start nets $name] eq $pins} continue
        lappend changed $name
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
    dict for {name pins} [dict get $start nets] {
        if {![dict exists $now nets $name]} {
            error "metal_eco: net $name was removed"
        }
    }

    set file [open $::metal_dir/changed_nets.txt w]
    puts $file [join [lsort $changed] \n]
    close $file
    set file [open $::metal_dir/spares_used.txt w]
    set dbu [[block] getDbUnitsPerMicron]
    foreach inst $::metal_spares {
        lassign [$inst getLocation] x y
        puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    close $file
    write_def $::metal_dir/patched.def
    puts "metal_eco: [llength $::metal_spares] spares taken, [llength $changed] nets to route"
}

# ---------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------

proc metal_eco_route {route_layers} {
    read_def $::metal_dir/patched.def
    set changed [read_changed_nets]

    set held 0
    set shapes 0
    foreach net [[block] getNets] {
        if {![metal_is_signal $net] || [$net getName] in $changed} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} continue
        incr shapes [hold_net_wires $net]
        incr held
    }
    puts "metal_eco: $held nets held as $shapes special shapes"

    set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
    global_route -verbose
    detailed_route \
        -bottom_routing_layer [lindex $route_layers 0] \
        -top_routing_layer [lindex $route_layers end] \
        -output_drc $::build/reports/metal_eco_drc.rpt \
        -verbose 1
    # The held wires stand as one box a segment here, so the router's
    # own check marks their ends for minimum area and end-of-line and
    # corner spacing, which the released wires pass as drawn. Only
    # markers on a changed net count.
    set markers 0
    set others 0
    set file [open $::build/reports/metal_eco_drc.rpt]
    foreach entry [lrange [split [regsub -all {violation type:} [read $file] "\x01"] "\x01"] 1 end] {
        set on_changed 0
        if {[regexp {srcs:([^\n]*)} $entry -> sources]} {
            foreach source $sources {
                if {[string match net:* $source] && [string range $source 4 end] in $changed} {
                    set on_changed 1
                }
            }
        }
        if {$on_changed} {
            incr markers
            puts "metal_eco: marker [string trim [lindex [split $entry \n] 0]] [string trim [lindex [split $entry \n] 1]]"
        } else {
            incr others
        }
    }
    close $file
    puts "metal_eco: $markers markers on the changed nets, $others among the held wires alone"
    if {$markers} {
        error "metal_eco: the router left $markers markers on the changed nets"
    }
    write_def $::metal_dir/routed.def
}

# ---------------------------------------------------------------------
# Final
# ---------------------------------------------------------------------

proc metal_eco_final {spliced} {
    read_def $spliced
    set ::clock_tree_built 1
    read_parasitics_model
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/6_final.spef
    metal_judge after $::build/6_final.spef

    set dbu [[block] getDbUnitsPerMicron]
    foreach name [read_changed_nets] {
        set net [[block] findNet $name]
        set wire [$net getWire]
        set layers {}
        if {$wire ne "NULL" && $wire ne ""} {
            set iterator [odb::new_dbWirePathItr]
            set path [odb::new_dbWirePath]
            set path_shape [odb::new_dbWirePathShape]
            $iterator begin $wire
            while {[$iterator getNextPath $path]} {
                while {[$iterator getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL" || $via eq ""} {
                            set via [$shape getVia]
                        }
                        foreach box [$via getBoxes] {
                            lappend layers [[$box getTechLayer] getName]
                        }
                    } else {
                        lappend layers [[$shape getTechLayer] getName]
                    }
                }
            }
        }
        puts [format "metal_eco: rerouted %-40s %3d pins  layers %s" $name [llength [$net getITerms]] \
            [join [lsort -unique $layers] ,]]
    }
    set file [open $::metal_dir/spares_used.txt]
    foreach line [split [string trim [read $file]] \n] {
        puts "metal_eco: spare $line um"
    }
    close $file
    # The spliced DEF is the final layout as it stands. Written again
    # from the database, its groups would come out in another order.
    write_db $::build/6_final.odb
    file copy -force $spliced $::build/6_final.def
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_*} $::build/6_final.v
}
