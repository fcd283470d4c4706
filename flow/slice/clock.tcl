# =====================================================================
# clock.tcl           Slice clock tree and timing repair
# =====================================================================

set corners {SS FF}
source flow/slice/setup.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl

load_stage 3_place
read_mode_constraints func
read_parasitics_model
set_routing_layers -signal M2-M6 -clock M4-M6

# M5 has 19 ohm/um against the 51 ohm/um that the platform assumes for
# clock wire, and the tree is routed there
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------

# The macros' clock pins join the register tree after it is built. The
# tree builder would otherwise give them a tree of their own, clocked
# well ahead of the write and read registers beside them.
set macro_clock_pins [detach_macro_clocks fakeregfile_128x64 {wclk rclk}]

# Strong cells keep the tree short, since its latency counts into the
# derate of every path that leaves the slice. Clusters of 30 sinks gave
# the lowest skew and latency of the sizes tried.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_R \
    -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_size 30 \
    -sink_clustering_enable \
    -balance_levels

# ---------------------------------------------------------------------
# Macro leaves
# ---------------------------------------------------------------------

# The port budgets now follow the mean register arrival
set ::clock_tree_built 1
read_mode_constraints func

# The macros are clocked about 30 ps ahead of the mean at FF, where hold
# binds. Each input needs 50 ps of hold, and its write register beside
# it then needs few buffers; the writes and ren_in keep over 150 ps of
# setup at SS, and the read into the read register gains the same time.
attach_macro_clocks $macro_clock_pins BUFx16f_ASAP7_75t_R FF -30.0
estimate_parasitics -placement
report_corner_timing tree

# ---------------------------------------------------------------------
# Scan chains by leaf buffer
# ---------------------------------------------------------------------

# A hop between two leaf buffers loses the skew and the derate of the
# clock paths that its flops do not share, and at FF most such hops
# missed the hold margin. The chains are ordered again now that the
# leaves are known, and the hops are reported before any repair.
#
# The hold margin covers the largest drop from the placement estimate to
# extraction at FF, which make hold-gap measures by class of endpoint.
# It was 8.8 ps at most, at the ports, but at the first flop of each
# chain, which the ECO stage repairs on the extracted layout.
set hold_margin 10
report_scan_hops FF $hold_margin
order_scan_chains_by_leaf
estimate_parasitics -placement
report_scan_hops FF $hold_margin $build/reports/scan_hops.csv

# ---------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------

# The repair may use more buffers than its default share, as the
# inputs from the link each need some
set buffer_percent 50

# Each mode brings paths of its own, such as the collar test paths in
# mbist. The SI pins are timed in every mode, since the flop's hold check
# there does not depend on the scan enable. The functional mode goes
# last, so that it keeps the final word on the paths that all modes
# share.
foreach mode {shift mbist func} {
    read_mode_constraints $mode
    estimate_parasitics -placement
    repair_timing -setup -max_buffer_percent $buffer_percent
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent {*}$::hold_repair_options
    set_dont_use $delay_cells
    report_corner_timing $mode
}

detailed_placement
check_placement

save_stage 4_cts

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------

estimate_parasitics -placement
report_placed
foreach mode {shift mbist func} {
    read_mode_constraints $mode
    report_corner_timing $mode
}
report_tree
report_macro_clocks fakeregfile_128x64 {wclk rclk}
report_hold_buffers
report_path_groups $path_groups
