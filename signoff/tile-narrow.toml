# =====================================================================
# tile-narrow.toml    Sign-off configuration of the narrow tile
# =====================================================================

include = "signoff/tile-narrow.limits.toml"
design  = "$design_file"

# The speed grade: core_clk's period in ps for the constraints, and the
# design file that states it. The 1.0 GHz parts are timed with
# -D core_period_ps=1000 and the design file that make timing-1ghz writes.
[vars]
design_file    = "design.json"
core_period_ps = "909"

[files]
synth = "build/narrow/tile/1_synth.v"
def   = "build/narrow/tile/6_final.def"
gds   = "build/narrow/tile/6_final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wsi_tile.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/wsi_tile.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "mbist"
sdc  = ["constraints/wsi_tile.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

# ---------------------------------------------------------------------
# Hardened slice and staging macro
# ---------------------------------------------------------------------

[[macro]]
name = "wsi_slice"
lef  = "build/narrow/slice/abstract/wsi_slice.lef"
gds  = "build/narrow/slice/6_final.gds"
lib  = { slow = "build/narrow/slice/abstract/wsi_slice_SS.lib", typical = "build/narrow/slice/abstract/wsi_slice_TT.lib", fast = "build/narrow/slice/abstract/wsi_slice_FF.lib" }
report = "build/narrow/slice/signoff/report.json"

# A copy of the kit's view without power groups, written by make, so
# that each macro counts at the specified power alone
[[macro]]
name = "fakeregfile_128x64"
lef  = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib  = { typical = "build/narrow/slice/macros/fakeregfile_128x64_typical.lib" }
model = ["model/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------

# The supply is the planned pad model, not the whole top grid
[power]
# written by scripts/pad_sources.py from build/narrow/tile/6_final.def:
# 4 x 12 pads of 10 um on a 40 um grid, 24 VDD and 24 VSS, each fed along its net's M9 straps
sources.VDD = [
    ["M9", 23.064, 15.000], ["M9", 23.064, 17.000], ["M9", 23.064, 19.000], ["M9", 23.064, 21.000], ["M9", 23.064, 23.000], ["M9", 23.064, 25.000], ["M9", 17.064, 15.000], ["M9", 17.064, 17.000], ["M9", 17.064, 19.000], ["M9", 17.064, 21.000], ["M9", 17.064, 23.000], ["M9", 17.064, 25.000],
    ["M9", 101.064, 15.000], ["M9", 101.064, 17.000], ["M9", 101.064, 19.000], ["M9", 101.064, 21.000], ["M9", 101.064, 23.000], ["M9", 101.064, 25.000], ["M9", 95.064, 15.000], ["M9", 95.064, 17.000], ["M9", 95.064, 19.000], ["M9", 95.064, 21.000], ["M9", 95.064, 23.000], ["M9", 95.064, 25.000],
    ["M9", 59.064, 55.000], ["M9", 59.064, 57.000], ["M9", 59.064, 59.000], ["M9", 59.064, 61.000], ["M9", 59.064, 63.000], ["M9", 59.064, 65.000],
    ["M9", 143.064, 55.000], ["M9", 143.064, 57.000], ["M9", 143.064, 59.000], ["M9", 143.064, 61.000], ["M9", 143.064, 63.000], ["M9", 143.064, 65.000], ["M9", 137.064, 55.000], ["M9", 137.064, 57.000], ["M9", 137.064, 59.000], ["M9", 137.064, 61.000], ["M9", 137.064, 63.000], ["M9", 137.064, 65.000],
    ["M9", 23.064, 95.000], ["M9", 23.064, 97.000], ["M9", 23.064, 99.000], ["M9", 23.064, 101.000], ["M9", 23.064, 103.000], ["M9", 23.064, 105.000], ["M9", 17.064, 95.000], ["M9", 17.064, 97.000], ["M9", 17.064, 99.000], ["M9", 17.064, 101.000], ["M9", 17.064, 103.000], ["M9", 17.064, 105.000],
    ["M9", 101.064, 95.000], ["M9", 101.064, 97.000], ["M9", 101.064, 99.000], ["M9", 101.064, 101.000], ["M9", 101.064, 103.000], ["M9", 101.064, 105.000], ["M9", 95.064, 95.000], ["M9", 95.064, 97.000], ["M9", 95.064, 99.000], ["M9", 95.064, 101.000], ["M9", 95.064, 103.000], ["M9", 95.064, 105.000],
    ["M9", 59.064, 135.000], ["M9", 59.064, 137.000], ["M9", 59.064, 139.000], ["M9", 59.064, 141.000], ["M9", 59.064, 143.000], ["M9", 59.064, 145.000],
    ["M9", 143.064, 135.000], ["M9", 143.064, 137.000], ["M9", 143.064, 139.000], ["M9", 143.064, 141.000], ["M9", 143.064, 143.000], ["M9", 143.064, 145.000], ["M9", 137.064, 135.000], ["M9", 137.064, 137.000], ["M9", 137.064, 139.000], ["M9", 137.064, 141.000], ["M9", 137.064, 143.000], ["M9", 137.064, 145.000],
    ["M9", 23.064, 175.000], ["M9", 23.064, 177.000], ["M9", 23.064, 179.000], ["M9", 23.064, 181.000], ["M9", 23.064, 183.000], ["M9", 23.064, 185.000], ["M9", 17.064, 175.000], ["M9", 17.064, 177.000], ["M9", 17.064, 179.000], ["M9", 17.064, 181.000], ["M9", 17.064, 183.000], ["M9", 17.064, 185.000],
    ["M9", 101.064, 175.000], ["M9", 101.064, 177.000], ["M9", 101.064, 179.000], ["M9", 101.064, 181.000], ["M9", 101.064, 183.000], ["M9", 101.064, 185.000], ["M9", 95.064, 175.000], ["M9", 95.064, 177.000], ["M9", 95.064, 179.000], ["M9", 95.064, 181.000], ["M9", 95.064, 183.000], ["M9", 95.064, 185.000],
    ["M9", 59.064, 215.000], ["M9", 59.064, 217.000], ["M9", 59.064, 219.000], ["M9", 59.064, 221.000], ["M9", 59.064, 223.000], ["M9", 59.064, 225.000],
    ["M9", 143.064, 215.000], ["M9", 143.064, 217.000], ["M9", 143.064, 219.000], ["M9", 143.064, 221.000], ["M9", 143.064, 223.000], ["M9", 143.064, 225.000], ["M9", 137.064, 215.000], ["M9", 137.064, 217.000], ["M9", 137.064, 219.000], ["M9", 137.064, 221.000], ["M9", 137.064, 223.000], ["M9", 137.064, 225.000],
    ["M9", 23.064, 255.000], ["M9", 23.064, 257.000], ["M9", 23.064, 259.000], ["M9", 23.064, 261.000], ["M9", 23.064, 263.000], ["M9", 23.064, 265.000], ["M9", 17.064, 255.000], ["M9", 17.064, 257.000], ["M9", 17.064, 259.000], ["M9", 17.064, 261.000], ["M9", 17.064, 263.000], ["M9", 17.064, 265.000],
    ["M9", 101.064, 255.000], ["M9", 101.064, 257.000], ["M9", 101.064, 259.000], ["M9", 101.064, 261.000], ["M9", 101.064, 263.000], ["M9", 101.064, 265.000], ["M9", 95.064, 255.000], ["M9", 95.064, 257.000], ["M9", 95.064, 259.000], ["M9", 95.064, 261.000], ["M9", 95.064, 263.000], ["M9", 95.064, 265.000],
    ["M9", 59.064, 295.000], ["M9", 59.064, 297.000], ["M9", 59.064, 299.000], ["M9", 59.064, 301.000], ["M9", 59.064, 303.000], ["M9", 59.064, 305.000],
    ["M9", 143.064, 295.000], ["M9", 143.064, 297.000], ["M9", 143.064, 299.000], ["M9", 143.064, 301.000], ["M9", 143.064, 303.000], ["M9", 143.064, 305.000], ["M9", 137.064, 295.000], ["M9", 137.064, 297.000], ["M9", 137.064, 299.000], ["M9", 137.064, 301.000], ["M9", 137.064, 303.000], ["M9", 137.064, 305.000],
    ["M9", 23.064, 335.000], ["M9", 23.064, 337.000], ["M9", 23.064, 339.000], ["M9", 23.064, 341.000], ["M9", 23.064, 343.000], ["M9", 23.064, 345.000], ["M9", 17.064, 335.000], ["M9", 17.064, 337.000], ["M9", 17.064, 339.000], ["M9", 17.064, 341.000], ["M9", 17.064, 343.000], ["M9", 17.064, 345.000],
    ["M9", 101.064, 335.000], ["M9", 101.064, 337.000], ["M9", 101.064, 339.000], ["M9", 101.064, 341.000], ["M9", 101.064, 343.000], ["M9", 101.064, 345.000], ["M9", 95.064, 335.000], ["M9", 95.064, 337.000], ["M9", 95.064, 339.000], ["M9", 95.064, 341.000], ["M9", 95.064, 343.000], ["M9", 95.064, 345.000],
    ["M9", 59.064, 375.000], ["M9", 59.064, 377.000], ["M9", 59.064, 379.000], ["M9", 59.064, 381.000], ["M9", 59.064, 383.000], ["M9", 59.064, 385.000],
    ["M9", 143.064, 375.000], ["M9", 143.064, 377.000], ["M9", 143.064, 379.000], ["M9", 143.064, 381.000], ["M9", 143.064, 383.000], ["M9", 143.064, 385.000], ["M9", 137.064, 375.000], ["M9", 137.064, 377.000], ["M9", 137.064, 379.000], ["M9", 137.064, 381.000], ["M9", 137.064, 383.000], ["M9", 137.064, 385.000],
    ["M9", 23.064, 415.000], ["M9", 23.064, 417.000], ["M9", 23.064, 419.000], ["M9", 23.064, 421.000], ["M9", 23.064, 423.000], ["M9", 23.064, 425.000], ["M9", 17.064, 415.000], ["M9", 17.064, 417.000], ["M9", 17.064, 419.000], ["M9", 17.064, 421.000], ["M9", 17.064, 423.000], ["M9", 17.064, 425.000],
    ["M9", 101.064, 415.000], ["M9", 101.064, 417.000], ["M9", 101.064, 419.000], ["M9", 101.064, 421.000], ["M9", 101.064, 423.000], ["M9", 101.064, 425.000], ["M9", 95.064, 415.000], ["M9", 95.064, 417.000], ["M9", 95.064, 419.000], ["M9", 95.064, 421.000], ["M9", 95.064, 423.000], ["M9", 95.064, 425.000],
    ["M9", 59.064, 455.000], ["M9", 59.064, 457.000], ["M9", 59.064, 459.000], ["M9", 59.064, 461.000], ["M9", 59.064, 463.000], ["M9", 59.064, 465.000],
    ["M9", 143.064, 455.000], ["M9", 143.064, 457.000], ["M9", 143.064, 459.000], ["M9", 143.064, 461.000], ["M9", 143.064, 463.000], ["M9", 143.064, 465.000], ["M9", 137.064, 455.000], ["M9", 137.064, 457.000], ["M9", 137.064, 459.000], ["M9", 137.064, 461.000], ["M9", 137.064, 463.000], ["M9", 137.064, 465.000],
]
sources.VSS = [
    ["M9", 62.064, 15.000], ["M9", 62.064, 17.000], ["M9", 62.064, 19.000], ["M9", 62.064, 21.000], ["M9", 62.064, 23.000], ["M9", 62.064, 25.000], ["M9", 56.064, 15.000], ["M9", 56.064, 17.000], ["M9", 56.064, 19.000], ["M9", 56.064, 21.000], ["M9", 56.064, 23.000], ["M9", 56.064, 25.000],
    ["M9", 140.064, 15.000], ["M9", 140.064, 17.000], ["M9", 140.064, 19.000], ["M9", 140.064, 21.000], ["M9", 140.064, 23.000], ["M9", 140.064, 25.000],
    ["M9", 20.064, 55.000], ["M9", 20.064, 57.000], ["M9", 20.064, 59.000], ["M9", 20.064, 61.000], ["M9", 20.064, 63.000], ["M9", 20.064, 65.000],
    ["M9", 104.064, 55.000], ["M9", 104.064, 57.000], ["M9", 104.064, 59.000], ["M9", 104.064, 61.000], ["M9", 104.064, 63.000], ["M9", 104.064, 65.000], ["M9", 98.064, 55.000], ["M9", 98.064, 57.000], ["M9", 98.064, 59.000], ["M9", 98.064, 61.000], ["M9", 98.064, 63.000], ["M9", 98.064, 65.000],
    ["M9", 62.064, 95.000], ["M9", 62.064, 97.000], ["M9", 62.064, 99.000], ["M9", 62.064, 101.000], ["M9", 62.064, 103.000], ["M9", 62.064, 105.000], ["M9", 56.064, 95.000], ["M9", 56.064, 97.000], ["M9", 56.064, 99.000], ["M9", 56.064, 101.000], ["M9", 56.064, 103.000], ["M9", 56.064, 105.000],
    ["M9", 140.064, 95.000], ["M9", 140.064, 97.000], ["M9", 140.064, 99.000], ["M9", 140.064, 101.000], ["M9", 140.064, 103.000], ["M9", 140.064, 105.000],
    ["M9", 20.064, 135.000], ["M9", 20.064, 137.000], ["M9", 20.064, 139.000], ["M9", 20.064, 141.000], ["M9", 20.064, 143.000], ["M9", 20.064, 145.000],
    ["M9", 104.064, 135.000], ["M9", 104.064, 137.000], ["M9", 104.064, 139.000], ["M9", 104.064, 141.000], ["M9", 104.064, 143.000], ["M9", 104.064, 145.000], ["M9", 98.064, 135.000], ["M9", 98.064, 137.000], ["M9", 98.064, 139.000], ["M9", 98.064, 141.000], ["M9", 98.064, 143.000], ["M9", 98.064, 145.000],
    ["M9", 62.064, 175.000], ["M9", 62.064, 177.000], ["M9", 62.064, 179.000], ["M9", 62.064, 181.000], ["M9", 62.064, 183.000], ["M9", 62.064, 185.000], ["M9", 56.064, 175.000], ["M9", 56.064, 177.000], ["M9", 56.064, 179.000], ["M9", 56.064, 181.000], ["M9", 56.064, 183.000], ["M9", 56.064, 185.000],
    ["M9", 140.064, 175.000], ["M9", 140.064, 177.000], ["M9", 140.064, 179.000], ["M9", 140.064, 181.000], ["M9", 140.064, 183.000], ["M9", 140.064, 185.000],
    ["M9", 20.064, 215.000], ["M9", 20.064, 217.000], ["M9", 20.064, 219.000], ["M9", 20.064, 221.000], ["M9", 20.064, 223.000], ["M9", 20.064, 225.000],
    ["M9", 104.064, 215.000], ["M9", 104.064, 217.000], ["M9", 104.064, 219.000], ["M9", 104.064, 221.000], ["M9", 104.064, 223.000], ["M9", 104.064, 225.000], ["M9", 98.064, 215.000], ["M9", 98.064, 217.000], ["M9", 98.064, 219.000], ["M9", 98.064, 221.000], ["M9", 98.064, 223.000], ["M9", 98.064, 225.000],
    ["M9", 62.064, 255.000], ["M9", 62.064, 257.000], ["M9", 62.064, 259.000], ["M9", 62.064, 261.000], ["M9", 62.064, 263.000], ["M9", 62.064, 265.000], ["M9", 56.064, 255.000], ["M9", 56.064, 257.000], ["M9", 56.064, 259.000], ["M9", 56.064, 261.000], ["M9", 56.064, 263.000], ["M9", 56.064, 265.000],
    ["M9", 140.064, 255.000], ["M9", 140.064, 257.000], ["M9", 140.064, 259.000], ["M9", 140.064, 261.000], ["M9", 140.064, 263.000], ["M9", 140.064, 265.000],
    ["M9", 20.064, 295.000], ["M9", 20.064, 297.000], ["M9", 20.064, 299.000], ["M9", 20.064, 301.000], ["M9", 20.064, 303.000], ["M9", 20.064, 305.000],
    ["M9", 104.064, 295.000], ["M9", 104.064, 297.000], ["M9", 104.064, 299.000], ["M9", 104.064, 301.000], ["M9", 104.064, 303.000], ["M9", 104.064, 305.000], ["M9", 98.064, 295.000], ["M9", 98.064, 297.000], ["M9", 98.064, 299.000], ["M9", 98.064, 301.000], ["M9", 98.064, 303.000], ["M9", 98.064, 305.000],
    ["M9", 62.064, 335.000], ["M9", 62.064, 337.000], ["M9", 62.064, 339.000], ["M9", 62.064, 341.000], ["M9", 62.064, 343.000], ["M9", 62.064, 345.000], ["M9", 56.064, 335.000], ["M9", 56.064, 337.000], ["M9", 56.064, 339.000], ["M9", 56.064, 341.000], ["M9", 56.064, 343.000], ["M9", 56.064, 345.000],
    ["M9", 140.064, 335.000], ["M9", 140.064, 337.000], ["M9", 140.064, 339.000], ["M9", 140.064, 341.000], ["M9", 140.064, 343.000], ["M9", 140.064, 345.000],
    ["M9", 20.064, 375.000], ["M9", 20.064, 377.000], ["M9", 20.064, 379.000], ["M9", 20.064, 381.000], ["M9", 20.064, 383.000], ["M9", 20.064, 385.000],
    ["M9", 104.064, 375.000], ["M9", 104.064, 377.000], ["M9", 104.064, 379.000], ["M9", 104.064, 381.000], ["M9", 104.064, 383.000], ["M9", 104.064, 385.000], ["M9", 98.064, 375.000], ["M9", 98.064, 377.000], ["M9", 98.064, 379.000], ["M9", 98.064, 381.000], ["M9", 98.064, 383.000], ["M9", 98.064, 385.000],
    ["M9", 62.064, 415.000], ["M9", 62.064, 417.000], ["M9", 62.064, 419.000], ["M9", 62.064, 421.000], ["M9", 62.064, 423.000], ["M9", 62.064, 425.000], ["M9", 56.064, 415.000], ["M9", 56.064, 417.000], ["M9", 56.064, 419.000], ["M9", 56.064, 421.000], ["M9", 56.064, 423.000], ["M9", 56.064, 425.000],
    ["M9", 140.064, 415.000], ["M9", 140.064, 417.000], ["M9", 140.064, 419.000], ["M9", 140.064, 421.000], ["M9", 140.064, 423.000], ["M9", 140.064, 425.000],
    ["M9", 20.064, 455.000], ["M9", 20.064, 457.000], ["M9", 20.064, 459.000], ["M9", 20.064, 461.000], ["M9", 20.064, 463.000], ["M9", 20.064, 465.000],
    ["M9", 104.064, 455.000], ["M9", 104.064, 457.000], ["M9", 104.064, 459.000], ["M9", 104.064, 461.000], ["M9", 104.064, 463.000], ["M9", 104.064, 465.000], ["M9", 98.064, 455.000], ["M9", 98.064, 457.000], ["M9", 98.064, 459.000], ["M9", 98.064, 461.000], ["M9", 98.064, 463.000], ["M9", 98.064, 465.000],
]

# ---------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
reason = "asynchronous start pin, two-flop synchronizer in the memory test controller"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "scan_mode connects both reset pins straight to the logic around their synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_register_port.request_q*", "u_spine.u_register_bridge.ack_q*"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_register_port.hold_write_q*", "u_spine.u_register_port.hold_addr_q*",
          "u_spine.u_register_port.hold_wdata_q*", "u_spine.u_register_bridge.read_data_q*"]
reason = "held request and read data, sampled only behind the synchronized level of the other side"

# ---------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from one clock to the next"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte select bits, which the word-wide register map ignores"

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low"

# ---------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------

[[fault]]
patch = "tests/cases/faults/macro_stuck_bit.patch"
fails = "bench"
