..
   =====================================================================
   release-1.1.rst      Release build of both levels with the overrun ECO
   =====================================================================

##########################
Release 1.1
##########################

1 Run
=====

Release 1.1 was built from a clean clone of commit 0bc4c2b, with an
empty build folder, by ``make signoff`` and then ``make handoff`` in the
same tree. ``make signoff`` rebuilt release 1.0 from the frozen sources,
matched its GDS and netlists against the Release 1.0 record, applied the
credit overrun change (the Credit overrun ECO record) to copies of the
sources and to the released layouts, and ran all four sign-off
configurations under the release bars (``--release``), each with its
record check against ``runs/signoff.csv``.

The verdict lines are these.

.. code-block:: text

   slice: SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tile: SIGNOFF PASS tile: 31 passed; not applicable: frozen, antenna, rebuilt
   slice-overrun: SIGNOFF PASS slice-overrun: 30 passed; not applicable: antenna, rebuilt, levels, faults
   tile-overrun: SIGNOFF FAIL tile-overrun (not signed off): 31 passed; failed: frozen; not applicable: antenna, rebuilt
   flat: PASS at SS, setup and hold met in every mode and the arrivals within 15.0 ps     (release 1.0)
   flat: PASS at FF, setup and hold met in every mode and the arrivals within 15.0 ps     (release 1.0)
   flat: PASS at SS, setup and hold met in every mode and the arrivals within 15.0 ps     (release 1.1)
   flat: PASS at FF, setup and hold met in every mode and the arrivals within 15.0 ps     (release 1.1)
   scan_shift_check: every chain shifts                                                   (1.0 and 1.1)
   eb_depth_check: every depth holds one flit a cycle within 12 cycles                    (1.0 and 1.1)
   xprop_check: no control output unknown after reset                                     (1.0 and 1.1)
   tile-unchanged: the tile's DEF and netlist equal the release's
   release-1.0-match: build/slice/6_final.gds equals the released wsi_slice.gds
   release-1.0-match: build/slice/6_final.v equals the released wsi_slice.v
   release-1.0-match: build/tile/6_final.gds equals the released wsi_tile.gds
   release-1.0-match: build/tile/6_final.v equals the released wsi_tile.v
   signoff: 18 passed, 1 failed, misses: signoff-run-tile-overrun
   handoff exit 0 after 17 s

