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

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable \
    -balance_levels

# ---------------------------------------------------------------------
# Macro leaves
# ---------------------------------------------------------------------

# The port budgets now follow the mean register arrival
set ::clock_tree_built 1
read_mode_constraints func

attach_macro_clocks $macro_clock_pins BUFx16f_ASAP7_75t_R SS
estimate_parasitics -placement
report_corner_timing tree

# ---------------------------------------------------------------------
# Scan chains by leaf buffer
# ---------------------------------------------------------------------

# A hop between two leaf buffers loses the skew and the derate of the
# clock paths that its flops do not share, and at FF most such hops
# missed the hold margin. The chains are ordered again now that the
# leaves are known, and the hops are reported before any repair.
set hold_margin 15
report_scan_hops FF $hold_margin
order_scan_chains_by_leaf
estimate_parasitics -placement
report_scan_hops FF $hold_margin $build/reports/scan_hops.csv

# ---------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------

# Every macro input needs about five buffers against the macro's 50 ps
# of hold, which is more than the repair's default share of buffers
# allows.
set buffer_percent 50

# Each mode brings paths of its own, such as the collar test paths in
# mbist. The SI pins are timed in every mode, since the flop's hold check
# there does not depend on the scan enable. The functional mode goes
# last, so that it keeps the final word on the paths that all modes
# share.
foreach mode {shift mbist func} {
    read_mode_constraints $mode
    estimate_parasitics -placement
    repair_timing -setup -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent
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
