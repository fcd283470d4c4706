# =====================================================================
# scan.tcl            Scan flop swap and chain stitching
# =====================================================================

# ---------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scan_growth {keep} {
    set db [ord::get_db]
    set growth 0.0
    foreach inst [instances_of DFFHQNx*] {
        if {[matches_any [$inst getName] $keep]} continue
        set master [$inst getMaster]
        set twin [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
        set growth [expr {$growth + [master_area $twin] - [master_area $master]}]
    }
    return $growth
}

# Every DFFHQN flop becomes the SDFH of the same drive, whose D, CLK and
# QN pins match, under its own name. The instance is made anew because
# the database swaps masters only between cells with the same pin count.
# Flops named in keep stay as they are.
proc swap_scan_flops {enable_port keep} {
    set db [ord::get_db]
    set enable [[[block] findBTerm $enable_port] getNet]
    set swapped 0
    set kept {}
    foreach inst [instances_of DFFHQNx*] {
        if {[matches_any [$inst getName] $keep]} {
            lappend kept [$inst getName]
            continue
        }
        set twin [$db findMaster [string map {DFFHQN SDFH} [[$inst getMaster] getName]]]
        if {$twin eq "NULL" || $twin eq ""} {
            error "scan: no scan twin for [[$inst getMaster] getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create [block] $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL" && $net ne ""} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $kept] kept"
    foreach name $kept {
        puts "scan: kept $name"
    }
    return $swapped
}

# ---------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Port that clocks a flop, traced back through clock gates and buffers.
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" || $input eq ""} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
    error "scan: no clock port found for [$flop getName]"
}

# ---------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut the flops into strips west to east, then run each strip in bands
# that alternate direction.
proc serpentine {flops strips band_height} {
    set dbu [[block] getDbUnitsPerMicron]
    set band [expr {round($band_height * $dbu)}]
    set placed [lmap flop $flops { list {*}[center $flop] $flop }]
    set placed [lsort -integer -index 0 $placed]
    set ordered {}
    set total [llength $placed]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $total / $strips}]
        set last  [expr {($strip + 1) * $total / $strips - 1}]
        set keyed {}
        foreach entry [lrange $placed $first $last] {
            lassign $entry x y flop
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $flop]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc is_tie {inst} {
    string match TIE* [[$inst getMaster] getName]
}

# The RTL ties each scan output low, directly or through a buffer. The
# tie is taken away and the chain's last QN drives the port instead.
proc drive_scan_output {port source} {
    set net [port_net $port]
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "scan: $port has no driver to replace"
    }
    set inst [$driver getInst]
    if {[is_tie $inst]} {
        $driver disconnect
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${port}_scan_buffer"]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        return
    }
    set input [$inst findITerm A]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set tie [driver_of [$input getNet]]
        if {$tie ne "" && [is_tie [$tie getInst]]} {
            $input disconnect
            $input connect $source
            return
        }
    }
    error "scan: $port is driven by [$inst getName], not by a tie-off"
}

proc remove_idle_ties {} {
    foreach inst [[block] getInsts] {
        if {![is_tie $inst]} continue
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || $net eq ""} {
            odb::dbInst_destroy $inst
        } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# Domains are chained in the order given. Where a chain passes from one
# clock to the next, a lockup latch on the earlier clock holds the data
# for half a cycle, so that skew between the two trees cannot race it.
proc stitch_scan_chains {inputs outputs domains band_height} {
    set flops {}
    set count [llength $inputs]
    foreach clock $domains {
        set members {}
        foreach flop [instances_of SDFHx*] {
            if {[clock_source $flop] eq $clock} {
                lappend members $flop
            }
        }
        lappend flops {*}[serpentine $members $count $band_height]
    }
    if {[llength $flops] != [llength [instances_of SDFHx*]]} {
        error "scan: [llength [instances_of SDFHx*]] scan flops, [llength $flops] on the clocks $domains"
    }
    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set previous [port_net [lindex $inputs $chain]]
        set previous_clock ""
        foreach flop $members {
            set clock_net [[$flop findITerm CLK] getNet]
            set clock [clock_source $flop]
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                set latch [odb::dbInst_create [block] $latch_master "scan_lockup_$chain"]
                set held [odb::dbNet_create [block] "scan_lockup_${chain}_q"]
                [$latch findITerm CLK] connect [port_net $previous_clock]
                [$latch findITerm D] connect $previous
                [$latch findITerm Q] connect $held
                set previous $held
            }
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL" || $previous eq ""} {
                set previous [odb::dbNet_create [block] "[$flop getName]_scan_q"]
                $output connect $previous
            }
            set previous_clock $clock
        }
        drive_scan_output [lindex $outputs $chain] $previous
        lappend lengths [llength $members]
    }
    remove_idle_ties
    puts "scan: [llength $lengths] chains, lengths $lengths"
    return $lengths
}

