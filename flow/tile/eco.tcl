# =====================================================================
# eco.tcl             Tile ECO on the routed database
# =====================================================================

set corners {SS FF}
source flow/tile/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl

# ---------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------

# Slack floors in ps. On the last layouts of both levels sign-off read
# setup up to 3.7 ps and hold up to 1.0 ps below this extraction.
set setup_floor 5
set hold_floor  3

# Widest spread in ps of the mean register arrivals of the spine and the
# slices, at SS or FF, that the stage leaves alone. Flat timing fails
# above 15 ps. The balance leaves each group up to about 9 ps from its
# target, and the new pads' nets add up to 5 ps more once extracted, so
# a spread that is already within 13 ps is kept as it is.
set balance_spread 13.0

set route_layers {M2 M7}
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set changes [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : ""}]

# ---------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------

proc read_parasitics {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# The mean register arrival, which the constraints measure as they are
# read, needs the parasitics already in place
proc extract_to {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_parasitics $spef
}

# The constraints set the port loads, which the timer takes up only from
# parasitics read after them
proc read_mode {mode spef} {
    if {$mode eq "free"} {
        unset_case_analysis [all_inputs]
    } else {
        read_mode_constraints $mode
    }
    read_parasitics $spef
}

# Worst slacks of every corner and the design rule violations of one
# mode. The mode "free" releases every input, as sign-off does for slew
# and load, and is judged on design rules alone.
proc judge {label mode spef} {
    read_mode $mode $spef
    set faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    set result [dict create setup 1e9 hold 1e9 faults $faults]
    if {$mode eq "free"} {
        puts [format "eco: %-6s %-6s slew, load and fanout %d" $label $mode $faults]
        return $result
    }
    foreach scene [sta::scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        dict set result setup [expr {min([dict get $result setup], $setup)}]
        dict set result hold  [expr {min([dict get $result hold], $hold)}]
        puts [format "eco: %-6s %-6s %-3s setup %8.1f ps  hold %8.1f ps  slew, load and fanout %d" \
            $label $mode [$scene name] $setup $hold $faults]
    }
    return $result
}

proc judge_all {label spef} {
    set worst [dict create setup 1e9 hold 1e9 faults 0 failing {}]
    foreach mode {shift mbist func free} {
        set result [judge $label $mode $spef]
        dict set worst setup [expr {min([dict get $worst setup], [dict get $result setup])}]
        dict set worst hold  [expr {min([dict get $worst hold], [dict get $result hold])}]
        dict incr worst faults [dict get $result faults]
        if {[dict get $result setup] < $::setup_floor || [dict get $result hold] < $::hold_floor \
                || [dict get $result faults]} {
            dict lappend worst failing $mode
        }
    }
    return $worst
}

proc is_signal {net} {
    expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}
}

