# =====================================================================
# floorplan.tcl       Pin rows, macro queries and outline sums
# =====================================================================

# ---------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------

proc block {} {
    return [ord::get_db_block]
}

proc instances_of {master_pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare -nocase [natural_key [$a getName]] [natural_key [$b getName]]
}

proc natural_key {name} {
    set key ""
    foreach part [regexp -all -inline {\d+|\D+} $name] {
        if {[string is digit $part]} {
            append key [format %08d [scan $part %d]]
        } else {
            append key $part
        }
    }
    return $key
}

proc master_area {master} {
    set dbu [[block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc cell_area {master_pattern} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [string match $master_pattern [$master getName]]} {
            set area [expr {$area + [master_area $master]}]
        }
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set area [expr {$area + [master_area [$inst getMaster]]}]
        }
    }
    return $area
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# ---------------------------------------------------------------------
# Pin rows
# ---------------------------------------------------------------------

proc track_grid {layer_name direction} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[block] findTrackGrid $layer]
    set dbu [[block] getDbUnitsPerMicron]
    if {$direction eq "y"} {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step   [lindex [$grid getGridPatternY 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step   [lindex [$grid getGridPatternX 0] 2]
    }
    list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]
}

# Largest x at or below the value that lies on the site grid and on a
# track of the vertical layer
proc snap_to_site_and_track {value site_width layer_name} {
    lassign [track_grid $layer_name x] origin step
    set x [snap_down $value $site_width]
    for {set tries 0} {$tries < 64} {incr tries} {
        set offset [expr {fmod($x - $origin, $step)}]
        if {$offset < 1e-6 || $step - $offset < 1e-6} {
            return $x
        }
        set x [expr {$x - $site_width}]
    }
    error "floorplan: no x below $value on both the site grid and the $layer_name tracks"
}

proc on_track {position layer_name direction} {
    lassign [track_grid $layer_name $direction] origin step
    expr {$origin + round(($position - $origin) / $step) * $step}
}

# Spread the ports evenly from begin to end along one die edge, in list
# order, taking the layers in turn.
proc place_port_row {ports edge begin end layers} {
    set die [[block] getDieArea]
    set dbu [[block] getDbUnitsPerMicron]
    set count [llength $ports]
    set pitch [expr {$count > 1 ? ($end - $begin) / ($count - 1) : 0.0}]
    set along [expr {$edge in {west east} ? "y" : "x"}]
    switch $edge {
        west  { set fixed [expr {double([$die xMin]) / $dbu}] }
        east  { set fixed [expr {double([$die xMax]) / $dbu}] }
        south { set fixed [expr {double([$die yMin]) / $dbu}] }
        north { set fixed [expr {double([$die yMax]) / $dbu}] }
    }
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set position [on_track [expr {$begin + $index * $pitch}] $layer $along]
        if {$along eq "y"} {
            set location [list $fixed $position]
        } else {
            set location [list $position $fixed]
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus_ports {name} {
    set found {}
    foreach bterm [[block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend found [list -1 $port]
        } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
            lappend found [list $bit $port]
        }
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# ---------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------

# Inputs under case analysis in one mode still switch in another, but
# buffer_ports leaves them alone, so they get their buffer here. The net
# from the port is held, or timing-driven placement moves loads back
# onto it.
proc buffer_held_inputs {clocks} {
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        if {![llength $loads]} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
            -buffer_name "[$bterm getName]_port_buffer" -net_name "[$bterm getName]_buffered"
        set_dont_touch [get_nets [$net getName]]
    }
}

proc pin_center_y {iterm} {
    set box [$iterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / [[block] getDbUnitsPerMicron]}
}

proc scan_pairs {first last} {
    set pairs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $pairs
}

# ---------------------------------------------------------------------
# Macro collars
# ---------------------------------------------------------------------

# The macro sits in its RAM wrapper inside the collar, so the collar's
# instance path is the macro's less two levels.
proc collar_path {macro} {
    join [lrange [split [$macro getName] .] 0 end-2] .
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne ""} {
            lappend nets $net
        }
    }
    return $nets
}

# Cells under the collar's path, and the gates that serve it alone:
# those that drive a collar register or the macro directly (the input
# multiplexers) and those fed by the collar (the compare). Gates further
# up the write data serve the flit path and stay out.
proc collar_cells {macro} {
    set prefix "[collar_path $macro]."
    set members [dict create [$macro getName] $macro]
    foreach inst [[block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            dict set members [$inst getName] $inst
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [dict keys $members] {
            set member [dict get $members $name]
            foreach iterm [$member getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || $net eq "" || [llength [$net getBTerms]]} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set gate [$driver getInst]
                    if {[dict exists $members [$gate getName]] || [[$gate getMaster] isSequential]
                        || [[$gate getMaster] isBlock]} continue
                    if {![serves_only $gate $members]} continue
                    if {[[$member getMaster] isSequential] || [fed_by $gate $members]} {
                        dict set members [$gate getName] $gate
                        set changed 1
                    }
                }
            }
        }
    }
    dict unset members [$macro getName]
    dict values $members
}

proc serves_only {gate members} {
    foreach net [output_nets $gate] {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc fed_by {gate members} {
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [dict exists $members [[$driver getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# ---------------------------------------------------------------------
# Routing capacity
# ---------------------------------------------------------------------

# Gcells of the last global route whose usage on a layer exceeds the
# adjusted capacity, each one an overflowed edge. A grid without
# capacity means that no global route has filled it.
proc overflowed_gcell_edges {layers} {
    set grid [[block] getGCellGrid]
    if {$grid eq "NULL" || $grid eq ""} {
        error "route: no gcell grid to judge the global route by"
    }
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set overflowed 0
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set capacity 0.0
        for {set x 0} {$x < $columns} {incr x} {
            for {set y 0} {$y < $rows} {incr y} {
                set edge_capacity [$grid getCapacity $layer $x $y]
                set capacity [expr {$capacity + $edge_capacity}]
                if {[$grid getUsage $layer $x $y] > $edge_capacity} {
                    incr overflowed
                }
            }
        }
        if {$capacity <= 0} {
            error "route: $name has no capacity in the gcell grid"
        }
    }
    return $overflowed
}

proc check_global_route {layers} {
    set overflowed [overflowed_gcell_edges $layers]
    puts "route: $overflowed gcell edges over the adjusted capacity"
    if {$overflowed > 0} {
        error "route: $overflowed gcell edges over the adjusted capacity after global routing, so detailed routing is not started"
    }
}