# ---------------------------------------------------------------------
# Order by leaf buffer
# ---------------------------------------------------------------------

proc is_scan_flop {object} {
    expr {$object ne "" && [$object getTypeName] eq "dbInst" && [string match SDFH* [[$object getMaster] getName]]}
}

# Clock cells from the root down to the cell that drives a flop's clock
# pin, through buffers, inverters and clock gates
proc clock_path {flop} {
    set cells {}
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set cells [linsert $cells 0 [$cell getName]]
        set input [$cell findITerm CLK]
        if {$input eq "NULL" || $input eq ""} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL" || $input eq ""} break
        set net [$input getNet]
    }
    return $cells
}

proc shared_depth {first second} {
    set depth 0
    foreach a $first b $second {
        if {$a ne $b} break
        incr depth
    }
    return $depth
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Flops of one leaf in nearest-neighbour order from a point. The flop
# named in last, if any, closes the list.
proc order_nearest {flops from last} {
    set ordered {}
    set left [lsearch -all -inline -not -exact $flops $last]
    while {[llength $left]} {
        set best ""
        foreach flop $left {
            set gap [distance $from [center $flop]]
            if {$best eq "" || $gap < $best_gap} {
                set best $flop
                set best_gap $gap
            }
        }
        lappend ordered $best
        set from [center $best]
        set left [lsearch -all -inline -not -exact $left $best]
    }
    if {$last ne ""} {
        lappend ordered $last
    }
    return $ordered
}

# New order of one run of flops: the flops of each leaf buffer stay
# together, and each next leaf is the one that shares most of the tree
# with the last, then the nearest. The run keeps its last flop, whose
# scan output feeds the next run, a lockup latch or the scan output.
proc order_by_leaf {flops from} {
    set last [lindex $flops end]
    set groups {}
    foreach flop $flops {
        set path [clock_path $flop]
        dict lappend groups $path $flop
    }
    set last_path [clock_path $last]
    set ordered {}
    set current ""
    while {[dict size $groups]} {
        set best ""
        dict for {path members} $groups {
            if {$path eq $last_path && [dict size $groups] > 1} continue
            set depth [expr {$current eq "" ? 0 : [shared_depth $current $path]}]
            set gap [tcl::mathfunc::min {*}[lmap flop $members { distance $from [center $flop] }]]
            if {$best eq "" || $depth > $best_depth || ($depth == $best_depth && $gap < $best_gap)} {
                set best $path
                set best_depth $depth
                set best_gap $gap
            }
        }
        set members [order_nearest [dict get $groups $best] $from [expr {$best eq $last_path ? $last : ""}]]
        lappend ordered {*}$members
        set from [center [lindex $members end]]
        set current $best
        dict unset groups $best
    }
    return $ordered
}

# Chains are stitched by location before the clock tree exists, so
# neighbours in a chain often hang on different leaf buffers, and the
# skew and the derated clock paths that they do not share cost hold at
# SI. Each run of flops between a chain's ends and its lockup latches
# is ordered again by leaf. A chain keeps its flops and its length.
proc order_scan_chains_by_leaf {} {
    set next {}
    set feed {}
    set heads {}
    foreach flop [instances_of SDFHx*] {
        if {[is_spare $flop]} continue
        set source [source_cell [$flop findITerm SI]]
        if {$source eq ""} {
            error "scan: [$flop getName] has no scan source"
        }
        set feed_net [[$flop findITerm SI] getNet]
        if {[is_scan_flop $source]} {
            if {[dict exists $next [$source getName]]} {
                error "scan: [$source getName] feeds two scan inputs"
            }
            dict set next [$source getName] $flop
            dict set feed [$source getName] $feed_net
        } else {
            lappend heads [list $flop $feed_net]
        }
    }

    set runs 0
    set hops_before 0
    set hops_after 0
    set length_before 0
    set length_after 0
    foreach head $heads {
        lassign $head flop entry
        set run [list $flop]
        while {[dict exists $next [$flop getName]]} {
            set flop [dict get $next [$flop getName]]
            lappend run $flop
        }
        set driver [driver_of $entry]
        set from [expr {$driver eq "" ? [center [lindex $run 0]] : [center [$driver getInst]]}]
        set ordered [order_by_leaf $run $from]

        foreach flop $run {
            [$flop findITerm SI] disconnect
        }
        set net $entry
        foreach flop $ordered {
            [$flop findITerm SI] connect $net
            if {$flop ne [lindex $ordered end]} {
                set net [dict get $feed [$flop getName]]
            }
        }
        incr runs
        incr hops_before [leaf_changes $run]
        incr hops_after [leaf_changes $ordered]
        set length_before [expr {$length_before + [chain_length $run]}]
        set length_after [expr {$length_after + [chain_length $ordered]}]
    }
    set dbu [[block] getDbUnitsPerMicron]
    puts "scan: $runs runs ordered by leaf, hops between leaf buffers $hops_before before and $hops_after after"
    puts [format "scan: flop to flop length %.0f um before and %.0f um after" \
        [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
}

proc chain_length {flops} {
    set length 0
    foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
        incr length [distance [center $first] [center $second]]
    }
    return $length
}

proc leaf_changes {flops} {
    set changes 0
    foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
        if {[leaf_of $first] ne [leaf_of $second]} {
            incr changes
        }
    }
    return $changes
}

# ---------------------------------------------------------------------
# Hops
# ---------------------------------------------------------------------

# Cell or port that drives a pin, through any buffers and inverters
proc source_cell {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [lindex [$net getBTerms] 0]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc leaf_of {flop} {
    set driver [driver_of [[$flop findITerm CLK] getNet]]
    expr {$driver eq "" ? "" : [[$driver getInst] getName]}
}

# Every flop-to-flop hop of the chains at one corner: clock arrival at
# both ends, skew and hold slack at SI, split by whether the two flops
# hang on one leaf buffer. Each hop is written to the file when one is
# given.
proc report_scan_hops {corner margin {path ""}} {
    set rows {}
    foreach flop [instances_of SDFHx*] {
        if {[is_spare $flop]} continue
        set launch [source_cell [$flop findITerm SI]]
        if {![is_scan_flop $launch]} continue
        set launch_leaf  [leaf_of $launch]
        set capture_leaf [leaf_of $flop]
        set launch_time  [clock_arrival [get_pins [$launch getName]/CLK] core_clk $corner]
        set capture_time [clock_arrival [get_pins [$flop getName]/CLK] core_clk $corner]
        set paths [find_timing_paths -to [get_pins [$flop getName]/SI] -path_delay min -scene $corner]
        if {![llength $paths]} {
            error "scan: no hold path into [$flop getName]/SI at $corner"
        }
        set slack [get_property [lindex $paths 0] slack]
        lappend rows [list [$launch getName] [$flop getName] $launch_leaf $capture_leaf \
            [expr {$launch_leaf eq $capture_leaf}] $launch_time $capture_time \
            [expr {$capture_time - $launch_time}] $slack]
    }

    if {$path ne ""} {
        set file [open $path w]
        puts $file [join {launch capture launch_leaf capture_leaf shared launch_ps capture_ps skew_ps hold_ps} ,]
        foreach row $rows {
            puts $file [join $row ,]
        }
        close $file
    }

    foreach {shared label} {1 "one leaf" 0 "two leaves"} {
        set hops [lsearch -all -inline -index 4 -integer $rows $shared]
        set short 0
        set worst ""
        set skew 0.0
        foreach row $hops {
            set slack [lindex $row 8]
            if {$slack < $margin} {
                incr short
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            set skew [expr {max($skew, [lindex $row 7])}]
        }
        puts [format "scan: %-3s %-10s %5d hops, %5d under %g ps of hold, worst %s ps, largest skew %.1f ps" \
            $corner $label [llength $hops] $short $margin \
            [expr {$worst eq "" ? "--" : [format %.1f $worst]}] $skew]
    }
}
