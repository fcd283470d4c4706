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