# Master and place of every cell but the fillers, and the pins of every
# signal net with the master and place of their cells
proc snapshot {} {
    set cells [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[is_filler $master]} continue
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[block] getNets] {
        if {![is_signal $net]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            lappend pins [list $name [[$iterm getMTerm] getName] [dict get $cells $name]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [dict create cells $cells nets $nets]
}

# ---------------------------------------------------------------------
# Routed database and parasitics
# ---------------------------------------------------------------------

load_stage 5_route
set ::clock_tree_built 1
read_parasitics_model

# The kit has one set of extraction rules, so one file serves both
# corners
define_process_corner -ext_model_index 0 X
extract_to $build/6_final.spef
set before [judge_all before $build/6_final.spef]

# ---------------------------------------------------------------------
# Changes and repair
# ---------------------------------------------------------------------

set changed 0
if {[llength [dict get $before failing]]} {
    puts "eco: below the floors in [join [dict get $before failing] {, }]"
}

# The clock legs were balanced on placement estimates, which extraction
# reads 20 to 40 ps faster, by a different amount on each leg
read_mode func $build/6_final.spef
set clock_groups [clock_groups]
set spread [clock_spread $clock_groups]
puts [format "eco: clock spread %.1f ps at SS, %.1f ps at FF (left alone up to %.1f)" {*}$spread $balance_spread]
set balance [expr {[tcl::mathfunc::max {*}$spread] > $balance_spread}]

if {[llength $changes] || [llength [dict get $before failing]] || $balance} {
    # M1 carries the cell pins and rails
    set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
    global_route -start_incremental
    set old [snapshot]
    remove_fillers

    # Pads are resized, added or taken out on the extracted arrivals. A
    # new pad's short net has no parasitics until the next extraction.
    if {$balance} {
        set pad_legalize 0
        unset_dont_touch [get_cells clock_*]
        balance_clock $clock_groups "" -30.0
        set_dont_touch [get_cells clock_*]
    }

    foreach file $changes {
        read_mode_constraints func
        uplevel #0 [list source $file]
        puts "eco: applied $file"
    }

    # Sizing and buffers only, so that the logic stays as proven. Nets
    # that a change file touched keep their old parasitics or none until
    # the layout is extracted again.
    foreach mode {shift mbist func free} {
        set result [judge repair $mode $build/6_final.spef]
        if {[dict get $result faults]} {
            repair_design
        }
        if {[dict get $result setup] < $setup_floor} {
            repair_timing -setup -setup_margin $setup_floor -sequence size,buffer \
                -skip_pin_swap -skip_gate_cloning {*}$::eco_move_options
        }
        if {[dict get $result hold] < $hold_floor} {
            unset_dont_use $delay_cells
            repair_timing -hold -hold_margin $hold_floor \
                {*}$::hold_repair_options {*}$::eco_move_options
            set_dont_use $delay_cells
        }
    }

    # Unchanged cells are locked while the new and resized ones are
    # legalized, so that only those move. Setup repair can shift a few
    # registers even without cell moves, and those go back first.
    set held {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old cells $name]} continue
        lassign [dict get $old cells $name] master location orient
        if {$master ne [[$inst getMaster] getName]} continue
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Count what changed, and clear the wires of every net whose pins
    # changed or moved
    set new [snapshot]
    set resized 0
    set buffers 0
    set added 0
    set removed 0
    set moved 0
    dict for {name cell} [dict get $new cells] {
        if {![dict exists $old cells $name]} {
            if {[regexp {^(BUF|HB)} [lindex $cell 0]]} {
                incr buffers
            } else {
                incr added
            }
            continue
        }
        set was [dict get $old cells $name]
        if {[lindex $was 0] ne [lindex $cell 0]} {
            incr resized
        } elseif {$was ne $cell} {
            incr moved
        }
    }
    dict for {name cell} [dict get $old cells] {
        if {![dict exists $new cells $name]} {
            incr removed
        }
    }
    set rerouted 0
    set created 0
    dict for {name pins} [dict get $new nets] {
        if {![dict exists $old nets $name]} {
            incr created
            continue
        }
        if {[dict get $old nets $name] eq $pins} continue
        incr rerouted
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
    set changed [expr {$resized + $buffers + $added + $removed + $moved + $rerouted + $created}]
    global_route -end_incremental

    # -----------------------------------------------------------------
    # Detailed route of the touched nets
    # -----------------------------------------------------------------

    if {$changed} {
        detailed_route \
            -bottom_routing_layer [lindex $route_layers 0] \
            -top_routing_layer [lindex $route_layers 1] \
            -output_drc $build/reports/eco_drc.rpt \
            -verbose 1
        set markers [count_markers $build/reports/eco_drc.rpt]
        puts "eco: $markers markers left by the router"
        if {$markers} {
            error "eco: the router left $markers markers"
        }
    }
    filler_placement $fillers
    global_connect
    check_placement
}

# ---------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------

if {$changed} {
    extract_to $build/6_final.spef
    set after [judge_all after $build/6_final.spef]
    puts "eco: cells resized      $resized"
    puts "eco: buffers inserted   $buffers"
    puts "eco: other cells added  $added"
    puts "eco: cells removed      $removed"
    puts "eco: cells moved        $moved"
    puts "eco: nets rerouted      $rerouted"
    puts "eco: new nets routed    $created"
    puts [format "eco: setup WNS %8.1f ps before, %8.1f ps after" [dict get $before setup] [dict get $after setup]]
    puts [format "eco: hold WNS  %8.1f ps before, %8.1f ps after" [dict get $before hold] [dict get $after hold]]
    puts "eco: slew, load and fanout violations [dict get $before faults] before, [dict get $after faults] after"
    read_mode func $build/6_final.spef
    puts [format "eco: clock spread %.1f ps at SS, %.1f ps at FF after" {*}[clock_spread $clock_groups]]
    if {[llength [dict get $after failing]]} {
        puts "eco: still below the floors in [join [dict get $after failing] {, }]"
    }
} else {
    puts "eco: nothing changed, the routed layout is kept"
    puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, %d slew, load and fanout violations" \
        [dict get $before setup] [dict get $before hold] [dict get $before faults]]
}

# ---------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------

save_stage 6_final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_*} $build/6_final.v

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

report_placed
foreach mode {shift mbist func} {
    read_mode_constraints $mode
    read_parasitics $build/6_final.spef
    report_corner_timing $mode
}
report_tree
report_path_groups $path_groups

# Slew and load with the test inputs free, as sign-off judges them
read_mode free $build/6_final.spef
report_check_types -max_slew -max_capacitance -violators
