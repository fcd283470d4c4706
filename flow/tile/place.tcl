# =====================================================================
# place.tcl           Tile placement, spine chain, port buffers
# =====================================================================

source flow/tile/setup.tcl
source flow/lib/report.tcl

load_stage 2_floorplan
read_mode_constraints func
read_parasitics_model
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx*}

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
