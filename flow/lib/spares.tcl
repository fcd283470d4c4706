# =====================================================================
# spares.tcl          Spare cell clusters for metal-only fixes
# =====================================================================

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Spares are placed as a block of rows around their cluster's place, and
# the legalizer takes them from there. Every input is held low by one of
# the cluster's tie cells. A flop hangs on the ungated clock that its
# kind names, and stays free of dont_touch, since the tree builder must
# be able to move its clock pin onto a leaf.
# Words: cluster name, centre in um, recipe of {kind master count}, tie
# cells, fence group or "", dict of kind to clock net
proc place_spare_cluster {cluster x y recipe ties group clocks} {
    set block [block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set row_height 0.27
    set block_width 4.0

    set cells {}
    foreach entry $recipe {
        lassign $entry kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || $master eq ""} {
            error "spares: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$index"]
            lappend cells [list $inst $kind]
        }
    }

    set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
    set tie_nets {}
    for {set index 0} {$index < $ties} {incr index} {
        set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie_$index"]
        set net [odb::dbNet_create $block "spare_${cluster}_low_$index"]
        [$tie findITerm L] connect $net
        lappend tie_nets $net
        lappend cells [list $tie tie]
    }

    # Inputs low, in turn over the ties, clocks on their trees
    set turn 0
    foreach entry $cells {
        lassign $entry inst kind
        if {$kind eq "tie"} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "CLK"} {
                $iterm connect [dict get $clocks $kind]
                continue
            }
            $iterm connect [lindex $tie_nets [expr {$turn % $ties}]]
            incr turn
        }
    }

    # Block of rows around the centre
    set width 0.0
    foreach entry $cells {
        set width [expr {$width + double([[[lindex $entry 0] getMaster] getWidth]) / $dbu}]
    }
    set rows [expr {max(1, int(ceil($width / $block_width)))}]
    set left [expr {$x - $block_width / 2}]
    set cursor $left
    set row 0
    foreach entry $cells {
        lassign $entry inst kind
        set cell_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        if {$cursor + $cell_width > $left + $block_width + 0.5 && $cursor > $left} {
            incr row
            set cursor $left
        }
        set cell_y [expr {$y + ($row - $rows / 2.0) * $row_height}]
        $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($cell_y * $dbu)}]
        $inst setPlacementStatus PLACED
        if {$group ne ""} {
            $group addInst $inst
        }
        if {$kind ni {flop cfgflop}} {
            $inst setDoNotTouch 1
        }
        set cursor [expr {$cursor + $cell_width}]
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    return [llength $cells]
}

# Words: list of {cluster x y recipe ties}, fence group or "", clocks
proc place_spares {clusters group clocks} {
    set spares 0
    set ties 0
    foreach entry $clusters {
        lassign $entry cluster x y recipe tie_count
        place_spare_cluster $cluster $x $y $recipe $tie_count $group $clocks
        foreach item $recipe {
            incr spares [lindex $item 2]
        }
        incr ties $tie_count
    }
    puts "spares: $spares spare cells and $ties tie cells in [llength $clusters] clusters"
}

# Spare count by kind, as the layout holds them
proc report_spares {} {
    set kinds {}
    foreach inst [[block] getInsts] {
        if {![regexp {^spare_[a-z0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} continue
        dict incr kinds $kind
    }
    set line "spares:"
    foreach kind [lsort [dict keys $kinds]] {
        append line " $kind [dict get $kinds $kind]"
    }
    puts $line
}
