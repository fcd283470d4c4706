# =====================================================================
# tile.toml           Sign-off configuration of the tile
# =====================================================================

include = "signoff/tile.limits.toml"
design  = "design.json"

[files]
synth = "build/tile/1_synth.v"
def   = "build/tile/3_place.def"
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

# A copy of the kit's view without power groups, written by make, so
# that each macro counts at the specified power alone
[[macro]]
name = "fakeregfile_128x64"
lef  = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib  = { typical = "build/slice/macros/fakeregfile_128x64_typical.lib" }
model = ["model/fakeregfile_128x64.sv"]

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