So release 1.1 is not signed off in full. Three configurations gave
SIGNOFF PASS under the release bars. ``tile-overrun`` passed 31 checks
and failed one, ``frozen``, whose item is on ``signoff/pending`` as a
fault of the command: it refuses a start equal to the final layout
("frozen.start is the final layout itself"), and the tile's layout needed
no repair, so its final DEF is the released DEF byte for byte. The
release bars let no open item pass, so the run counts it as failed. The
row was tried again on this run with sign-off command 1.6d and gave the
same refusal. A start given as the router's released database in place
of its DEF was tried once, outside the release run, and the command
could not read it (its database reader is older: "incompatible database
schema revision 0.139 > 0.129"). ``make tile-unchanged``, which compares
the tile's DEF and netlist with release 1.0's, stands in for the check
and passed. The tile's other checks, levels and goals among them,
passed.

2 Wall times
============

The wall time of each step is given in the following table. The stages
ran at 8 threads and the sign-off runs at 8 cores on a machine of 15,
beside a CI run of the same commit for the first 18 minutes.

==========================================  ========
Step                                        Seconds
==========================================  ========
Synthesis, both levels and both releases,   232
layout stages and views, total
of which slice floorplan, place, clock      1, 4, 14
of which slice route, ECO                   25, 6
of which tile floorplan, place, clock       1, 4, 66
of which tile route, ECO                    11, 45
of which slice functional ECO               6
of which tile functional ECO                4
Sign-off run of the slice, 1.0              374
Sign-off run of the tile, 1.0               997
Scan shift, test map, target checks, 1.0    81, 9, 9
Flat timing, both corners, 1.0              299
Four-state reset check, 1.0                 0
Elastic buffer depths, 1.0                  222
Floorplan check                             2
Sign-off run of slice-overrun               384
Sign-off run of tile-overrun                989
Scan shift, test map, target checks, 1.1    83, 9, 9
Flat timing, both corners, 1.1              290
Four-state reset check, 1.1                 1
Elastic buffer depths, 1.1                  373
Tile unchanged, release 1.0 match           0, 1
``make signoff``, total                     4,364
``make handoff``                            17
==========================================  ========

3 Main figures
==============

The figures of the release build are given in the following table, for
the configurations of release 1.1. Release 1.0's figures, which the same
build gave again, are in the Release 1.0 record.

============================  ==================  ==================
Figure                        Slice               Tile
============================  ==================  ==================
Setup WNS, SS                 +120.1 ps           +31.9 ps
Hold WNS, FF                  +11.6 ps            +8.7 ps
Static drop, VDD / VSS        0.49% / 0.33%       2.11% / 2.28%
Power, workload at TT         26.0 mW             211.9 mW
Cells as placed               15,467              11,587, 135,323 in all
Cell area (um2)               2,785.0             1,017.6
Coverage, lines / branches    100% / 100%         100% / 100%
Mutants, all / control        100% / 95%          96.7% / 100%
Frozen check                  pass: 16 added,     tool fault, see
                              0 moved, 46 nets    section 1
                              rerouted
Flat setup / hold                                 +44.1 ps SS / +7.0 ps FF
Flat arrival spread                               8.4 ps SS / 10.5 ps FF
Scan chains                   14 of 342 to 344    113 of 342 to 349
============================  ==================  ==================

The worst slice setup path is new: ``staging.occupancy[4]`` through the
overrun decision into ``stamper.drop_count[14]``, at +120.1 ps. The
mutant that survives in the slice's run is number 90, a reset stuck at 0
on the stamper's write enable, and the one in the tile's run is number
27, a reset stuck at 0 on a slice's ``merge_credit``. Both are in logic
of release 1.0 and differ only at the first edge of a reset; no mutant
of the new logic survived.

The slice's route log of release 1.0 (``build/slice/logs/route.log``)
prints ``Overflow: 4 tracks on 4 gcell edges`` after the fourth extra
iteration of its last global route. That is not the route's end: the
router starts a fifth iteration, and its final congestion report then
gives no overflow on any layer, and the flow's own count of gcell edges
over the adjusted capacity reads 0 before detailed routing starts.

4 The tile's worst setup path
=============================

The tile's worst setup path in func and mbist at SS, +31.9 ps, runs from
``scan_in[112]`` into the SI pin of the spine register port's
``hold_wdata_q[30]``, while ``scan_enable`` is held at 0 in both modes.
The timer keeps it for two reasons, both read in
``build/signoff/tile-overrun/timing/func/SS/setup.rpt``:

- The scan flop's Liberty view gives its SI pin a setup arc with no
  condition, beside the arcs conditioned on SE. Case analysis of
  ``scan_enable`` at 0 therefore leaves the SI check in place, although
  no data passes through SI in that mode.
- The scan inputs are timed against core_clk, from the mean register
  arrival (launch at 9 ns plus 0.570 ns of tree to the spine's
  reference register, plus the 0.4 ns input budget), and
  ``hold_wdata_q[30]`` is a cfg_clk register, captured at 10 ns plus
  0.074 ns. The SDC does not declare the two clocks asynchronous, so
  the timer takes the closest pair of edges, core_clk at 9 ns against
  cfg_clk (100 MHz) at 10 ns, 1 ns apart.

No exception was added for it: a false path on SI in functional modes
would need a proof that no functional data reaches SI, and the margin is
positive as it stands. The worst functional path of each mode, in the
same report and its mbist twin, is ``u_spine.u_register_bridge.addr_q[7]``
into ``csr_addr[7]`` of slice 6 (``g_slice[6].u_slice``), at +45.3 ps
in both func and mbist. In shift the worst setup path is
``hold_wdata_q[14]`` to the bridge's ``wdata_q[14]``, at +733.6 ps.

5 Hand-off
==========

The hand-off now holds release 1.1: the slice folder the changed slice,
and the tile folder the released tile with the changed slice's GDS
merged in and its views. The SHA256SUMS of the two hand-off folders are
these.

.. code-block:: text

   build/handoff/slice
   1ce6695bea991b6694b97d6e4b57982818b64cc6d5c4dbbe78f8173c4c7c98dd  wsi_slice.gds
   32bbd4002f672c177fc68587430e7041b455215aeb785a387669e90ab74d4901  wsi_slice.lef
   7072546cf03d52981d02ff1f6d014306a2131ccecc8ee38ef2273c87c62809a1  wsi_slice.v
   e1292fb37d8a1cbd2bec0b5bcd1068df1ef40e7c99cb68560bdd588c8fe8521d  wsi_slice.spef
   9a3fa840d2e65033dba7d52be8d6b2031688a785ca84cae4adb6cd14f14da2a6  wsi_slice_SS.lib
   776fde0d37267823001bce6a19938d9444af78c3bb9ed0423b31863710ce3b55  wsi_slice_TT.lib
   908a3633f877f55c6ce3c1b95ac7d74ec64d109e53c1ab4951039e6e06312697  wsi_slice_FF.lib
   0963b904190bd2d09c71d24441373ce71d0191f4826deb1671e69228ee384c43  wsi_slice_func.sdc
   6f35a77e14d9da89bbd5d4ace446b5b670abccbd7e9d99fe97a577b30a05e1c5  wsi_slice_shift.sdc
   31512104c6d4634d70f621a863eeb2eab69f68ed7f089197e972e5e464b508ba  wsi_slice_mbist.sdc
   dee16f616c5e7e7edc452de8a86ec0254933160ce0ce0ccf5a27dfd1650ba3ce  wsi_slice_pins.csv
   df78f5d35a1c9faa46d886b48b0959ee2ebb5408efc97939023d5bfd9da8bcc5  test_map.csv
   ebb8d935e05af2856577834ff2e28db3b4e976e080011c7b8bd6a14e26a86cd6  scan_map.csv
   4ee736ed55bfd7e4a4a6f7c52d6f2b58ddb43136947dccd486cb8eee003702ef  test_map.rst
   392be247e288f2d2996d7173055f153cfe934b5b381e718d3a1cee96d4a796f6  scan_chains.csv

   build/handoff/tile
   b207c35413bf5516fe52f1b43ce39918ebac4e0ebfa9cba2efef4ca2b38359b4  wsi_tile.gds
   18b8b47b78d05dfde4d34b1f35d6a9cefc0ee5d89006b08f3579a7ca9ccefd3f  wsi_tile.lef
   6d4e2f567f86173fc6467df704f868d6ae9b3a3569bdb3175a12b1c6fb140d9f  wsi_tile.v
   1f93e359923d2ec8e93fe7d66ae60c65b7db6fe82fde4448bf86bcb1aea8bfee  wsi_tile.spef
   aa0b555ea925d6f1e8da2a1af9fd98e9506ff94012111aff24b435a1c28407ab  wsi_tile_SS.lib
   c15ef293b3690d6c1fb367e61374640ced7bf5d02a18656805383aeeb60bfe7a  wsi_tile_TT.lib
   7d8343467f772432ac6f9b9c7673bde1c5edfcaa49c697da39db7fa2b3bf1639  wsi_tile_FF.lib
   e61e916ee65d0511784905d44a37babae1d8f54ed759d04e97ae43f360b40e26  wsi_tile_func.sdc
   c48584b8b0995b2726b622302ca9e6bd6a14112456390399fc9cb0fa29a35b0c  wsi_tile_shift.sdc
   eaa3e0e42bf6522ef0db50da37c94c85daf1b284ea216029c235d6b2d379ea84  wsi_tile_mbist.sdc
   ef51939b2b80714733a916ec98e0478dfb651c7e8a565b467c8c409ffc563e7d  wsi_tile_pins.csv
   df78f5d35a1c9faa46d886b48b0959ee2ebb5408efc97939023d5bfd9da8bcc5  test_map.csv
   ebb8d935e05af2856577834ff2e28db3b4e976e080011c7b8bd6a14e26a86cd6  scan_map.csv
   4ee736ed55bfd7e4a4a6f7c52d6f2b58ddb43136947dccd486cb8eee003702ef  test_map.rst
   392be247e288f2d2996d7173055f153cfe934b5b381e718d3a1cee96d4a796f6  scan_chains.csv

Against the Release 1.0 record, these are equal: both LEFs, the tile's
netlist and SPEF, every SDC, both pin files and ``test_map.csv``. The
slice's GDS, netlist, SPEF and Liberty views, the tile's GDS (which
merges the slice's) and Liberty views, and the scan map, test map
summary and chain report differ.

6 After the release run
=======================

The README's other commands were then run in the release tree as a new
user would: ``make unit-sizes layout-cells``, ``make hold-ports``,
``make eco-picture``, ``make readme-picture``, ``make tile-unchanged``
and ``make release-1.0-match`` passed, and both pictures came out byte
for byte as committed. ``make model`` stopped at first because the
machine lacked the Debian package ``rumur``, which the README names;
with it installed, it passed. ``make view-changes-overrun`` ran with its
script and target of commit cdbd0fc copied into the tree, and gave the
figures of the Credit overrun ECO record, section 4.

The protocol models (``make model``) ran in the release tree after
``make handoff`` and passed: 3 models, and 7 seeded faults each caught
(``models: 10 passed, 0 failed``), in 121 s.

``make drc-draws-slice-overrun``, added at a later commit and copied
into the tree, then ran the deck on five further seeds of the changed
slice's GDS, in 608 s:

.. code-block:: text

   drc_windows: build/overrun/slice/signoff      pass   36 windows, 0 violations, 19930 markers in stock rules
   drc_windows: build/drc_draws/slice-overrun_1  pass   36 windows, 0 violations, 19989 markers in stock rules
   ...
   drc_windows: build/drc_draws/slice-overrun_5  pass   36 windows, 0 violations, 19198 markers in stock rules
   drc_windows: 80 distinct windows in 6 draws

The new cells lie in four windows of the 16 x 6 grid (columns 3 and 4,
rows 0 and 1), and all four were among the drawn ones, as the window
reader of ``scripts/drc_windows.py`` gave them in a one-off command. No
further draw was run on the tile of release 1.1, whose own layout is
release 1.0's. The hand-off note lists every check that was not run or
ran in part.

7 Repeat
========

``make signoff`` and ``make handoff`` were run again on a second clean
clone with an empty build folder, of commit 2ee0c5e, whose changes from
0bc4c2b add targets and documents and leave every input of the release
stages as it was. It took 4,560 s beside a CI run of the same commit,
gave the same verdict lines (``signoff: 18 passed, 1 failed, misses:
signoff-run-tile-overrun``, with ``tile-overrun`` failing on its frozen
check alone), and both SHA256SUMS files of its hand-off equal those of
section 5 byte for byte.
