# =====================================================================
# tile.toml           Sign-off configuration of the tile
# =====================================================================

include = "signoff/tile.limits.toml"
design  = "design.json"

[files]
synth = "build/tile/1_synth.v"
def   = "build/tile/6_final.def"
gds   = "build/tile/6_final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wsi_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wsi_tile.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/wsi_tile.sdc"]

# ---------------------------------------------------------------------
# Hardened slice and staging macro
# ---------------------------------------------------------------------

[[macro]]
name = "wsi_slice"
lef  = "build/slice/abstract/wsi_slice.lef"
gds  = "build/slice/6_final.gds"
lib  = { slow = "build/slice/abstract/wsi_slice_SS.lib", typical = "build/slice/abstract/wsi_slice_TT.lib", fast = "build/slice/abstract/wsi_slice_FF.lib" }
report = "build/slice/signoff/report.json"

# A copy of the kit's view without power groups, written by make, so
# that each macro counts at the specified power alone
[[macro]]
name = "fakeregfile_128x64"
lef  = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib  = { typical = "build/slice/macros/fakeregfile_128x64_typical.lib" }
model = ["model/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------

# The supply is the planned pad model, not the whole top grid
[power]
# written by scripts/pad_sources.py from build/tile/6_final.def:
# 4 x 12 pads of 10 um on a 40 um grid, 24 VDD and 24 VSS, each fed along its net's M9 strap
sources.VDD = [
    ["M9", 21.200, 14.200], ["M9", 21.200, 16.200], ["M9", 21.200, 18.200], ["M9", 21.200, 20.200], ["M9", 21.200, 22.200], ["M9", 21.200, 24.200],
    ["M9", 101.200, 14.200], ["M9", 101.200, 16.200], ["M9", 101.200, 18.200], ["M9", 101.200, 20.200], ["M9", 101.200, 22.200], ["M9", 101.200, 24.200],
    ["M9", 61.200, 54.200], ["M9", 61.200, 56.200], ["M9", 61.200, 58.200], ["M9", 61.200, 60.200], ["M9", 61.200, 62.200], ["M9", 61.200, 64.200],
    ["M9", 141.200, 54.200], ["M9", 141.200, 56.200], ["M9", 141.200, 58.200], ["M9", 141.200, 60.200], ["M9", 141.200, 62.200], ["M9", 141.200, 64.200],
    ["M9", 21.200, 94.200], ["M9", 21.200, 96.200], ["M9", 21.200, 98.200], ["M9", 21.200, 100.200], ["M9", 21.200, 102.200], ["M9", 21.200, 104.200],
    ["M9", 101.200, 94.200], ["M9", 101.200, 96.200], ["M9", 101.200, 98.200], ["M9", 101.200, 100.200], ["M9", 101.200, 102.200], ["M9", 101.200, 104.200],
    ["M9", 61.200, 134.200], ["M9", 61.200, 136.200], ["M9", 61.200, 138.200], ["M9", 61.200, 140.200], ["M9", 61.200, 142.200], ["M9", 61.200, 144.200],
    ["M9", 141.200, 134.200], ["M9", 141.200, 136.200], ["M9", 141.200, 138.200], ["M9", 141.200, 140.200], ["M9", 141.200, 142.200], ["M9", 141.200, 144.200],
    ["M9", 21.200, 174.200], ["M9", 21.200, 176.200], ["M9", 21.200, 178.200], ["M9", 21.200, 180.200], ["M9", 21.200, 182.200], ["M9", 21.200, 184.200],
    ["M9", 101.200, 174.200], ["M9", 101.200, 176.200], ["M9", 101.200, 178.200], ["M9", 101.200, 180.200], ["M9", 101.200, 182.200], ["M9", 101.200, 184.200],
    ["M9", 61.200, 214.200], ["M9", 61.200, 216.200], ["M9", 61.200, 218.200], ["M9", 61.200, 220.200], ["M9", 61.200, 222.200], ["M9", 61.200, 224.200],
    ["M9", 141.200, 214.200], ["M9", 141.200, 216.200], ["M9", 141.200, 218.200], ["M9", 141.200, 220.200], ["M9", 141.200, 222.200], ["M9", 141.200, 224.200],
    ["M9", 21.200, 254.200], ["M9", 21.200, 256.200], ["M9", 21.200, 258.200], ["M9", 21.200, 260.200], ["M9", 21.200, 262.200], ["M9", 21.200, 264.200],
    ["M9", 101.200, 254.200], ["M9", 101.200, 256.200], ["M9", 101.200, 258.200], ["M9", 101.200, 260.200], ["M9", 101.200, 262.200], ["M9", 101.200, 264.200],
    ["M9", 61.200, 294.200], ["M9", 61.200, 296.200], ["M9", 61.200, 298.200], ["M9", 61.200, 300.200], ["M9", 61.200, 302.200], ["M9", 61.200, 304.200],
    ["M9", 141.200, 294.200], ["M9", 141.200, 296.200], ["M9", 141.200, 298.200], ["M9", 141.200, 300.200], ["M9", 141.200, 302.200], ["M9", 141.200, 304.200],
    ["M9", 21.200, 334.200], ["M9", 21.200, 336.200], ["M9", 21.200, 338.200], ["M9", 21.200, 340.200], ["M9", 21.200, 342.200], ["M9", 21.200, 344.200],
    ["M9", 101.200, 334.200], ["M9", 101.200, 336.200], ["M9", 101.200, 338.200], ["M9", 101.200, 340.200], ["M9", 101.200, 342.200], ["M9", 101.200, 344.200],
    ["M9", 61.200, 374.200], ["M9", 61.200, 376.200], ["M9", 61.200, 378.200], ["M9", 61.200, 380.200], ["M9", 61.200, 382.200], ["M9", 61.200, 384.200],
    ["M9", 141.200, 374.200], ["M9", 141.200, 376.200], ["M9", 141.200, 378.200], ["M9", 141.200, 380.200], ["M9", 141.200, 382.200], ["M9", 141.200, 384.200],
    ["M9", 21.200, 414.200], ["M9", 21.200, 416.200], ["M9", 21.200, 418.200], ["M9", 21.200, 420.200], ["M9", 21.200, 422.200], ["M9", 21.200, 424.200],
    ["M9", 101.200, 414.200], ["M9", 101.200, 416.200], ["M9", 101.200, 418.200], ["M9", 101.200, 420.200], ["M9", 101.200, 422.200], ["M9", 101.200, 424.200],
    ["M9", 61.200, 454.200], ["M9", 61.200, 456.200], ["M9", 61.200, 458.200], ["M9", 61.200, 460.200], ["M9", 61.200, 462.200], ["M9", 61.200, 464.200],
    ["M9", 141.200, 454.200], ["M9", 141.200, 456.200], ["M9", 141.200, 458.200], ["M9", 141.200, 460.200], ["M9", 141.200, 462.200], ["M9", 141.200, 464.200],
]
sources.VSS = [
    ["M9", 57.200, 14.200], ["M9", 57.200, 16.200], ["M9", 57.200, 18.200], ["M9", 57.200, 20.200], ["M9", 57.200, 22.200], ["M9", 57.200, 24.200],
    ["M9", 137.200, 14.200], ["M9", 137.200, 16.200], ["M9", 137.200, 18.200], ["M9", 137.200, 20.200], ["M9", 137.200, 22.200], ["M9", 137.200, 24.200],
    ["M9", 17.200, 54.200], ["M9", 17.200, 56.200], ["M9", 17.200, 58.200], ["M9", 17.200, 60.200], ["M9", 17.200, 62.200], ["M9", 17.200, 64.200],
    ["M9", 97.200, 54.200], ["M9", 97.200, 56.200], ["M9", 97.200, 58.200], ["M9", 97.200, 60.200], ["M9", 97.200, 62.200], ["M9", 97.200, 64.200],
    ["M9", 57.200, 94.200], ["M9", 57.200, 96.200], ["M9", 57.200, 98.200], ["M9", 57.200, 100.200], ["M9", 57.200, 102.200], ["M9", 57.200, 104.200],
    ["M9", 137.200, 94.200], ["M9", 137.200, 96.200], ["M9", 137.200, 98.200], ["M9", 137.200, 100.200], ["M9", 137.200, 102.200], ["M9", 137.200, 104.200],
    ["M9", 17.200, 134.200], ["M9", 17.200, 136.200], ["M9", 17.200, 138.200], ["M9", 17.200, 140.200], ["M9", 17.200, 142.200], ["M9", 17.200, 144.200],
    ["M9", 97.200, 134.200], ["M9", 97.200, 136.200], ["M9", 97.200, 138.200], ["M9", 97.200, 140.200], ["M9", 97.200, 142.200], ["M9", 97.200, 144.200],
    ["M9", 57.200, 174.200], ["M9", 57.200, 176.200], ["M9", 57.200, 178.200], ["M9", 57.200, 180.200], ["M9", 57.200, 182.200], ["M9", 57.200, 184.200],
    ["M9", 137.200, 174.200], ["M9", 137.200, 176.200], ["M9", 137.200, 178.200], ["M9", 137.200, 180.200], ["M9", 137.200, 182.200], ["M9", 137.200, 184.200],
    ["M9", 17.200, 214.200], ["M9", 17.200, 216.200], ["M9", 17.200, 218.200], ["M9", 17.200, 220.200], ["M9", 17.200, 222.200], ["M9", 17.200, 224.200],
    ["M9", 97.200, 214.200], ["M9", 97.200, 216.200], ["M9", 97.200, 218.200], ["M9", 97.200, 220.200], ["M9", 97.200, 222.200], ["M9", 97.200, 224.200],
    ["M9", 57.200, 254.200], ["M9", 57.200, 256.200], ["M9", 57.200, 258.200], ["M9", 57.200, 260.200], ["M9", 57.200, 262.200], ["M9", 57.200, 264.200],
    ["M9", 137.200, 254.200], ["M9", 137.200, 256.200], ["M9", 137.200, 258.200], ["M9", 137.200, 260.200], ["M9", 137.200, 262.200], ["M9", 137.200, 264.200],
    ["M9", 17.200, 294.200], ["M9", 17.200, 296.200], ["M9", 17.200, 298.200], ["M9", 17.200, 300.200], ["M9", 17.200, 302.200], ["M9", 17.200, 304.200],
    ["M9", 97.200, 294.200], ["M9", 97.200, 296.200], ["M9", 97.200, 298.200], ["M9", 97.200, 300.200], ["M9", 97.200, 302.200], ["M9", 97.200, 304.200],
    ["M9", 57.200, 334.200], ["M9", 57.200, 336.200], ["M9", 57.200, 338.200], ["M9", 57.200, 340.200], ["M9", 57.200, 342.200], ["M9", 57.200, 344.200],
    ["M9", 137.200, 334.200], ["M9", 137.200, 336.200], ["M9", 137.200, 338.200], ["M9", 137.200, 340.200], ["M9", 137.200, 342.200], ["M9", 137.200, 344.200],
    ["M9", 17.200, 374.200], ["M9", 17.200, 376.200], ["M9", 17.200, 378.200], ["M9", 17.200, 380.200], ["M9", 17.200, 382.200], ["M9", 17.200, 384.200],
    ["M9", 97.200, 374.200], ["M9", 97.200, 376.200], ["M9", 97.200, 378.200], ["M9", 97.200, 380.200], ["M9", 97.200, 382.200], ["M9", 97.200, 384.200],
    ["M9", 57.200, 414.200], ["M9", 57.200, 416.200], ["M9", 57.200, 418.200], ["M9", 57.200, 420.200], ["M9", 57.200, 422.200], ["M9", 57.200, 424.200],
    ["M9", 137.200, 414.200], ["M9", 137.200, 416.200], ["M9", 137.200, 418.200], ["M9", 137.200, 420.200], ["M9", 137.200, 422.200], ["M9", 137.200, 424.200],
    ["M9", 17.200, 454.200], ["M9", 17.200, 456.200], ["M9", 17.200, 458.200], ["M9", 17.200, 460.200], ["M9", 17.200, 462.200], ["M9", 17.200, 464.200],
    ["M9", 97.200, 454.200], ["M9", 97.200, 456.200], ["M9", 97.200, 458.200], ["M9", 97.200, 460.200], ["M9", 97.200, 462.200], ["M9", 97.200, 464.200],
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
