# =====================================================================
# functional_eco.tcl  Released tile judged with changed slice views
# =====================================================================

set corners {SS FF}
source flow/tile/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl

# ---------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------

# The released database and its extraction. The slice views are those
# of the changed slice, which setup.tcl reads from SLICE_VIEW_DIR.
set start_db   $::env(START_DB)
set start_spef $::env(START_SPEF)

# Slack floors in ps, as in the release's own ECO stage
set setup_floor 5
set hold_floor  3

set route_layers {M2 M7}
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set repair_rounds 2

# ---------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------

proc read_parasitics {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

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

# Worst slacks by mode and corner, and the design rule violations. The
# mode "free" releases every input, as sign-off does for slew and load.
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
        dict set worst $mode $result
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
# signal net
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
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [dict create cells $cells nets $nets]
}

# Every start cell is locked while the new ones take the nearest free
# sites, and any start cell that moved stops the stage
proc place_new_cells {start} {
    set held {}
    foreach inst [[block] getInsts] {
        if {[dict exists $start cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start cells $name]} continue
        if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $start cells $name]} {
            error "eco: start cell $name moved or changed"
        }
    }
}

# Wires of every net whose pins changed are cleared, and the router
# routes those nets alone
proc route_changed_nets {start} {
    set now [snapshot]
    set rerouted {}
    dict for {name pins} [dict get $now nets] {
        if {[dict exists $start nets $name] && [dict get $start nets $name] eq $pins} continue
        lappend rerouted $name
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex $::route_layers 0] \
        -top_routing_layer [lindex $::route_layers 1] \
        -output_drc $::build/reports/functional_eco_drc.rpt \
        -verbose 1
    set markers [count_markers $::build/reports/functional_eco_drc.rpt]
    puts "eco: $markers markers left by the router"
    if {$markers} {
        error "eco: the router left $markers markers"
    }
    return $rerouted
}

# ---------------------------------------------------------------------
# Released database and its extraction
# ---------------------------------------------------------------------

read_db $start_db
set ::clock_tree_built 1
read_parasitics_model
define_process_corner -ext_model_index 0 X
file mkdir $build/reports
set before [judge_all before $start_spef]

# ---------------------------------------------------------------------
# Repair where timing misses
# ---------------------------------------------------------------------

# The tile's own layout and extraction stand unless timing misses with
# the new slice views
set start [snapshot]
set rerouted {}
file copy -force $start_spef $build/6_final.spef
file mtime $build/6_final.spef [clock seconds]
set after $before
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set repaired {}
for {set round 1} {$round <= $repair_rounds && [llength [dict get $after failing]]} {incr round} {
    puts "eco: below the floors in [join [dict get $after failing] {, }], repair round $round"
    global_route -start_incremental
    set before_repair [snapshot]
    remove_fillers
    foreach mode [dict get $after failing] {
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
    place_new_cells $before_repair
    foreach inst [[block] getInsts] {
        if {![dict exists $before_repair cells [$inst getName]] && ![is_filler [$inst getMaster]]} {
            lappend repaired $inst
        }
    }
    filler_placement -prefix ECO_FILLER_ $fillers
    global_connect
    lappend rerouted {*}[route_changed_nets $before_repair]
    extract_to $build/6_final.spef
    set after [judge_all after $build/6_final.spef]
}
if {[llength [dict get $after failing]]} {
    puts "eco: still below the floors in [join [dict get $after failing] {, }]"
}
check_placement

# ---------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------

set final [snapshot]
set moved 0
dict for {name cell} [dict get $start cells] {
    if {![dict exists $final cells $name] || [dict get $final cells $name] ne $cell} {
        incr moved
    }
}
set dbu [[block] getDbUnitsPerMicron]
puts "eco: start cells moved, changed or removed $moved"
puts "eco: cells added by repair      [llength $repaired]"
foreach inst $repaired {
    lassign [$inst getLocation] x y
    puts [format "eco: repair %-39s %-22s %8.3f %8.3f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "eco: nets rerouted              [llength [lsort -unique $rerouted]]"
foreach name [lsort -unique $rerouted] {
    puts "eco: rerouted $name"
}
foreach mode {shift mbist func} {
    puts [format "eco: %-6s setup WNS %8.1f ps before, %8.1f ps after; hold WNS %8.1f ps before, %8.1f ps after" $mode \
        [dict get $before $mode setup] [dict get $after $mode setup] [dict get $before $mode hold] [dict get $after $mode hold]]
}
puts "eco: slew, load and fanout violations [dict get $before faults] before, [dict get $after faults] after"

# ---------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------

save_stage 6_final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_*} $build/6_final.v

report_placed
foreach mode {shift mbist func} {
    read_mode $mode $build/6_final.spef
    report_corner_timing $mode
}
report_path_groups $path_groups
