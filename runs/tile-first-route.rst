..
   =====================================================================
   tile-first-route.rst  Tile from placement to its first sign-off
   =====================================================================

##########################
Tile first route
##########################

1 Run
=====

The tile was taken from placement through its clock trunk, routing,
extraction and GDS with ``make gds-tile``, on the views of the routed
slice, and judged by whole runs of ``signoff run signoff/tile.toml``.
Flat timing of both levels was run with ``make flat-timing``. Placement was
first closed on the slice's placed abstract, and every later figure rests
on the routed slice's views.

2 Placed timing
===============

Placed timing (``make place-tile timing-tile``) missed by 79 ps in func and
mbist. The worst paths were these.

.. code-block:: text

   -79.1 g_slice[0].u_slice/scan_out[13] -> scan_out[13]
   -31.3 u_spine.u_register_bridge.addr_q[9]$_DFFE_PP_/QN -> g_slice[6].u_slice/csr_addr[9]
   -30.4 g_slice[7].u_slice/scan_out[13] -> scan_out[111]
   -19.5 u_spine.u_bist_controller.read_q$_SDFFE_PP0P_/QN -> g_slice[7].u_slice/bist_read

The time of each path was split into launch, buffers and wire. The scan
output of slice 0 spent 245 ps inside the slice and 390 ps in eight
BUFx2 repeaters over 200 um to the spine's pin, where the wire alone would
take about 63 ps. The csr address to slice 6 spent 476 ps in nine such
repeaters over 292 um of route for 144 um of distance. The cause was the
buffering that repair_design leaves on the nets that cross the slices, not
the wire or the slice, so no register copy was needed. The placement stage
now repairs setup after legalization. Without a margin the repair stopped at
its first pass and sized the same chains down again (-14 ps), so it aims
at 20 ps, which took out 1,098 of those buffers.

The slice's own share stays large. Its chains 11 to 13 end on flops of the
second output station at x 147 um, while the scan pins sit at x 7 um, so
each scan output drives 185 um of wire inside the slice (32 fF, 245 ps
from the clock, 330 ps of slew).

The placed figures are given in the following table.

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
Setup WNS, func and mbist (ps)          -79.1           +79.5
Setup TNS, func (ps)                    -178.3          0
Hold WNS, ideal clocks (ps)             +24.1           +16.9
Placed cells                            9,705           9,716
Setup WNS on the routed slice's views   not run         +135.2
======================================  ==============  ==============

3 Spine scan chain
==================

The spine's chain ran core_clk flops, the lockup latch, then cfg_clk flops,
so it ended on ``u_register_port.hold_addr_q`` while the chain's scan output has
its delay on core_clk. The chain is now stitched with the 82 cfg_clk flops
first, then the lockup latch on cfg_clk, then the core_clk flops, and ends
on a core_clk flop. ``signoff run signoff/tile.toml --only crossings`` then
passed 9 of 9 items on the placed DEF, and crossings passed in every whole
run.

4 Clock trunk
=============

Each slice has a leg of its own from a root in the middle of the spine,
with a BUFx16f repeater in every channel on its way. The legs were padded
to the longest, and the spine's leg to the slice pins plus the slices'
insertion delay (217.7 ps at SS, from their timing view). The late
arrivals at SS after the tree are given in the following table.

=============================  ==================
Point                          Late arrival (ps)
=============================  ==================
Slice clock pins, 0 to 7       336.9 to 340.8
Slice registers, mean          556.2
Spine registers, mean          553.6
=============================  ==================

5 Routing
=========

Global routing ended with 6 edges over capacity, the tightest place at 86%
of what detailed routing can fill, and the detailed router ended with no
marker. Setup was +52.7 ps at SS and hold +5.1 ps at FF after extraction,
with 12,383 cells, 5.6% of them SLVT.

6 Sign-off runs
===============

6.1 Run 1
---------

The run judged the layout of commit 1c9f56d, built on an earlier release of
the slice's views, and a GDS streamed before the last rebuild.

