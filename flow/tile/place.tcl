# =====================================================================
# place.tcl           Tile placement, spine chain, port buffers
# =====================================================================

source flow/tile/setup.tcl
source flow/lib/report.tcl

load_stage 2_floorplan
read_mode_constraints func
read_parasitics_model
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------------
# Spine chain by location
# ---------------------------------------------------------------------

set density 0.60
global_placement -density $density

set chains       [llength [bus_ports scan_in]]
set slice_count  [llength [instances_of wsi_slice]]
set spine_chains [expr {$chains - $slice_count * ($chains / $slice_count)}]
set first_spine  [expr {$chains - $spine_chains}]
set scan_band    2.16

# The cfg_clk flops lead and the core_clk flops follow the lockup latch,
# so the chain ends on the clock of the scan_out delay.
stitch_scan_chains [lrange [bus_ports scan_in] $first_spine end] [lrange [bus_ports scan_out] $first_spine end] \
    {cfg_clk core_clk} $scan_band

# ---------------------------------------------------------------------
# Port buffers, timing-driven placement and repair
# ---------------------------------------------------------------------

buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_held_inputs {core_clk cfg_clk}

global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design -case_ports

# ---------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------

# Six clusters in two rows among the spine's registers join the spine's
# group, since the legalizer treats the spine as a fence for any cell
# outside it. Each holds a flop on either clock. Clusters further east
# would stretch the spine's clock tree, whose latency every slice leg is
# padded to. The spine east of its registers, the slice channels and the
# two pin columns get a spare inverter and buffer every 40 um.
set spine_recipe {
    {flop    SDFHx1_ASAP7_75t_R  1}
    {cfgflop SDFHx1_ASAP7_75t_R  1}
    {inv     INVx2_ASAP7_75t_R   3}
    {buf     BUFx2_ASAP7_75t_R   2}
    {nand2   NAND2x1_ASAP7_75t_R 2}
    {nor2    NOR2x1_ASAP7_75t_R  2}
    {aoi21   AOI21x1_ASAP7_75t_R 2}
    {oai21   OAI21x1_ASAP7_75t_R 2}
    {xor2    XOR2x2_ASAP7_75t_R  1}
    {xnor2   XNOR2x2_ASAP7_75t_R 1}
    {select  AO221x1_ASAP7_75t_R 2}
}
set channel_recipe {
    {inv INVx2_ASAP7_75t_R 1}
    {buf BUFx2_ASAP7_75t_R 1}
}

set dbu    [[block] getDbUnitsPerMicron]
set die    [[block] getDieArea]
set slices [lsort -real -index 1 [lmap slice [instances_of wsi_slice] {
    set box [$slice getBBox]
    list $slice [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}]]
set half [expr {[llength $slices] / 2}]
set spine_middle [expr {([lindex $slices [expr {$half - 1}] 2] + [lindex $slices $half 1]) / 2}]

set spine_clusters {}
set index 0
foreach offset {-6.0 6.0} {
    foreach x {9.0 23.0 37.0} {
        lappend spine_clusters [list s$index $x [expr {$spine_middle + $offset}] $spine_recipe 2]
        incr index
    }
}
# Timing-driven placement can draw a spine register far east, towards
# the slices' merge and reset pins, out of the clusters' reach. Each
# register further than the reach from every cluster centre, in the
# Manhattan distance that the floorplan check measures, moves along the
# line to the nearest centre until it is within the reach, which leaves
# room for the cluster's own spread and legalization within the check's
# 30 um. Timing repair follows.
set spine_reach 20.0
foreach inst [[[block] findGroup spine] getInsts] {
    if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [center $inst] x y
    set best ""
    foreach cluster $spine_clusters {
        lassign $cluster name cluster_x cluster_y
        set dx [expr {double($x) / $dbu - $cluster_x}]
        set dy [expr {double($y) / $dbu - $cluster_y}]
        set distance [expr {abs($dx) + abs($dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cluster_x $cluster_y $dx $dy]
        }
    }
    lassign $best distance cluster_x cluster_y dx dy
    if {$distance <= $spine_reach} continue
    set scale [expr {$spine_reach / $distance}]
    set box [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    $inst setLocation [expr {round(($cluster_x + $dx * $scale) * $dbu - $width / 2.0)}] \
        [expr {round(($cluster_y + $dy * $scale) * $dbu - $height / 2.0)}]
    puts [format "place: %s moved %.1f um towards the cluster at (%.1f, %.1f)" [$inst getName] \
        [expr {$distance - $spine_reach}] $cluster_x $cluster_y]
}

place_spares $spine_clusters [[block] findGroup spine] \
    [dict create flop [port_net core_clk] cfgflop [port_net cfg_clk]]

set spine_groups {}
set index 0
foreach x [outline_value spine_groups] {
    lappend spine_groups [list hs$index $x $spine_middle $channel_recipe 1]
    incr index
}
place_spares $spine_groups [[block] findGroup spine] {}

set channel_groups {}
set channel 0
for {set lower 0} {$lower < [llength $slices] - 1} {incr lower} {
    if {$lower == $half - 1} continue
    set y [expr {([lindex $slices $lower 2] + [lindex $slices [expr {$lower + 1}] 1]) / 2}]
    foreach x [outline_value channel_groups] suffix {a b c d} {
        lappend channel_groups [list h$channel$suffix $x $y $channel_recipe 1]
    }
    incr channel
}
set west_x [expr {[lindex $slices 0 3] / 2}]
set east_x [expr {([lindex $slices 0 4] + double([$die xMax]) / $dbu) / 2}]
for {set index 0} {20.0 + 40.0 * $index < double([$die yMax]) / $dbu} {incr index} {
    set y [expr {20.0 + 40.0 * $index}]
    lappend channel_groups [list w[format %02d $index] $west_x $y $channel_recipe 1]
    lappend channel_groups [list e[format %02d $index] $east_x $y $channel_recipe 1]
}
place_spares $channel_groups "" {}

detailed_placement

# The nets that cross the slices to the farther copies, scan outputs and
# csr and bist buses, come out of repair_design as chains of small
# buffers, which cost more than their wire. Without a margin the repair
# stops at its first pass and sizes those chains down again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
detailed_placement
check_placement

save_stage 3_place
write_verilog $build/3_place.v

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

estimate_parasitics -placement
report_placed
report_mode_timing func
report_path_groups $path_groups
