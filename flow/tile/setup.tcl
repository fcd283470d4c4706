# =====================================================================
# setup.tcl           Tile views and shared procedures
# =====================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/outlines.tcl

set_thread_count $::env(PNR_THREADS)

# Placement times the slow corner alone, the later stages both corners.
# Each corner reads the slice's own view of that corner.
if {![info exists corners]} {
    set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
set corner [lindex $corners 0]
set slice_views [expr {[info exists ::env(SLICE_VIEW_DIR)] ? $::env(SLICE_VIEW_DIR) : "build/slice/abstract"}]
if {[llength $corners] == 1} {
    read_kit $corner lef $slice_views/wsi_slice.lef lib $slice_views/wsi_slice_$corner.lib
} else {
    read_kit $corners lef $slice_views/wsi_slice.lef
    foreach view_corner $corners {
        read_liberty -corner $view_corner $slice_views/wsi_slice_$view_corner.lib
    }
}

set top wsi_tile

# The platform's weak cells stay out of every stage, as in the slice:
# setup and slew repair otherwise builds the long spine wires from them
# (release 1.3 carried the announce wire on SL delay cells). Delay cells
# of the R flavour serve hold repair alone, which frees them in turn;
# elsewhere each costs three times a buffer's delay as a repeater.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx*}
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_dont_use $delay_cells

# Tile nets cross the slices on M7 alone and turn in the channels, so
# vertical wire is priced as M7 and horizontal wire as M4.
set signal_wire_layers {M4 M7}

set path_groups {
    announce       {-from [get_pins -hierarchical */merge_announce] -to [get_pins -hierarchical u_spine.*/D]}
    release        {-from [get_pins -hierarchical u_spine.*/CLK] -to [get_pins -hierarchical */merge_release]}
    credit         {-from [get_pins -hierarchical */merge_credit]}
    slice_inputs   {-to [get_pins -hierarchical g_slice*/*]}
    scan_outputs   {-to [get_ports scan_out*]}
}

# ---------------------------------------------------------------------
# Clock balance at both corners
# ---------------------------------------------------------------------

# The slice's register clock latency from its own views, in ps: the mean
# over its registers of the early and late arrival with an ideal edge at
# the pin, and the slope against the pin's slew of the timing view's
# earliest and latest register. Words: corner, slew at the pin
proc slice_latency {corner slew} {
    set file [open $::slice_views/wsi_slice_$corner.latency]
    set means [read $file]
    close $file
    if {![regexp -line {^mean_late\s+([0-9.]+)$} $means -> late] || ![regexp -line {^mean_early\s+([0-9.]+)$} $means -> early]} {
        error "clock: no mean latency in wsi_slice_$corner.latency"
    }
    set latency [expr {($late + $early) / 2.0}]

    set file [open $::slice_views/wsi_slice_$corner.lib]
    set text [read $file]
    close $file
    foreach type {max_clock_tree_path min_clock_tree_path} {
        set pattern [format {pin\("core_clk"\).*?%s\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $type]
        if {![regexp $pattern $text -> template values]} {
            error "clock: no $type for core_clk in wsi_slice_$corner.lib"
        }
        set values [split $values ,]
        regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews
        set slews [split $slews ,]
        set last [expr {[llength $slews] - 1}]
        for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
        lassign [lrange $slews $i [expr {$i + 1}]] low high
        lassign [lrange $values $i [expr {$i + 1}]] at_low at_high
        set at_slew [expr {$at_low + ($at_high - $at_low) * ($slew - $low) / ($high - $low)}]
        set latency [expr {$latency + ($at_slew - [lindex $values 0]) / 2.0}]
    }
    return $latency
}

# Mean register arrival of a group at SS and at FF, each the mean of the
# early and the late arrival, which takes out the derates. A slice
# group is its clock pin, to which the slice's own latency is added.
proc group_arrival {pins} {
    set arrival {}
    foreach corner {SS FF} {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [clock_arrival [get_pins $pin] core_clk $corner]}]
        }
        set mean [expr {$total / [llength $pins]}]
        if {[llength $pins] == 1 && [string match g_slice*/core_clk [lindex $pins 0]]} {
            set side [expr {$corner eq "SS" ? "slew_max_rise" : "slew_min_rise"}]
            set mean [expr {$mean + [slice_latency $corner [get_property [get_pins [lindex $pins 0]] $side]]}]
        }
        lappend arrival $mean
    }
    return $arrival
}

# Distance of a group from the target pair, the worse of its two corners
proc balance_error {arrival target} {
    expr {max(abs([lindex $target 0] - [lindex $arrival 0]), abs([lindex $target 1] - [lindex $arrival 1]))}
}

