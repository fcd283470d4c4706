# =====================================================================
# clock.tcl           Tile clock trunk, spine tree and repair
# =====================================================================

set corners {SS FF}
source flow/tile/setup.tcl
source flow/lib/report.tcl

load_stage 3_place
read_mode_constraints func
read_parasitics_model
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layers $signal_wire_layers

# ---------------------------------------------------------------------
# Trunk cells
# ---------------------------------------------------------------------

proc clock_cell {name master x y input} {
    set dbu [[block] getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create [block] $cell $name]
    $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [block] "${name}_clock"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# The slice's internal insertion delay in ps, from its timing view, at
# the slew that its clock pin sees
proc slice_insertion {corner slew} {
    set file [open $::slice_views/wsi_slice_$corner.lib]
    set text [read $file]
    close $file
    set pattern {pin\("core_clk"\).*?max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
    if {![regexp $pattern $text -> template values]} {
        error "clock: no insertion delay for core_clk in wsi_slice_$corner.lib"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews
    set slews [split $slews ,]
    set last [expr {[llength $slews] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $slews $i [expr {$i + 1}]] low high
    lassign [lrange $values $i [expr {$i + 1}]] at_low at_high
    expr {$at_low + ($at_high - $at_low) * ($slew - $low) / ($high - $low)}
}

proc late_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# One buffer ahead of the first cell of a leg, beside it
proc pad_leg {start cell} {
    set dbu [[block] getDbUnitsPerMicron]
    lassign [center [[block] findInst $start]] x y
    set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $start/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${start}_pad -net_name ${start}_pad]
    [[[[block] findInst $start] findITerm A] getNet] setSigType CLOCK
    detailed_placement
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

proc best_size {pad sizes pins target} {
    set best ""
    foreach size $sizes {
        $pad swapMaster [[ord::get_db] findMaster $size]
        set trial [expr {$target - [late_arrival $pins]}]
        if {$best eq "" || abs($trial) < abs($best_gap)} {
            set best $size
            set best_gap $trial
        }
    }
    $pad swapMaster [[ord::get_db] findMaster $best]
    return $best_gap
}

# Pads go in one at a time, each of the size that brings the leg nearest
# its target, until the leg is within the tolerance or no pad brings it
# nearer. The sizes of all its pads are then chosen again in turn, which
# settles the leg finer than a pad. A second call keeps the pads of the
# first. Words: first cell of the leg, pins
# whose mean late arrival is held, target in ps.
proc balance_leg {start pins target} {
    set sizes     {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
    set tolerance 2.0
    set pads {}
    foreach inst [[block] getInsts] {
        if {[string match ${start}_pad* [$inst getName]]} {
            lappend pads $inst
        }
    }
    estimate_parasitics -placement
    set gap [expr {$target - [late_arrival $pins]}]
    while {$gap > $tolerance && [llength $pads] < 24} {
        set pad [pad_leg $start [lindex $sizes 0]]
        lappend pads $pad
        estimate_parasitics -placement
        set next [best_size $pad $sizes $pins $target]
        if {abs($next) >= abs($gap)} {
            unpad $pad
            set pads [lrange $pads 0 end-1]
            break
        }
        set gap $next
    }
    foreach pad $pads {
        set gap [best_size $pad $sizes $pins $target]
    }
    puts [format "clock: %-14s %2d pads, %+6.1f ps from the target" $start [llength $pads] [expr {-$gap}]]
}

# ---------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------

set slices     [instances_of wsi_slice]
set half       [expr {[llength $slices] / 2}]
set dbu        [[block] getDbUnitsPerMicron]
set clock_port [port_net core_clk]

set spine_sinks {}
foreach iterm [$clock_port getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend spine_sinks $iterm
    }
    $iterm disconnect
}

proc box_um {inst} {
    set box [$inst getBBox]
    set dbu [[block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

set spine_top    [lindex [box_um [lindex $slices [expr {$half - 1}]]] 1]
set spine_bottom [lindex [box_um [lindex $slices $half]] 3]
set spine_middle [expr {($spine_top + $spine_bottom) / 2}]
lassign [center [[lindex $slices 0] findITerm core_clk]] pin_x
set trunk_x [expr {double($pin_x) / $dbu}]

# ---------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------

# The root stands in the middle of the spine below the slices' clock
# pins. Each slice has a leg of its own from the root, on M7 over the
# nearer slices with a repeater in every channel on its way, the last in
# the channel at the slice's pin. The spine's registers hang on a leg of
# their own.
set trunk_cell BUFx16f_ASAP7_75t_R
set pin_clearance 2.0
set root [clock_cell clock_root $trunk_cell $trunk_x $spine_middle $clock_port]

set index 0
foreach slice $slices {
    set net [clock_cell clock_leg_$index $trunk_cell $trunk_x $spine_middle $root]
    if {$index < $half} {
        set crossed [lrange $slices [expr {$index + 1}] [expr {$half - 1}]]
        set channels {}
        foreach inner [lreverse $crossed] {
            lappend channels [expr {[lindex [box_um $inner] 3] + $pin_clearance}]
        }
    } else {
        set crossed [lrange $slices $half [expr {$index - 1}]]
        set channels {}
        foreach inner $crossed {
            lappend channels [expr {[lindex [box_um $inner] 1] - $pin_clearance}]
        }
    }
    set stage 0
    foreach y $channels {
        set net [clock_cell clock_leg_${index}_$stage $trunk_cell $trunk_x $y $net]
        incr stage
    }
    [$slice findITerm core_clk] connect $net
    incr index
}

set spine_tap [clock_cell clock_spine $trunk_cell $trunk_x $spine_middle $root]
foreach iterm $spine_sinks {
    $iterm connect $spine_tap
}
puts "clock: [llength $slices] slice legs and [llength $spine_sinks] spine sinks on the trunk"
detailed_placement

# ---------------------------------------------------------------------
# Spine and cfg_clk trees
# ---------------------------------------------------------------------

# The tree builder works below the spine leg and on cfg_clk alone, so
# the trunk stays as drawn.
clock_tree_synthesis \
    -clk_nets [list [$spine_tap getName] [[port_net cfg_clk] getName]] \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -apply_ndr none

set ::clock_tree_built 1
read_mode_constraints func

# ---------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------

# Every slice pin gets the arrival of the longest leg. The registers on
# both sides of a slice boundary then get one mean arrival: the spine's
# leg is padded to the slice pins plus the slice's insertion delay, or
# the slice legs are padded if the spine's tree is the slower.
set spine_pins [lmap iterm $spine_sinks { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
set slice_pins [lmap slice $slices { format "%s/core_clk" [$slice getName] }]

# Each pad changes the load on the root, so a second pass settles the
# legs that the later pads moved.
for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set longest_leg 0.0
    foreach pin $slice_pins {
        set longest_leg [expr {max($longest_leg, [late_arrival [list $pin]])}]
    }
    set insertion [slice_insertion SS [get_property [get_pins [lindex $slice_pins 0]] slew_max_rise]]
    set spine_arrival [late_arrival $spine_pins]
    set register_target [expr {max($spine_arrival, $longest_leg + $insertion)}]
    puts [format "clock: slice insertion %.1f ps, longest leg %.1f ps, spine registers %.1f ps, target %.1f ps" \
        $insertion $longest_leg $spine_arrival $register_target]

    set index 0
    foreach pin $slice_pins {
        balance_leg clock_leg_$index [list $pin] [expr {$register_target - $insertion}]
        incr index
    }
    balance_leg clock_spine $spine_pins $register_target
}
set_dont_touch [get_cells clock_*]

# ---------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------

# Shift brings the scan paths into SI and mbist the memory test buses;
# func goes last, so that it has the final word on the shared paths.
# Hold is repaired to 5 ps, not 15: about 2,600 link inputs meet hold by
# 15 to 25 ps and would each take a chain of delay cells, and extraction
# read hold within 1 ps of the global-route estimate.
set hold_margin    5
set buffer_percent 50
foreach mode {shift mbist func} {
    read_mode_constraints $mode
    pad_test_hold
    estimate_parasitics -placement
    repair_timing -setup -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent
}

detailed_placement
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage 4_cts
write_verilog $build/4_cts.v

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

estimate_parasitics -placement
report_placed
foreach pin [concat $slice_pins [lindex $spine_pins 0]] {
    puts [format "clock: %-40s late arrival %7.1f ps" $pin [late_arrival [list $pin]]]
}
puts [format "clock: spine registers mean late arrival %7.1f ps, slice registers %7.1f ps" \
    [late_arrival $spine_pins] [expr {[late_arrival $slice_pins] + $insertion}]]
foreach mode {shift mbist func} {
    read_mode_constraints $mode
    report_corner_timing $mode
}
report_tree
report_path_groups $path_groups
