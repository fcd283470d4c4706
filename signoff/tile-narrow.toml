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
    ["M9", 22.864, 15.000], ["M9", 22.864, 17.000], ["M9", 22.864, 19.000], ["M9", 22.864, 21.000], ["M9", 22.864, 23.000], ["M9", 22.864, 25.000], ["M9", 16.864, 15.000], ["M9", 16.864, 17.000], ["M9", 16.864, 19.000], ["M9", 16.864, 21.000], ["M9", 16.864, 23.000], ["M9", 16.864, 25.000],
    ["M9", 100.864, 15.000], ["M9", 100.864, 17.000], ["M9", 100.864, 19.000], ["M9", 100.864, 21.000], ["M9", 100.864, 23.000], ["M9", 100.864, 25.000],
    ["M9", 64.864, 55.000], ["M9", 64.864, 57.000], ["M9", 64.864, 59.000], ["M9", 64.864, 61.000], ["M9", 64.864, 63.000], ["M9", 64.864, 65.000], ["M9", 58.864, 55.000], ["M9", 58.864, 57.000], ["M9", 58.864, 59.000], ["M9", 58.864, 61.000], ["M9", 58.864, 63.000], ["M9", 58.864, 65.000],
    ["M9", 142.864, 55.000], ["M9", 142.864, 57.000], ["M9", 142.864, 59.000], ["M9", 142.864, 61.000], ["M9", 142.864, 63.000], ["M9", 142.864, 65.000], ["M9", 136.864, 55.000], ["M9", 136.864, 57.000], ["M9", 136.864, 59.000], ["M9", 136.864, 61.000], ["M9", 136.864, 63.000], ["M9", 136.864, 65.000],
    ["M9", 22.864, 95.000], ["M9", 22.864, 97.000], ["M9", 22.864, 99.000], ["M9", 22.864, 101.000], ["M9", 22.864, 103.000], ["M9", 22.864, 105.000], ["M9", 16.864, 95.000], ["M9", 16.864, 97.000], ["M9", 16.864, 99.000], ["M9", 16.864, 101.000], ["M9", 16.864, 103.000], ["M9", 16.864, 105.000],
    ["M9", 100.864, 95.000], ["M9", 100.864, 97.000], ["M9", 100.864, 99.000], ["M9", 100.864, 101.000], ["M9", 100.864, 103.000], ["M9", 100.864, 105.000],
    ["M9", 64.864, 135.000], ["M9", 64.864, 137.000], ["M9", 64.864, 139.000], ["M9", 64.864, 141.000], ["M9", 64.864, 143.000], ["M9", 64.864, 145.000], ["M9", 58.864, 135.000], ["M9", 58.864, 137.000], ["M9", 58.864, 139.000], ["M9", 58.864, 141.000], ["M9", 58.864, 143.000], ["M9", 58.864, 145.000],
    ["M9", 142.864, 135.000], ["M9", 142.864, 137.000], ["M9", 142.864, 139.000], ["M9", 142.864, 141.000], ["M9", 142.864, 143.000], ["M9", 142.864, 145.000], ["M9", 136.864, 135.000], ["M9", 136.864, 137.000], ["M9", 136.864, 139.000], ["M9", 136.864, 141.000], ["M9", 136.864, 143.000], ["M9", 136.864, 145.000],
    ["M9", 22.864, 175.000], ["M9", 22.864, 177.000], ["M9", 22.864, 179.000], ["M9", 22.864, 181.000], ["M9", 22.864, 183.000], ["M9", 22.864, 185.000], ["M9", 16.864, 175.000], ["M9", 16.864, 177.000], ["M9", 16.864, 179.000], ["M9", 16.864, 181.000], ["M9", 16.864, 183.000], ["M9", 16.864, 185.000],
    ["M9", 100.864, 175.000], ["M9", 100.864, 177.000], ["M9", 100.864, 179.000], ["M9", 100.864, 181.000], ["M9", 100.864, 183.000], ["M9", 100.864, 185.000],
    ["M9", 64.864, 215.000], ["M9", 64.864, 217.000], ["M9", 64.864, 219.000], ["M9", 64.864, 221.000], ["M9", 64.864, 223.000], ["M9", 64.864, 225.000], ["M9", 58.864, 215.000], ["M9", 58.864, 217.000], ["M9", 58.864, 219.000], ["M9", 58.864, 221.000], ["M9", 58.864, 223.000], ["M9", 58.864, 225.000],
    ["M9", 142.864, 215.000], ["M9", 142.864, 217.000], ["M9", 142.864, 219.000], ["M9", 142.864, 221.000], ["M9", 142.864, 223.000], ["M9", 142.864, 225.000], ["M9", 136.864, 215.000], ["M9", 136.864, 217.000], ["M9", 136.864, 219.000], ["M9", 136.864, 221.000], ["M9", 136.864, 223.000], ["M9", 136.864, 225.000],
    ["M9", 22.864, 255.000], ["M9", 22.864, 257.000], ["M9", 22.864, 259.000], ["M9", 22.864, 261.000], ["M9", 22.864, 263.000], ["M9", 22.864, 265.000], ["M9", 16.864, 255.000], ["M9", 16.864, 257.000], ["M9", 16.864, 259.000], ["M9", 16.864, 261.000], ["M9", 16.864, 263.000], ["M9", 16.864, 265.000],
    ["M9", 100.864, 255.000], ["M9", 100.864, 257.000], ["M9", 100.864, 259.000], ["M9", 100.864, 261.000], ["M9", 100.864, 263.000], ["M9", 100.864, 265.000],
    ["M9", 64.864, 295.000], ["M9", 64.864, 297.000], ["M9", 64.864, 299.000], ["M9", 64.864, 301.000], ["M9", 64.864, 303.000], ["M9", 64.864, 305.000], ["M9", 58.864, 295.000], ["M9", 58.864, 297.000], ["M9", 58.864, 299.000], ["M9", 58.864, 301.000], ["M9", 58.864, 303.000], ["M9", 58.864, 305.000],
    ["M9", 142.864, 295.000], ["M9", 142.864, 297.000], ["M9", 142.864, 299.000], ["M9", 142.864, 301.000], ["M9", 142.864, 303.000], ["M9", 142.864, 305.000], ["M9", 136.864, 295.000], ["M9", 136.864, 297.000], ["M9", 136.864, 299.000], ["M9", 136.864, 301.000], ["M9", 136.864, 303.000], ["M9", 136.864, 305.000],
    ["M9", 22.864, 335.000], ["M9", 22.864, 337.000], ["M9", 22.864, 339.000], ["M9", 22.864, 341.000], ["M9", 22.864, 343.000], ["M9", 22.864, 345.000], ["M9", 16.864, 335.000], ["M9", 16.864, 337.000], ["M9", 16.864, 339.000], ["M9", 16.864, 341.000], ["M9", 16.864, 343.000], ["M9", 16.864, 345.000],
    ["M9", 100.864, 335.000], ["M9", 100.864, 337.000], ["M9", 100.864, 339.000], ["M9", 100.864, 341.000], ["M9", 100.864, 343.000], ["M9", 100.864, 345.000],
    ["M9", 64.864, 375.000], ["M9", 64.864, 377.000], ["M9", 64.864, 379.000], ["M9", 64.864, 381.000], ["M9", 64.864, 383.000], ["M9", 64.864, 385.000], ["M9", 58.864, 375.000], ["M9", 58.864, 377.000], ["M9", 58.864, 379.000], ["M9", 58.864, 381.000], ["M9", 58.864, 383.000], ["M9", 58.864, 385.000],
    ["M9", 142.864, 375.000], ["M9", 142.864, 377.000], ["M9", 142.864, 379.000], ["M9", 142.864, 381.000], ["M9", 142.864, 383.000], ["M9", 142.864, 385.000], ["M9", 136.864, 375.000], ["M9", 136.864, 377.000], ["M9", 136.864, 379.000], ["M9", 136.864, 381.000], ["M9", 136.864, 383.000], ["M9", 136.864, 385.000],
    ["M9", 22.864, 415.000], ["M9", 22.864, 417.000], ["M9", 22.864, 419.000], ["M9", 22.864, 421.000], ["M9", 22.864, 423.000], ["M9", 22.864, 425.000], ["M9", 16.864, 415.000], ["M9", 16.864, 417.000], ["M9", 16.864, 419.000], ["M9", 16.864, 421.000], ["M9", 16.864, 423.000], ["M9", 16.864, 425.000],
    ["M9", 100.864, 415.000], ["M9", 100.864, 417.000], ["M9", 100.864, 419.000], ["M9", 100.864, 421.000], ["M9", 100.864, 423.000], ["M9", 100.864, 425.000],
    ["M9", 64.864, 455.000], ["M9", 64.864, 457.000], ["M9", 64.864, 459.000], ["M9", 64.864, 461.000], ["M9", 64.864, 463.000], ["M9", 64.864, 465.000], ["M9", 58.864, 455.000], ["M9", 58.864, 457.000], ["M9", 58.864, 459.000], ["M9", 58.864, 461.000], ["M9", 58.864, 463.000], ["M9", 58.864, 465.000],
    ["M9", 142.864, 455.000], ["M9", 142.864, 457.000], ["M9", 142.864, 459.000], ["M9", 142.864, 461.000], ["M9", 142.864, 463.000], ["M9", 142.864, 465.000], ["M9", 136.864, 455.000], ["M9", 136.864, 457.000], ["M9", 136.864, 459.000], ["M9", 136.864, 461.000], ["M9", 136.864, 463.000], ["M9", 136.864, 465.000],
]
sources.VSS = [
    ["M9", 61.864, 15.000], ["M9", 61.864, 17.000], ["M9", 61.864, 19.000], ["M9", 61.864, 21.000], ["M9", 61.864, 23.000], ["M9", 61.864, 25.000], ["M9", 55.864, 15.000], ["M9", 55.864, 17.000], ["M9", 55.864, 19.000], ["M9", 55.864, 21.000], ["M9", 55.864, 23.000], ["M9", 55.864, 25.000],
    ["M9", 139.864, 15.000], ["M9", 139.864, 17.000], ["M9", 139.864, 19.000], ["M9", 139.864, 21.000], ["M9", 139.864, 23.000], ["M9", 139.864, 25.000],
    ["M9", 19.864, 55.000], ["M9", 19.864, 57.000], ["M9", 19.864, 59.000], ["M9", 19.864, 61.000], ["M9", 19.864, 63.000], ["M9", 19.864, 65.000],
    ["M9", 103.864, 55.000], ["M9", 103.864, 57.000], ["M9", 103.864, 59.000], ["M9", 103.864, 61.000], ["M9", 103.864, 63.000], ["M9", 103.864, 65.000], ["M9", 97.864, 55.000], ["M9", 97.864, 57.000], ["M9", 97.864, 59.000], ["M9", 97.864, 61.000], ["M9", 97.864, 63.000], ["M9", 97.864, 65.000],
    ["M9", 61.864, 95.000], ["M9", 61.864, 97.000], ["M9", 61.864, 99.000], ["M9", 61.864, 101.000], ["M9", 61.864, 103.000], ["M9", 61.864, 105.000], ["M9", 55.864, 95.000], ["M9", 55.864, 97.000], ["M9", 55.864, 99.000], ["M9", 55.864, 101.000], ["M9", 55.864, 103.000], ["M9", 55.864, 105.000],
    ["M9", 139.864, 95.000], ["M9", 139.864, 97.000], ["M9", 139.864, 99.000], ["M9", 139.864, 101.000], ["M9", 139.864, 103.000], ["M9", 139.864, 105.000],
    ["M9", 19.864, 135.000], ["M9", 19.864, 137.000], ["M9", 19.864, 139.000], ["M9", 19.864, 141.000], ["M9", 19.864, 143.000], ["M9", 19.864, 145.000],
    ["M9", 103.864, 135.000], ["M9", 103.864, 137.000], ["M9", 103.864, 139.000], ["M9", 103.864, 141.000], ["M9", 103.864, 143.000], ["M9", 103.864, 145.000], ["M9", 97.864, 135.000], ["M9", 97.864, 137.000], ["M9", 97.864, 139.000], ["M9", 97.864, 141.000], ["M9", 97.864, 143.000], ["M9", 97.864, 145.000],
    ["M9", 61.864, 175.000], ["M9", 61.864, 177.000], ["M9", 61.864, 179.000], ["M9", 61.864, 181.000], ["M9", 61.864, 183.000], ["M9", 61.864, 185.000], ["M9", 55.864, 175.000], ["M9", 55.864, 177.000], ["M9", 55.864, 179.000], ["M9", 55.864, 181.000], ["M9", 55.864, 183.000], ["M9", 55.864, 185.000],
    ["M9", 139.864, 175.000], ["M9", 139.864, 177.000], ["M9", 139.864, 179.000], ["M9", 139.864, 181.000], ["M9", 139.864, 183.000], ["M9", 139.864, 185.000],
    ["M9", 19.864, 215.000], ["M9", 19.864, 217.000], ["M9", 19.864, 219.000], ["M9", 19.864, 221.000], ["M9", 19.864, 223.000], ["M9", 19.864, 225.000],
    ["M9", 103.864, 215.000], ["M9", 103.864, 217.000], ["M9", 103.864, 219.000], ["M9", 103.864, 221.000], ["M9", 103.864, 223.000], ["M9", 103.864, 225.000], ["M9", 97.864, 215.000], ["M9", 97.864, 217.000], ["M9", 97.864, 219.000], ["M9", 97.864, 221.000], ["M9", 97.864, 223.000], ["M9", 97.864, 225.000],
    ["M9", 61.864, 255.000], ["M9", 61.864, 257.000], ["M9", 61.864, 259.000], ["M9", 61.864, 261.000], ["M9", 61.864, 263.000], ["M9", 61.864, 265.000], ["M9", 55.864, 255.000], ["M9", 55.864, 257.000], ["M9", 55.864, 259.000], ["M9", 55.864, 261.000], ["M9", 55.864, 263.000], ["M9", 55.864, 265.000],
    ["M9", 139.864, 255.000], ["M9", 139.864, 257.000], ["M9", 139.864, 259.000], ["M9", 139.864, 261.000], ["M9", 139.864, 263.000], ["M9", 139.864, 265.000],
    ["M9", 19.864, 295.000], ["M9", 19.864, 297.000], ["M9", 19.864, 299.000], ["M9", 19.864, 301.000], ["M9", 19.864, 303.000], ["M9", 19.864, 305.000],
    ["M9", 103.864, 295.000], ["M9", 103.864, 297.000], ["M9", 103.864, 299.000], ["M9", 103.864, 301.000], ["M9", 103.864, 303.000], ["M9", 103.864, 305.000], ["M9", 97.864, 295.000], ["M9", 97.864, 297.000], ["M9", 97.864, 299.000], ["M9", 97.864, 301.000], ["M9", 97.864, 303.000], ["M9", 97.864, 305.000],
    ["M9", 61.864, 335.000], ["M9", 61.864, 337.000], ["M9", 61.864, 339.000], ["M9", 61.864, 341.000], ["M9", 61.864, 343.000], ["M9", 61.864, 345.000], ["M9", 55.864, 335.000], ["M9", 55.864, 337.000], ["M9", 55.864, 339.000], ["M9", 55.864, 341.000], ["M9", 55.864, 343.000], ["M9", 55.864, 345.000],
    ["M9", 139.864, 335.000], ["M9", 139.864, 337.000], ["M9", 139.864, 339.000], ["M9", 139.864, 341.000], ["M9", 139.864, 343.000], ["M9", 139.864, 345.000],
    ["M9", 19.864, 375.000], ["M9", 19.864, 377.000], ["M9", 19.864, 379.000], ["M9", 19.864, 381.000], ["M9", 19.864, 383.000], ["M9", 19.864, 385.000],
    ["M9", 103.864, 375.000], ["M9", 103.864, 377.000], ["M9", 103.864, 379.000], ["M9", 103.864, 381.000], ["M9", 103.864, 383.000], ["M9", 103.864, 385.000], ["M9", 97.864, 375.000], ["M9", 97.864, 377.000], ["M9", 97.864, 379.000], ["M9", 97.864, 381.000], ["M9", 97.864, 383.000], ["M9", 97.864, 385.000],
    ["M9", 61.864, 415.000], ["M9", 61.864, 417.000], ["M9", 61.864, 419.000], ["M9", 61.864, 421.000], ["M9", 61.864, 423.000], ["M9", 61.864, 425.000], ["M9", 55.864, 415.000], ["M9", 55.864, 417.000], ["M9", 55.864, 419.000], ["M9", 55.864, 421.000], ["M9", 55.864, 423.000], ["M9", 55.864, 425.000],
    ["M9", 139.864, 415.000], ["M9", 139.864, 417.000], ["M9", 139.864, 419.000], ["M9", 139.864, 421.000], ["M9", 139.864, 423.000], ["M9", 139.864, 425.000],
    ["M9", 19.864, 455.000], ["M9", 19.864, 457.000], ["M9", 19.864, 459.000], ["M9", 19.864, 461.000], ["M9", 19.864, 463.000], ["M9", 19.864, 465.000],
    ["M9", 103.864, 455.000], ["M9", 103.864, 457.000], ["M9", 103.864, 459.000], ["M9", 103.864, 461.000], ["M9", 103.864, 463.000], ["M9", 103.864, 465.000], ["M9", 97.864, 455.000], ["M9", 97.864, 457.000], ["M9", 97.864, 459.000], ["M9", 97.864, 461.000], ["M9", 97.864, 463.000], ["M9", 97.864, 465.000],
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