# Padding moves a group along a line of slope ratio, FF against SS, so
# the two corners cannot both be met where the legs scale apart. Each
# group takes the delay, from lowest, that padding can give it best, and
# the target pair is the earliest whose worst error is within the
# tolerance, or the smallest worst error where that is larger. Words:
# dict of group arrivals, ratio, dict of each group's lowest change in ps
proc balance_target {arrivals ratio lowest} {
    set late_values  [lmap pair [dict values $arrivals] { lindex $pair 0 }]
    set early_values [lmap pair [dict values $arrivals] { lindex $pair 1 }]
    set floor [tcl::mathfunc::min 0.0 {*}[dict values $lowest]]
    set late_from  [expr {[tcl::mathfunc::min {*}$late_values] + $floor}]
    set late_to    [expr {[tcl::mathfunc::max {*}$late_values] + 20.0}]
    set early_from [expr {[tcl::mathfunc::min {*}$early_values] + $floor}]
    set early_to   [expr {[tcl::mathfunc::max {*}$early_values] + 20.0}]
    set best ""
    set found {}
    for {set late_target $late_from} {$late_target <= $late_to} {set late_target [expr {$late_target + 1.0}]} {
        for {set early_target $early_from} {$early_target <= $early_to} {set early_target [expr {$early_target + 1.0}]} {
            set worst [target_error $arrivals $ratio $lowest $late_target $early_target $best]
            if {$best eq "" || $worst < $best} {
                set best $worst
            }
            lappend found [list $late_target $early_target $worst]
        }
    }

    # The earliest target whose worst error stays within the tolerance,
    # since every ps of the target is latency that the derate charges
    set limit [expr {max($best, $::balance_tolerance)}]
    foreach entry $found {
        lassign $entry late_target early_target worst
        if {$worst <= $limit} {
            return [list $late_target $early_target]
        }
    }
}

# Worst distance of the groups from a target pair, each group taking the
# pad delay that fits it best. It stops once over the given bound.
proc target_error {arrivals ratio lowest late_target early_target bound} {
    set worst 0.0
    dict for {start pair} $arrivals {
        set floor [dict get $lowest $start]
        set late_gap  [expr {$late_target - [lindex $pair 0]}]
        set early_gap [expr {$early_target - [lindex $pair 1]}]
        set error ""
        set delays {}
        foreach delay [list $floor $late_gap [expr {$early_gap / $ratio}] \
                [expr {($late_gap + $early_gap) / (1.0 + $ratio)}] \
                [expr {($late_gap - $early_gap) / (1.0 - $ratio)}]] {
            set delay [expr {max($delay, $floor)}]
            if {$floor == 0.0 && $delay > 0.0 && $delay < $::balance_least_pad} {
                lappend delays 0.0 $::balance_least_pad
            } else {
                lappend delays $delay
            }
        }
        foreach delay $delays {
            set trial [expr {max(abs($late_gap - $delay), abs($early_gap - $ratio * $delay))}]
            if {$error eq "" || $trial < $error} {
                set error $trial
            }
        }
        set worst [expr {max($worst, $error)}]
        if {$bound ne "" && $worst > max($bound, $::balance_tolerance) + 1.0} {
            break
        }
    }
    return $worst
}

# Error in ps that a target may leave a group, well inside the 15 ps
# bound on the spread of the group arrivals
set balance_tolerance 4.0

# Least SS delay in ps that a pad gives: a group without pads can take
# no delay between none and this. At 909 ps the target search took such
# delays as free, set its target where the outer legs 0 and 7 needed
# about 7 ps, and the one pad that each then took left the arrivals 17
# ps apart at FF.
set balance_least_pad 12.0

# One buffer ahead of the first cell of a leg, beside it. An ECO
# legalizes the new pads itself with every other cell held.
set pad_legalize 1

proc pad_leg {start cell} {
    set dbu [[block] getDbUnitsPerMicron]
    lassign [center [[block] findInst $start]] x y
    set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $start/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${start}_pad -net_name ${start}_pad]
    [[[[block] findInst $start] findITerm A] getNet] setSigType CLOCK
    set group [[[block] findInst $start] getGroup]
    if {$group ne "NULL"} {
        $group addInst [[block] findInst [get_full_name $pad]]
    }
    if {$::pad_legalize} {
        detailed_placement
    }
    return [[block] findInst [get_full_name $pad]]
}

