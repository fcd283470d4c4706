# =====================================================================
# floorplan.tcl       Tile column of slices, spine, pins and scan swap
# =====================================================================

source flow/tile/setup.tcl

read_verilog $build/1_synth.v
link_design $top

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------

set slices        [instances_of wsi_slice]
set slice_count   [llength $slices]
set dbu           [[block] getDbUnitsPerMicron]
set slice_width   [expr {double([[[lindex $slices 0] getMaster] getWidth]) / $dbu}]
set slice_height  [expr {double([[[lindex $slices 0] getMaster] getHeight]) / $dbu}]
set port_margin   6.048
set channel_width 10.8
set spine_height  23.76
set core_left     0.864
set core_bottom   1.08
set die_width     [expr {$slice_width + 2 * $port_margin}]
set die_height    [expr {2 * $core_bottom + $slice_count * $slice_height + ($slice_count - 2) * $channel_width + $spine_height}]

puts [format "outline: slice %.3f x %.3f um, channels %.2f um, spine %.2f um, die %.3f x %.3f um" \
    $slice_width $slice_height $channel_width $spine_height $die_width $die_height]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$die_width - $core_left}] [expr {$die_height - $core_bottom}]]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------

# Slices above the spine stand upright, those below are mirrored, so
# every south edge faces the spine. The placer moves each copy by a few
# nanometres at most to keep its pins on the track grid.
set slice_halo 1.0
set top_edge [expr {$die_height - $core_bottom}]
set index 0
foreach slice $slices {
    set orientation [expr {$index < $slice_count / 2 ? "R0" : "MX"}]
    set y [expr {$top_edge - $slice_height}]
    place_macro -macro_name [$slice getName] -location [list $port_margin $y] -orientation $orientation
    set keep_out [expr {round($slice_halo * $dbu)}]
    odb::dbBox_create $slice $keep_out $keep_out $keep_out $keep_out
    set box [$slice getBBox]
    puts [format "slice: %d %s at %.3f %.3f %s" $index [$slice getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orientation]
    set gap [expr {$index == $slice_count / 2 - 1 ? $spine_height : $channel_width}]
    set top_edge [expr {$y - $gap}]
    incr index
}

set spine_top    [expr {double([[[lindex $slices [expr {$slice_count / 2 - 1}]] getBBox] yMin]) / $dbu}]
set spine_bottom [expr {double([[[lindex $slices [expr {$slice_count / 2}]] getBBox] yMax]) / $dbu}]

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

# Each link and row pin faces the slice pin that it feeds, so the slice
# order runs north to south and the bit order follows each copy.
set index 0
foreach slice $slices {
    foreach {name edge} {link_flit west link_valid west link_credit west link_ready west
                         row_flit east row_valid east row_credit east row_ready east} {
        set width [expr {[string match *_flit $name] ? 320 : 1}]
        for {set bit 0} {$bit < $width} {incr bit} {
            set inner [expr {$width > 1 ? "$name\[$bit\]" : $name}]
            set y [pin_center_y [$slice findITerm $inner]]
            place_port_row [list "$name\[[expr {$index * $width + $bit}]\]"] $edge $y $y {M4}
        }
    }
    incr index
}

set chains         [llength [bus_ports scan_in]]
set spine_chains   [expr {$chains - $slice_count * ($chains / $slice_count)}]
set chains_a_slice [expr {($chains - $spine_chains) / $slice_count}]
set upper_chains [expr {$chains_a_slice * $slice_count / 2}]
set spine_ports [concat \
    [scan_pairs 0 [expr {$upper_chains - 1}]] \
    reg_req reg_write [bus_ports reg_addr] [bus_ports reg_wdata] reg_ack [bus_ports reg_rdata] \
    cfg_clk cfg_rst_n core_clk core_rst_n \
    bist_mode bist_start bist_done bist_fail scan_enable scan_mode \
    [scan_pairs [expr {$chains - $spine_chains}] [expr {$chains - 1}]] \
    [scan_pairs $upper_chains [expr {$chains - $spine_chains - 1}]]]
set pin_inset 0.5
place_port_row $spine_ports west [expr {$spine_top - $pin_inset}] [expr {$spine_bottom + $pin_inset}] {M4 M6}

# ---------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------

set scan_keep {*_sync.stage1_q* *_rst_sync.*}
swap_scan_flops scan_enable $scan_keep

# ---------------------------------------------------------------------
# Spine fence
# ---------------------------------------------------------------------

# Every standard cell of the synthesized tile is spine logic, whatever its
# name. The fence is inclusive, so that port, repair and clock buffers can
# still stand in the spine where its nets need them.
set fence [odb::dbRegion_create [block] spine]
odb::dbBox_create $fence \
    [expr {round($port_margin * $dbu)}] [expr {round(($spine_bottom + $slice_halo) * $dbu)}] \
    [expr {round(($die_width - $port_margin) * $dbu)}] [expr {round(($spine_top - $slice_halo) * $dbu)}]
$fence setRegionType INCLUSIVE
set spine_group [odb::dbGroup_create $fence spine]
set fenced 0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $spine_group addInst $inst
        incr fenced
    }
}
puts "spine: $fenced cells fenced between [format %.3f $spine_bottom] and [format %.3f $spine_top] um"

# ---------------------------------------------------------------------
# Taps and keep-outs
# ---------------------------------------------------------------------

tapcell \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -distance       25 \
    -halo_width_x   $slice_halo \
    -halo_width_y   $slice_halo

source flow/tile/pdn.tcl

save_stage 2_floorplan