.. code-block:: text

   OPEN  lvs          0 of 3 items passed, 202 s
           fail gds/cells: 275086 cells differ between the GDS and the database:
           wsi_slice is not drawn as in its library, ...
   FAIL  macros       5 of 7 items passed, 318 s
           fail lef/wsi_slice: 1 differences from the LEF that the layout was made with: pin VDD
   OPEN  drc          ...
           fail rule/FIN.S.1: 474 of 'Exact vertical FIN pitch : 27nm' at (43.01, 114.56) ...
   SIGNOFF FAIL tile (not signed off): 22 passed; failed: macros, routing, antenna,
           parasitics, clocks, record; open: drc, lvs, levels

The slice had changed its grid after the tile was built, and the GDS was
older than the DEF, so the tile was built again and streamed. The deck's
markers stayed in a sample window of the new GDS. The merge read the slice
LEF by a relative path, which it takes from the DEF's folder, so the slices
had no size and the mirrored ones were drawn a slice height below their
place, over the channels. The LEF is now given by its absolute path, and the
window showed only the rules that stock blocks break. The pending rows of
routing, antenna, parasitics, clocks, drc and lvs were removed.

6.2 Run 2, commit bf10aa1
-------------------------

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 427 s
           fail slew/func/SS: 9 pins over; worst load_slew10298/A 0.3345 ns (at most 0.32),
           g_slice[4].u_slice/scan_enable 0.334 ns (at most 0.3199)
   PASS  drc          3 of 3 items passed, 2461 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail wsi_slice: no run of its own has judged this GDS
   SIGNOFF FAIL tile (not signed off): 28 passed; failed: electrical; open: levels

All nine pins lay on the scan_enable tree. The test inputs are constant in
every mode, so the timer gave their nets no slew and repair_design passed
them by. Routing now repairs slew with the inputs set free and a 10%
margin, and the extracted worst slew became 0.18 ns.

6.3 Later runs
--------------

Runs 3 and 4 are recorded in Tile sign-off.

7 Flat timing
=============

``scripts/flat_timing.tcl`` reads both routed netlists, the tile's parasitics
and each slice copy's by its path, in sta. The named paths and the worst of
each mode are given in the following table, in ps.

=========  ======  ===========  ==========  ============  ============  ===========  =========
Mode       Corner  Setup WNS    Hold WNS    Release       Announce      Read enable  Worst hold
                                            setup/hold    setup/hold    setup/hold
=========  ======  ===========  ==========  ============  ============  ===========  =========
func       SS      +120.0       -29.6       +173 / +255   +203 / +212   +185 / +70   scan_in[52]
func       FF      +284.5       -16.1       +552 / +115   +543 / +111   +552 / +6    scan_in[52]
shift      SS      +698.5       -21.4       all met       all met       all met      scan_in[52]
shift      FF      +859.9       -19.2       all met       all met       +9552 / +21  bist_mode
mbist      SS      +114.8       -30.1       +173 / +255   +203 / +212   +185 / +70   scan_in[52]
mbist      FF      +280.5       -17.8       +552 / +115   +543 / +111   +552 / +6    scan_in[52]
=========  ======  ===========  ==========  ============  ============  ===========  =========

The worst hold of func at SS ran from ``scan_in[52]`` through the tile's
port buffer and the slice's input buffer to the first chain flop of slice 3,
``credits.row_ready``, against a reference register in slice 0.

The flat hold misses lie at test inputs that reach a slice's first chain
flop through its input buffer alone, with a minimum input delay of 0. Flat
timing counts 5% of the late and early slice trees, which the slice's
timing view leaves out, on clock paths that share only the root. The
slice-level sign-off and the tile's own pass at these pins.

8 Open
======

The items below were open when this record was written, and Tile sign-off
closes them.

- levels stays open. The slice's passing run judged an earlier merge of its
  GDS, and the merge writes a new file at each run of make.
- The flat hold misses stand in the pending list.
- IR drop at the tile counted the slices only by their Liberty power, since
  no slice run had judged the GDS that the tile merged, so it is an
  estimate.