proc unpad {pad} {
    set input  [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    set loads  [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    foreach iterm $loads {
        $iterm connect $input
    }
}

proc update_parasitics {option} {
    if {$option ne ""} {
        estimate_parasitics $option
    }
}

# The spine group's mean moves with the output of its leg's first cell,
# below which nothing changes, so trials read that pin alone
proc trial_arrival {start pins} {
    if {[llength $pins] == 1} {
        return [group_arrival $pins]
    }
    set offset [dict get $::trial_offsets $start]
    lmap value [group_arrival [list $start/Y]] shift $offset { expr {$value + $shift} }
}

proc set_trial_offset {start pins} {
    if {[llength $pins] > 1} {
        dict set ::trial_offsets $start [lmap group [group_arrival $pins] pin [group_arrival [list $start/Y]] {
            expr {$group - $pin}
        }]
    }
}
set trial_offsets [dict create]

# Buffers of one size differ between flavours in how much faster they
# get from SS to FF, which gives each leg a second degree of freedom
proc best_size {pad sizes pins target} {
    set best ""
    set start [regsub {_pad[0-9]*$} [$pad getName] {}]
    foreach size $sizes {
        $pad swapMaster [[ord::get_db] findMaster $size]
        set trial [balance_error [trial_arrival $start $pins] $target]
        if {$best eq "" || $trial < $best_error} {
            set best $size
            set best_error $trial
        }
    }
    $pad swapMaster [[ord::get_db] findMaster $best]
    return $best_error
}

# Pads go in one at a time, each of the size that brings the group
# nearest its target pair, while that error falls and is over the
# tolerance. A pad that no longer helps comes out again, and the sizes
# of all pads are then chosen again in turn, which settles the group
# finer than a pad. Later calls keep the pads of earlier ones. Words:
# first cell of the leg, pins of the group, target pair, and the option
# that estimates the parasitics, empty where they are extracted
proc balance_leg {start pins target parasitics} {
    set sizes {}
    foreach flavour {R L SL} {
        foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx12f} {
            lappend sizes ${size}_ASAP7_75t_$flavour
        }
    }
    set tolerance 1.0
    set pads {}
    foreach inst [[block] getInsts] {
        if {[string match ${start}_pad* [$inst getName]]} {
            lappend pads $inst
        }
    }
    update_parasitics $parasitics
    set_trial_offset $start $pins
    set error [balance_error [group_arrival $pins] $target]
    foreach pad $pads {
        set error [best_size $pad $sizes $pins $target]
    }
    while {$error > $tolerance && [llength $pads] < 24} {
        set pad [pad_leg $start [lindex $sizes 0]]
        update_parasitics $parasitics
        set next [best_size $pad $sizes $pins $target]
        if {$next >= $error} {
            unpad $pad
            break
        }
        lappend pads $pad
        set error $next
    }
    while {[llength $pads]} {
        set pad [lindex $pads end]
        set master [[$pad getMaster] getName]
        set name [$pad getName]
        unpad $pad
        update_parasitics $parasitics
        set without [balance_error [trial_arrival $start $pins] $target]
        if {$without < $error} {
            set pads [lrange $pads 0 end-1]
            set error $without
            continue
        }
        set pad [pad_leg $start $master]
        lset pads end $pad
        update_parasitics $parasitics
        break
    }
    foreach pad $pads {
        set error [best_size $pad $sizes $pins $target]
    }
    lassign [group_arrival $pins] late early
    puts [format "clock: %-14s %2d pads, SS %6.1f ps, FF %6.1f ps, %4.1f ps from the target" \
        $start [llength $pads] $late $early $error]
}

# Groups of the balance, keyed by the first cell of their leg: the
# spine's registers, and each slice's clock pin
proc clock_groups {} {
    set spine {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "direction == input"] {
        if {[get_property $pin is_clock] && ![string match g_slice* [get_full_name $pin]]} {
            lappend spine [get_full_name $pin]
        }
    }
    set groups [dict create clock_spine $spine]
    set index 0
    foreach slice [instances_of wsi_slice] {
        dict set groups clock_leg_$index [list [format "%s/core_clk" [$slice getName]]]
        incr index
    }
    return $groups
}

# Widest spread of the group arrivals at SS and at FF
proc clock_spread {groups} {
    set arrivals [lmap pins [dict values $groups] { group_arrival $pins }]
    set spread {}
    foreach index {0 1} {
        set values [lmap pair $arrivals { lindex $pair $index }]
        lappend spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    return $spread
}

# SS delay of the pads ahead of a leg's first cell, which taking them
# all out would save
proc pad_delay {start} {
    set first ""
    foreach inst [[block] getInsts] {
        if {![string match ${start}_pad* [$inst getName]]} continue
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver eq "" || ![string match ${start}_pad* [[$driver getInst] getName]]} {
            set first $inst
        }
    }
    if {$first eq ""} {
        return 0.0
    }
    expr {[clock_arrival [get_pins $start/A] core_clk SS] \
        - [clock_arrival [get_pins [$first getName]/A] core_clk SS]}
}

# The spine's registers and every slice's registers to one mean arrival
# at both corners. A group can come earlier by no more than its own pads
# give back. Words: leg and group pins as a dict, the option that
# estimates the parasitics or none, lowest change of a group in ps
proc balance_clock {groups parasitics lowest} {
    update_parasitics $parasitics
    set arrivals [dict create]
    set floors [dict create]
    dict for {start pins} $groups {
        dict set arrivals $start [group_arrival $pins]
        dict set floors $start [expr {max($lowest, -[pad_delay $start])}]
    }
    set spine [dict get $arrivals clock_spine]
    set ratio [expr {[lindex $spine 1] / [lindex $spine 0]}]
    set target [balance_target $arrivals $ratio $floors]
    dict for {start arrival} $arrivals {
        puts [format "clock: %-14s SS %6.1f ps, FF %6.1f ps, pads %5.1f ps" $start {*}$arrival \
            [expr {-[dict get $floors $start]}]]
    }
    puts [format "clock: target SS %.1f ps, FF %.1f ps, ratio %.3f" {*}$target $ratio]
    dict for {start pins} $groups {
        balance_leg $start $pins $target $parasitics
    }
}
