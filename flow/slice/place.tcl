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
# Scan chains by location
# ---------------------------------------------------------------------

set density 0.65
global_placement -density $density

set scan_band 2.16
stitch_scan_chains [bus_ports scan_in] [bus_ports scan_out] {core_clk} $scan_band

# ---------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------

buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_held_inputs {core_clk}

global_placement -timing_driven -density $density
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
set spare_places {
    c00   9.0 12.7    c01   9.0 38.1    c02  27.0 12.7    c03  27.0 38.1
    c04  44.0  8.0    c05  70.0  8.0    c06  96.0  8.0
    c07  48.1 36.0    c08  62.4 36.0    c09  76.6 36.0    c10  91.1 36.0
    c11 114.0 12.7    c12 114.0 38.1    c13 138.0 12.7    c14 138.0 38.1
}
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
