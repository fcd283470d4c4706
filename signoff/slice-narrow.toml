# =====================================================================
# slice-narrow.toml   Sign-off configuration of the narrow slice
# =====================================================================

include = "signoff/slice-narrow.limits.toml"
design  = "$design_file"

# The speed grade: core_clk's period in ps for the constraints, and the
# design file that states it. The 1.0 GHz parts are timed with
# -D core_period_ps=1000 and the design file that make timing-1ghz writes.
[vars]
design_file    = "designs/slice.json"
core_period_ps = "909"

[files]
synth = "build/narrow/slice/1_synth.v"
def   = "build/narrow/slice/6_final.def"
gds   = "build/narrow/slice/6_final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wsi_slice.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/wsi_slice.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "mbist"
sdc  = ["constraints/wsi_slice.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

# ---------------------------------------------------------------------
# Port budgets outside the slice
# ---------------------------------------------------------------------

# The least outside time of each port over both speed grades, which the
# constraints' budgets of each grade must reach: the 1.0 GHz set for the
# spine-facing ports, whose 1.1 GHz budgets are larger (design
# specification, Timing budgets)

[[timing.port]]
name     = ["link_flit*", "link_valid"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = ["link_credit", "link_ready"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["row_flit*", "row_valid", "row_ready"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.60]

[[timing.port]]
name     = ["row_credit"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.55]

[[timing.port]]
name     = ["merge_release"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.35]

[[timing.port]]
name      = ["merge_announce", "merge_credit"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.60]

[[timing.port]]
name      = ["csr_*", "bist_*", "core_rst"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name       = "*"
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0
input_pct  = [0, 40]
output_pct = [0, 40]

# ---------------------------------------------------------------------
# Staging macro
# ---------------------------------------------------------------------

# A copy of the kit's view without power groups, written by make, so
# that each macro counts at the specified power alone
[[macro]]
name = "fakeregfile_128x64"
lef  = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib  = { typical = "build/narrow/slice/macros/fakeregfile_128x64_typical.lib" }
model = ["model/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["link_flit[288]", "link_flit[289]", "link_flit[290]",
          "link_flit[291]", "link_flit[292]", "link_flit[293]",
          "link_flit[294]", "link_flit[295]", "link_flit[296]",
          "link_flit[297]", "link_flit[298]", "link_flit[299]",
          "link_flit[300]", "link_flit[301]", "link_flit[302]",
          "link_flit[303]"]
reason = "the slice replaces the sequence field, bits 303:288, with its own stamp"

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low"
