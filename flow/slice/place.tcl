# =====================================================================
# place.tcl           Slice placement, scan stitching and repair
# =====================================================================

source flow/slice/setup.tcl
source flow/lib/report.tcl

load_stage 2_floorplan
read_mode_constraints func
read_parasitics_model
set_routing_layers -signal M2-M6 -clock M4-M6

# ---------------------------------------------------------------------
# First placement
# ---------------------------------------------------------------------

set density 0.65
global_placement -density $density

# ---------------------------------------------------------------------
# Merge port registers
# ---------------------------------------------------------------------

# The registers of merge_announce and merge_credit, and the inverter
# between each and its pin, stand beside the pin on the south edge. The
# tile's announce wire then starts at the register, and the wire inside
# the slice moves to the register's input, where the slice's own paths
# have room at the grade (Timing budgets). They are moved after the
# first placement, so that the chains are stitched through them where
# they stand, and held there through the timing-driven placement.
proc place_beside_pin {port row_index} {
    set dbu   [[block] getDbUnitsPerMicron]
    set bterm [[block] findBTerm $port]
    set pin_x [lindex [center_of_bterm $bterm] 0]
    set core  [[block] getCoreArea]
    set row   [[lindex [[block] getRows] 0] getSite]
    set net   [$bterm getNet]
    set chain {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "place: no driver of $port"
        }
        set inst [$driver getInst]
        lappend chain $inst
        if {[$inst findITerm CLK] ne "NULL"} {
            break
        }
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} {
            error "place: [$inst getName] between $port and its register is not a buffer or inverter"
        }
        set net [[lindex $inputs 0] getNet]
    }
    if {[[lindex $chain end] findITerm CLK] eq "NULL"} {
        error "place: no register within 8 cells of $port"
    }
    set ::beside_pins [concat $::beside_pins $chain]
    # From the pin inward: inverter, then register, in one of the rows
    # along the core's south edge, ending at the pin
    set x [expr {$pin_x * $dbu}]
    set y [expr {[$core yMin] + $row_index * [$row getHeight]}]
    foreach inst $chain {
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus FIRM
        puts [format "place: %-40s beside %s at (%.2f, %.2f) um" [$inst getName] $port \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

proc center_of_bterm {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [[block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set beside_pins {}
place_beside_pin merge_announce 0
place_beside_pin merge_credit 1

# ---------------------------------------------------------------------
# Scan chains by location
# ---------------------------------------------------------------------

set scan_band 2.16
stitch_scan_chains [bus_ports scan_in] [bus_ports scan_out] {core_clk} $scan_band

# ---------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------

buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_held_inputs {core_clk}

global_placement -timing_driven -density $density
foreach inst $beside_pins {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design -case_ports

# ---------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------

# Four clusters in the west band, three under the macros, one in each
# channel between macro columns for the collar registers at their north
# ends, and four in the east band. Each holds every kind, so that a fix
# maps onto its own kind of logic within 30 um of any flop.
set spare_recipe {
    {flop   SDFHx1_ASAP7_75t_R  1}
    {inv    INVx2_ASAP7_75t_R   3}
    {buf    BUFx2_ASAP7_75t_R   2}
    {nand2  NAND2x1_ASAP7_75t_R 2}
    {nor2   NOR2x1_ASAP7_75t_R  2}
    {aoi21  AOI21x1_ASAP7_75t_R 2}
    {oai21  OAI21x1_ASAP7_75t_R 2}
    {xor2   XOR2x2_ASAP7_75t_R  1}
    {xnor2  XNOR2x2_ASAP7_75t_R 1}
    {select AO221x1_ASAP7_75t_R 2}
}
set spare_places [outline_value slice_spares]
set spare_clusters {}
foreach {cluster x y} $spare_places {
    lappend spare_clusters [list $cluster $x $y $spare_recipe 2]
}
place_spares $spare_clusters "" [dict create flop [port_net core_clk]]

# The collar regions have done their work once the collars are placed.
# The legalizer treats every region as a fence and would push out the
# tie cells and buffers beside the macro pins, and later the macro
# inputs' hold buffers, so the regions go before legalization.
foreach group [[block] getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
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
