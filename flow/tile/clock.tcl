# =====================================================================
# clock.tcl           Tile clock trunk, spine tree and repair
# =====================================================================

set corners {SS FF}
source flow/tile/setup.tcl
source flow/lib/clock.tcl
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

    # A cell in the spine joins its fence, or legalizing moves it out to
    # the nearest channel
    set group [[block] findGroup spine]
    if {$y >= $::spine_bottom && $y <= $::spine_top && $group ne "NULL"} {
        $group addInst $inst
    }
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [block] "${name}_clock"]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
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
    # One repeater, in the channel nearest halfway to the slice's pin.
    # A leg that crosses one slice or none takes none.
    lassign [center [$slice findITerm core_clk]] pin_x pin_y
    set halfway [expr {($spine_middle + double($pin_y) / $dbu) / 2}]
    set repeaters {}
    foreach y [lrange $channels 0 end-1] {
        if {![llength $repeaters] || abs($y - $halfway) < abs([lindex $repeaters 0] - $halfway)} {
            set repeaters [list $y]
        }
    }
    set stage 0
    foreach y $repeaters {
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

# The spine's registers and each slice's registers get one mean arrival
# at SS and at FF. The slice legs are mostly M7 wire and the spine's leg
# is mostly cells, which scale apart between the corners, so each leg
# is padded towards the pair of targets that leaves the least error at
# both. Each pad changes the load on the root, so a second pass settles
# the legs that the later pads moved, and may take pads out again. The
# latest leg takes no pad, and the ECO stage brings the others to it on
# the extracted layout.
set clock_groups [clock_groups]
balance_clock $clock_groups -placement 0.0
balance_clock $clock_groups -placement -20.0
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
    estimate_parasitics -placement
    repair_timing -setup -max_buffer_percent $buffer_percent
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent \
        {*}$::hold_repair_options
    set_dont_use $delay_cells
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
dict for {start pins} $clock_groups {
    puts [format "clock: %-14s registers SS %6.1f ps, FF %6.1f ps" $start {*}[group_arrival $pins]]
}
foreach mode {shift mbist func} {
    read_mode_constraints $mode
    report_corner_timing $mode
}
report_tree
report_path_groups $path_groups
