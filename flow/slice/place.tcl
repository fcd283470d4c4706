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
