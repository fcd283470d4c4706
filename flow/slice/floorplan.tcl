# =====================================================================
# floorplan.tcl       Slice outline, macros, pins, taps and scan swap
# =====================================================================

source flow/slice/setup.tcl

read_verilog $build/1_synth.v
link_design $top

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------

set scan_keep        {}
set synth_cell_area  [cell_area *]
set scan_swap_growth [scan_growth $scan_keep]
set staging_area     [macro_area]
set aspect_ratio     3.0
set row_height       0.27
set height_step      2.16
set width_step       0.432
set core_bottom      [expr {4 * $row_height}]

# The height is the frozen outline's in every outline, from 53% at 3:1.
# An outline's own utilization then sets its width.
set freeze_utilization 0.53
set utilization      [outline_value utilization]
set frozen_area      [expr {($synth_cell_area + $scan_swap_growth + $staging_area) / $freeze_utilization}]
set core_area        [expr {($synth_cell_area + $scan_swap_growth + $staging_area) / $utilization}]
set core_top         [expr {round(($core_bottom + sqrt($frozen_area / $aspect_ratio)) / $height_step) * $height_step}]
set core_height      [expr {$core_top - $core_bottom}]
set core_width       [snap_up [expr {$core_area / $core_height}] $width_step]
set core_left        0.864
set die_width        [expr {$core_width + 2 * $core_left}]
set die_height       [expr {$core_top + $core_bottom}]

puts [format "outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
    $synth_cell_area $scan_swap_growth $staging_area]
puts [format "outline: core %.1f um2 at %.0f%%, %.3f x %.3f um, die %.3f x %.3f um" \
    $core_area [expr {100 * $utilization}] $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$die_width - $core_left}] $core_top]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------
# Staging macros
# ---------------------------------------------------------------------

# The pins stand on the west edge, reached from M5 above. A macro whose
# edge falls between M5 tracks leaves the router no clean way into them,
# so each macro edge is put on an M5 track.
set west_band     [outline_value west_band]
set channel_width [outline_value channel_width]
set macro_halo    1.0
set column 0
foreach macro [instances_of fakeregfile_128x64] {
    set master [$macro getMaster]
    set width  [expr {double([$master getWidth]) / [[block] getDbUnitsPerMicron]}]
    set height [expr {double([$master getHeight]) / [[block] getDbUnitsPerMicron]}]
    set x [snap_to_site_and_track [expr {$core_left + $west_band + $channel_width + $column * ($width + $channel_width)}] 0.054 M5]
    set y [expr {$core_top - $height}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0 -exact
    $macro setPlacementStatus FIRM
    set keep_out [expr {round($macro_halo * [[block] getDbUnitsPerMicron])}]
    odb::dbBox_create $macro $keep_out $keep_out $keep_out $keep_out
    puts [format "macro: column %d %s at %.3f %.3f R0" $column [$macro getName] $x $y]
    incr column
}

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

set pin_inset 0.5
set north [expr {$core_top - $pin_inset}]
set south [expr {$core_bottom + $pin_inset}]

set link_ports [concat [bus_ports link_flit] link_valid link_credit link_ready]
set row_ports  [concat [bus_ports row_flit] row_valid row_credit row_ready]
# M4 alone, because the mirrored copies at the tile can keep pins on the
# track grid of one horizontal layer but not of both M4 and M6.
place_port_row $link_ports west $north $south {M4}
place_port_row $row_ports  east $north $south {M4}

set scan_ports {scan_enable}
foreach input [bus_ports scan_in] output [bus_ports scan_out] {
    lappend scan_ports $input $output
}
set csr_ports [concat csr_valid csr_write [bus_ports csr_addr] [bus_ports csr_wdata] csr_ready [bus_ports csr_rdata]]
set bist_ports [concat bist_mode bist_run bist_write bist_read [bus_ports bist_addr] \
    bist_data bist_check bist_expect [bus_ports bist_fail]]
set merge_ports {merge_announce merge_release merge_credit}

place_port_row $scan_ports  south [expr {0.01 * $die_width}] [expr {0.05 * $die_width}] {M5}
place_port_row $csr_ports   south [expr {0.07 * $die_width}] [expr {0.30 * $die_width}] {M5}
place_port_row $bist_ports  south [expr {0.33 * $die_width}] [expr {0.45 * $die_width}] {M5}
place_port_row {core_clk}   south [expr {0.50 * $die_width}] [expr {0.50 * $die_width}] {M5}
place_port_row {core_rst}   south [expr {0.52 * $die_width}] [expr {0.52 * $die_width}] {M5}
place_port_row $merge_ports south [expr {0.85 * $die_width}] [expr {0.87 * $die_width}] {M5}

# ---------------------------------------------------------------------
# Taps and keep-outs
# ---------------------------------------------------------------------

tapcell \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -distance       25 \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ---------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------

swap_scan_flops scan_enable $scan_keep

# ---------------------------------------------------------------------
# Collar regions
# ---------------------------------------------------------------------

# Each collar is held to its macro's channel and to the rows south of
# the macro, below the read data pins. Without a region the placer
# spread the collar registers over other channels, and their buses
# crossed the macros on M6, the only horizontal layer free above them,
# which overflowed the global route at the macro edges. The regions are
# inclusive, so that other cells may also sit beside the macro pins.
set collar_density 0.5
set south_depth    2.16
set dbu            [[block] getDbUnitsPerMicron]
set channel_west   [expr {$core_left + $west_band}]
foreach macro [instances_of fakeregfile_128x64] {
    set box [$macro getBBox]
    set macro_west  [expr {double([$box xMin]) / $dbu}]
    set macro_east  [expr {double([$box xMax]) / $dbu}]
    set macro_south [expr {double([$box yMin]) / $dbu}]
    set channel_east [expr {$macro_west - $macro_halo}]

    set cells [collar_cells $macro]
    set area 0.0
    foreach inst $cells {
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }

    set channel_area [expr {($channel_east - $channel_west) * ($core_top - $macro_south + $macro_halo)}]
    set strip_width  [expr {$macro_east - $channel_west}]
    set depth [expr {max($south_depth, ($area / $collar_density - $channel_area) / $strip_width)}]
    set region_south [expr {$core_bottom + [snap_up [expr {$macro_south - $macro_halo - $depth - $core_bottom}] $row_height]}]

    set name "[collar_path $macro]_region"
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round($channel_west * $dbu)}] [expr {round($region_south * $dbu)}] \
        [expr {round($channel_east * $dbu)}] [expr {round($core_top * $dbu)}]
    odb::dbBox_create $region \
        [expr {round($channel_east * $dbu)}] [expr {round($region_south * $dbu)}] \
        [expr {round($macro_east * $dbu)}] [expr {round(($macro_south - $macro_halo) * $dbu)}]
    set group [odb::dbGroup_create $region [collar_path $macro]]
    foreach inst $cells {
        $group addInst $inst
    }
    set region_area [expr {$channel_area + $strip_width * ($macro_south - $macro_halo - $region_south)}]
    puts [format "collar: %s %d cells %.1f um2, region x %.3f to %.3f, y %.3f up, %.1f um2 (%.0f%%)" \
        [collar_path $macro] [llength $cells] $area $channel_west $macro_east $region_south \
        $region_area [expr {100 * $area / $region_area}]]
    set channel_west [expr {$macro_east + $macro_halo}]
}

