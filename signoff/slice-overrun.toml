# =====================================================================
# slice-overrun.toml  Sign-off of the slice credit overrun ECO
# =====================================================================

include = "signoff/slice.limits.toml"
design  = "designs/slice-overrun.json"

[files]
synth = "build/overrun/slice/1_synth.v"
def   = "build/overrun/slice/6_final.def"
gds   = "build/overrun/slice/6_final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wsi_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wsi_slice.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/wsi_slice.sdc"]

# ---------------------------------------------------------------------
# Port budgets outside the slice
# ---------------------------------------------------------------------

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
lib  = { typical = "build/slice/macros/fakeregfile_128x64_typical.lib" }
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

# ---------------------------------------------------------------------
# Released layout
# ---------------------------------------------------------------------

# The change adds one register and its gates to the released slice.
# The netlist, the logic and the clock tree therefore differ from the
# start and are not kept.
[frozen]
start  = "build/slice/6_final.def"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "the netlist and logic gain the OVERRUN register and 15 gates, and the clock tree gains that register as a sink on a leaf of the register block"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 16