source flow/slice/pdn.tcl

# ---------------------------------------------------------------------
# Channel corners
# ---------------------------------------------------------------------

# The grid feeds the rows through M5 pairs every 2.7 um, but beside a
# macro's keep-out the VDD strap of a pair can stop at the south band,
# cut by the macro grid. The rows of a channel east of its last VDD
# strap that reaches the top are then fed along the M1 and M2 rails
# alone, and the rows north of the last M6 VDD strap are the far end of
# that path: at 909 ps the slice's drop peaked there, at 0.73% against
# its 0.5% share, under a macro's clock buffer and the collar logic.
# Those rows are kept free of cells from half a pitch east of that VDD
# strap to the keep-out.
set vdd_m5 {}
set vdd_m6_top 0.0
foreach swire [[[block] findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {[$wire isVia]} {
            continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer eq "M5" && [$wire getDY] > [$wire getDX] && [$wire yMax] >= ($core_top - 1.0) * $dbu} {
            lappend vdd_m5 [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        } elseif {$layer eq "M6"} {
            set vdd_m6_top [expr {max($vdd_m6_top, double([$wire yMax]) / $dbu)}]
        }
    }
}
set vdd_m5 [lsort -real -unique $vdd_m5]
if {![llength $vdd_m5] || $vdd_m6_top == 0.0} {
    error "floorplan: no M5 and M6 VDD straps found"
}
set half_pitch 1.35
set corner_south [expr {$core_bottom + [snap_up [expr {$vdd_m6_top - $core_bottom}] $row_height]}]
set channel_west [expr {$core_left + $west_band}]
set by_x [lmap macro [instances_of fakeregfile_128x64] { list [[$macro getBBox] xMin] $macro }]
foreach entry [lsort -integer -index 0 $by_x] {
    set macro [lindex $entry 1]
    set box [$macro getBBox]
    set channel_east [expr {double([$box xMin]) / $dbu - $macro_halo}]
    set last ""
    foreach x $vdd_m5 {
        if {$x > $channel_west && $x < $channel_east} {
            set last $x
        }
    }
    if {$last eq ""} {
        error "floorplan: no M5 VDD strap reaches the top of the channel west of [$macro getName]"
    }
    # The row-end tap cells stay where they are, west of the keep-out
    set corner_west [expr {$last + $half_pitch}]
    set corner_east $channel_east
    foreach inst [[block] getInsts] {
        if {![$inst isFixed] || [$inst isBlock]} {
            continue
        }
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] > $corner_west * $dbu && [$inst_box xMin] < $corner_east * $dbu
                && [$inst_box yMax] > $corner_south * $dbu} {
            set corner_east [expr {min($corner_east, double([$inst_box xMin]) / $dbu)}]
        }
    }
    if {$corner_east - $corner_west >= 0.2} {
        odb::dbBlockage_create [block] \
            [expr {round($corner_west * $dbu)}] [expr {round($corner_south * $dbu)}] \
            [expr {round($corner_east * $dbu)}] [expr {round($core_top * $dbu)}]
        puts [format "floorplan: channel corner of %s kept free, x %.3f to %.3f, y %.3f to %.3f" \
            [collar_path $macro] $corner_west $corner_east $corner_south $core_top]
    }
    set channel_west [expr {double([$box xMax]) / $dbu + $macro_halo}]
}

save_stage 2_floorplan
