..
   =====================================================================
   release-1.4.rst      Release build of the 1.1 GHz grade
   =====================================================================

##########################
Release 1.4
##########################

1 Run
=====

Release 1.4 was built from a clean clone of commit 1eab609, with an empty
build folder and a copy of the locked files beside the tree, by ``make
signoff`` and then ``make handoff`` in the same tree. ``make signoff``
synthesized both levels from the RTL with the 1.0 GHz constraints, which
gave release 1.3's netlists byte for byte, laid them out to GDS with
core_clk at 909 ps, built both drills of the metal-only stage on those
layouts, ran the four sign-off configurations under the release bars
(``--release``) at 909 ps, each with its record check against
``runs/signoff.csv``, and then the own checks. ``make timing-1ghz`` ran
in the same tree beside the sign-off runs, on the same layouts. The DEF,
GDS and synthesized netlists of both levels and both drills equal those
of the working build from which ``runs/signoff.csv`` was written, byte
for byte.

The verdict lines are these.

.. code-block:: text

   slice: SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tile: SIGNOFF PASS tile: 31 passed; not applicable: frozen, antenna, rebuilt
   slice-crc-seen: SIGNOFF PASS slice-crc-seen: 30 passed; not applicable: antenna, rebuilt, levels, faults
   tile-map-lock: SIGNOFF PASS tile-map-lock: 32 passed; not applicable: antenna, rebuilt
   metal_only: PASS
   metal_only: PASS
   SCAN SHIFT PASS slice: 14 chains, 750 cycles
   SCAN SHIFT PASS tile: 113 chains, 762 cycles
   7 passed, 0 failed
   flat: PASS at SS, setup and hold met in every mode and the arrivals within 15.0 ps
   flat: PASS at FF, setup and hold met in every mode and the arrivals within 15.0 ps
   xprop_check: no control output unknown after reset
   eb_depth_check: every depth holds one flit a cycle within 12 cycles
   81 passed, 0 failed
   crc_seen released: fail
   crc_seen drilled: pass
   map_lock released: fail
   map_lock drilled: pass
   signoff: 13 passed, 0 failed
   handoff exit 0 after 48 s

While the tile's and the drills' sign-off ran, ``make flat-timing target-check
floorplan-check test-map readme-picture drill-pictures`` ran in the same
tree on the same layouts, and ``make timing-1ghz`` beside them. ``make
signoff`` then found the flat timing reports up to date (0 s in the
table below) and printed their verdicts, and ran the target, test map
and floorplan checks again.

Release 1.4 is signed off at both levels at 909 ps, and both drills are
signed off as metal-only changes of the released layouts.

2 Wall times
============

The wall time of each step is given in the following table. The stages
ran at 8 threads and the sign-off runs at 8 cores on a machine of 15,
beside the two 1.0 GHz timing runs at 4 cores and a CI run.

==========================================  ========
Step                                        Seconds
==========================================  ========
Synthesis, both layouts and drills, views   522
of which slice place, clock, route, ECO     14, 38, 37, 17
of which tile place, clock, route, ECO      13, 136, 25, 72
of which slice and tile metal-only ECO      15, 17
Sign-off run of the slice                   860
Sign-off run of the tile                    2,269
Sign-off run of the slice drill             978
Sign-off run of the tile drill              2,409
Scan shift, test map, target checks         224, 1, 23
Flat timing, both corners                   0
Four-state reset check                      2
Elastic buffer depths                       1,815
Floorplan check                             26
Drill cases                                 10
Spare report                                53
``make signoff``, total                     9,192
``make handoff``                            48
==========================================  ========

3 Main figures
==============

The figures of the release build are given in the following table
beside release 1.3's at 1.0 GHz, with the bounds of release 1.4. The
hold buffers were counted by ``make layout-cells`` on the working build,
whose layouts this run rebuilt byte for byte.

==================================  ====================  ====================  =====================
Figure                              Release 1.3, 1.0 GHz  Release 1.4, 909 ps   Bound for 1.4
==================================  ====================  ====================  =====================
Setup at SS, func and mbist:        +179.8 / +84.5 /      +99.4 / +67.3 /       >= 0 at 909 ps
slice / tile / flat                 +85.3 ps at 1,000 ps  +64.2 ps
Setup in shift: slice / tile        +5,531 / +782 ps      +5,596 / +638 ps      >= 0
Hold, worst of SS, TT and FF:       +7.5 / +6.2 /         +7.0 / +8.0 /         >= 0
slice / tile / flat, each at FF     +10.1 ps              +8.6 ps
Slice hold buffers                  472                   497                   at most 1,000
Tile level hold buffers             235                   192                   at most 400
core_clk mean register arrival, SS  367.1 ps              370.5 ps              at most 400 ps
Arrival spread, SS / FF             10.3 / 10.0 ps        11.7 / 10.5 ps        within 15 ps
Slice logic power, TT               10.45 mW at 1.0 GHz   11.57 mW              at most 11.66 mW
Whole tile logic power              87.5 mW at 1.0 GHz    96.90 mW              at most 97.35 mW
Static drop, slice VDD / VSS        0.43% / 0.31%         0.36% / 0.39%         0.5%
Static drop, tile VDD / VSS         2.07% / 2.24%         2.17% / 2.34%         2.5%
SLVT, slice / tile / whole tile     0.6 / 6.5 / 1.1%      0.4 / 6.1 / 0.9%      at most 35%
Scan chains                         113, 343 to 349       113, 343 to 349       600, within 10%
Collars from their macros           4.8 to 5.4 um         4.7 to 5.2 um         12 um
Spares, slice / tile level          270 / 216             270 (1.94%) / 216     about 2%, at least
                                                          (2.02%)               1.5%
Spare reach, flop, slice / tile     26.1 / 14.9 um,       26.3 / 14.7 um,       30 / 40 um
and cell, slice / tile              24.2 / 38.0 um        24.2 / 38.1 um
Cells, slice / tile level / all     13,881 / 10,325 /     13,938 / 10,719 /
                                    121,373               122,223
Coverage, lines / branches          100% / 100%           100% / 100%           90%
Mutants, slice all / control        100% / 95%            100% / 95%            85% / 70%
Mutants, tile all / control         96.7% / 100%          96.7% / 100%          85% / 70%
Throughput, latency, memory test    1,000, 9, 1,299       1,000, 9, 1,299       1,000, 12, 3,000
==================================  ====================  ====================  =====================

The whole tile's logic power is eight slices' 11.568 mW and the tile
level's 4.357 mW, 96.90 mW. Each level's power is the sign-off power at
the TT workload at 909 ps without the macros (slice 26.641 less
15.073 mW, tile 217.488 less 213.131 mW). The tile's drop peaks at the
middle of slice 0, the northmost, at (81.4, 470.5) um. The surviving
mutants are number 90 in the slice and number 27 in the tile, as in
every release.

4 Baseline and release, class by class
======================================

The worst setup path of every endpoint at SS, sorted into the classes of
the Baseline of the 1.1 GHz grade record, on release 1.3's layouts at
909 ps (baseline) and on this release's layouts, in the router's timer
(``make timing-classes``; ``runs/release-1.4-classes.csv``, written by
``scripts/timing_classes.py``). The modes give the same figures but for
the memory test, given for both, and the baseline's announce class in
mbist (-11.4 ps). The last column splits the release's worst path into
the start arc, the logic and the wire with its repeaters.

========================================  ==============  =========  ==============  =========  ========================
Class                                     Baseline:       Baseline   1.4: failing,   1.4 worst  1.4 start / logic /
                                          failing, TNS    worst ps   TNS             ps         wire ps
========================================  ==============  =========  ==============  =========  ========================
Slice, scan outputs                       0 / 0.0         +134.1     0 / 0.0         +215.6     86.5 / 0.0 / 193.7
Slice, memory test                        0 / 0.0         +199.7     0 / 0.0         +84.5      100.6 / 0.0 / 83.1
Slice, slice ports                        0 / 0.0         +60.0      0 / 0.0         +73.6      132.4 / 0.0 / 49.4
Slice, slice internal                     0 / 0.0         +79.0      0 / 0.0         +87.2      117.1 / 524.8 / 84.4
Slice, memory test (mbist)                0 / 0.0         +126.9     0 / 0.0         +84.5      100.6 / 0.0 / 83.1
Tile, between the clocks                  2 / -923.7      -796.2     0 / 0.0         +107.0     365.2 / 0.0 / 17.6
Tile, scan outputs                        38 / -870.2     -40.8      0 / 0.0         +38.8      464.8 / 0.0 / 178.5
Tile, announce and credit                 4 / -22.4       -10.9      0 / 0.0         +76.8      296.8 / 214.5 / 434.0
Tile, release                             0 / 0.0         +63.0      0 / 0.0         +123.2     105.8 / 0.0 / 272.0
Tile, register port and bridge            0 / 0.0         +6.1       0 / 0.0         +64.4      123.9 / 0.0 / 294.6
Tile, memory test                         0 / 0.0         +37.2      0 / 0.0         +108.1     358.5 / 236.4 / 333.0
Tile, slice ports                         0 / 0.0         +23.8      0 / 0.0         +69.8      377.0 / 0.0 / 205.2
Tile, tile ports                          0 / 0.0         +813.8     0 / 0.0         +688.1     1.6 / 61.6 / 122.3
Tile, tile internal                       0 / 0.0         +628.2     0 / 0.0         +106.3     86.7 / 458.7 / 191.8
Tile, memory test (mbist)                 0 / 0.0         +37.2      0 / 0.0         +108.1     358.5 / 236.4 / 333.0
========================================  ==============  =========  ==============  =========  ========================

Each class's cause and fix:

- Between the clocks: the two chain links got a bound of one core_clk
  period in func and mbist (design specification, section 11.3). The
  class's worst is now ``scan_in[112]`` under that bound.
- Scan outputs: the test port budget fell with the period to 364 ps;
  the class keeps +38.8 ps in this timer, which reads output ports about
  37 ps harsher than sign-off.
- Announce and credit: the slice's announce register beside its pin took
  its start arc from 373.3 to 296.8 ps, and the tile's bar on ``xp``
  cells left the repair full-size buffers, 434.0 ps of wire against
  477.1 ps for a path of the same length. The merge was not moved.
- Slice memory test: ``bist_fail`` now has 590 ps outside the slice
  (section 11.1), so its slack at the slice fell to +84.5 ps, while the
  tile's status and memory-test paths gained.

5 The 1.0 GHz parts
===================

``make timing-1ghz`` ran sign-off's timing group on the release layouts
of both levels with core_clk at 1,000 ps (``-D core_period_ps=1000``),
each in a folder of its own and with a design file stating the 1.0 GHz
clock, which ``scripts/grade_design.py`` wrote. The constraints then
take the 1.0 GHz set: release 1.3's slice budgets and 400 ps for the
test ports. Every check of the group passed at both levels: slack,
clocks, electrical, sdc, constrained, exceptions, corners and
parasitics (slice 8, tile 8), with the verdict SIGNOFF PARTIAL that a
run of one group gives; it took 1,228 s for both. The worst setup and
hold slack by mode and corner are given in the following table; mbist
reads as func.

=====  ======  ==========  ==========  ==========  ========  ========  ========
Level  Mode    Setup SS    Setup TT    Setup FF    Hold SS   Hold TT   Hold FF
=====  ======  ==========  ==========  ==========  ========  ========  ========
Slice  func    +190.4 ps   +255.8 ps   +289.8 ps   +22.9 ps  +15.3 ps  +7.0 ps
Slice  shift   +5,596.2    +5,705.9    +5,753.4    +22.9 ps  +15.3 ps  +7.0 ps
Tile   func    +133.1 ps   +252.3 ps   +307.2 ps   +35.8 ps  +16.9 ps  +8.0 ps
Tile   shift   +729.1 ps   +823.1 ps   +871.9 ps   +35.8 ps  +16.9 ps  +8.0 ps
=====  ======  ==========  ==========  ==========  ========  ========  ========

The slice's worst setup path at 1,000 ps is the same CRC path as at
909 ps, and the tile's is slice 7's ``scan_out[3]`` to ``scan_out[101]``
against the 400 ps test port budget. Hold does not depend on the period
and reads as at 909 ps. Release 1.4 therefore also serves the 1.0 GHz
parts, by this run. Power at 1.0 GHz was not run; the logic's power
falls with the clock.

6 Drills
========

The drills' results in this run are given in the following table. Both
were built again on the 909 ps layouts. The repair had rebuilt two cells
that the drills named, so each drill now names the repair's cell
(``remap2466`` in the slice, ``remap8438`` at the tile); and the slice's
metal-only stage routes on M2 to M6, since the ``crc_match`` net that
the slice drill taps was routed on M6.

=================================  ============================  ============================
Figure                             Slice, CRC_SEEN               Tile, MAP_LOCK
=================================  ============================  ============================
Test, released / drilled sources   fail / pass                   fail / pass
Verdict, release bars              SIGNOFF PASS                  SIGNOFF PASS
frozen                             base layers, pins, pin        base layers, pins, pin
                                   order, outline, V6 to M9      order, outline, V6 to M9
Cells added / moved                0 / 0                         0 / 0
Nets rerouted                      24                            16
Setup WNS, SS                      +99.4 ps (slice +99.4)        +66.9 ps (tile +67.3)
Hold WNS, FF                       +6.9 ps (slice +7.0)          +8.0 ps (tile +8.0)
=================================  ============================  ============================

7 Worst paths
=============

The worst paths of each level and mode are given in the following
table, from the sign-off reports of the run. The func and mbist modes
give the same worst paths.

=====  ===========  =====  ===============  ==========================================================
Level  Mode         Check  Slack            Path
=====  ===========  =====  ===============  ==========================================================
Slice  func, mbist  Setup  +99.4 ps (SS)    ``receiver.flit[99]`` into ``checking.partial[55]``
Slice  func, mbist  Hold   +7.0 ps (FF)     ``scan_in[9]`` into ``buffer.slot[3].held_flit[284]/SI``
Slice  shift        Setup  +5,596.2 ps      in a 10 ns period, ``csr_valid`` into
                           (SS)             ``registers.sequence_write[11]``
Slice  shift        Hold   +7.0 ps (FF)     the same ``scan_in[9]`` path
Tile   func, mbist  Setup  +67.3 ps (SS)    the bridge's ``write_q`` into slice 7's ``csr_write``
Tile   func, mbist  Hold   +8.0 ps (FF)     ``reg_addr[12]`` into the register port's
                                            ``hold_addr_q[12]``
Tile   shift        Setup  +638.1 ps (SS)   the bridge's ``read_data_q[1]`` into the port's
                                            ``reg_rdata_q[1]``, under the handshake's 909 ps bound
Tile   shift        Hold   +8.0 ps (FF)     the same ``reg_addr[12]`` path
=====  ===========  =====  ===============  ==========================================================

8 Hand-off
==========

The SHA256SUMS of the two hand-off folders are these. Against release
1.3's hand-off, both LEF files and both pin files are the same; every
other file differs, the SDC files by the grade's period, budgets and
bounds, and the scan map, test map and chain report by the chains'
stitching on the new placement.

.. code-block:: text

   build/handoff/slice
   a99e0c5677705608f280ce08ee6758799a71576fd612de8602d3ff90dbac27a4  wsi_slice.gds
   32bbd4002f672c177fc68587430e7041b455215aeb785a387669e90ab74d4901  wsi_slice.lef
   3b78396af69080fd142d4a460be09022b5c7bba4892ce784f6ac2596e09c8471  wsi_slice.v
   24375fe291358604b7ecdb370cd5ba6aed1892d815f0bc1f5c996dba2a12349d  wsi_slice.spef
   fd1b908ee8ae2d6c76e1a15ed17a05af09d85b0bbed5c103308280d121068510  wsi_slice_SS.lib
   ec9bfa209750cb39bcc6a7b2bd6a5cda2e63c63394e0eeafab5f2adcbd3aecc5  wsi_slice_TT.lib
   a3feeea8c616e6f1599e8cad46bdba9f601e40d030cb38b1c55f84a5f07dc8ce  wsi_slice_FF.lib
   54b549c5148ee0f04f1670929de581779d2ba4c2de0a1a4b126dfec67b7b2194  wsi_slice_func.sdc
   a21178524b869e7437e383f76f8badda252c557790b3b9427bd7b91775a75380  wsi_slice_shift.sdc
   2b4f8287c88753e268d8ba94802ee429c7e5777694c6f5fb3c44187d12216723  wsi_slice_mbist.sdc
   dee16f616c5e7e7edc452de8a86ec0254933160ce0ce0ccf5a27dfd1650ba3ce  wsi_slice_pins.csv
   8735b0b1d7d3e9045fff917f3b77f1ab535190f81a19695f78a2628963d33fb5  wsi_slice_spares.csv
   673b679f59608e68fb65fc5001ba61cb7e415c95a3d4874f25ee6035aeade81f  test_map.csv
   e881b09da325f737fbe045d9f23fcc9c3d2aef552b91103ccd6f39b69a0030fb  scan_map.csv
   e39ace2cadca2512e92adab3d4f0569801f3ea84aad59a89b00f19d60b219413  test_map.rst
   29735e2a06829ab3546666dbe399749368c82667178071b1e75782630b62f769  scan_chains.csv

   build/handoff/tile
   aca76a9a8d36e3285587ddb66bae969960fe521764dbf425934c08dc011862b7  wsi_tile.gds
   18b8b47b78d05dfde4d34b1f35d6a9cefc0ee5d89006b08f3579a7ca9ccefd3f  wsi_tile.lef
   bf8f4f93b72270cb21b88dfaae5bde069d6d177f4a1cde5249ba8860e26081c6  wsi_tile.v
   87960a2980d44de17e6c48a42e956c9cc233a366b36f00292eba0e9b1a1e07f2  wsi_tile.spef
   69ffcea72f238d04e54bca7f6950ea04d27f5a41cd6809e01d9c8c6779c5176d  wsi_tile_SS.lib
   731c95e197d04abe82cd8178bc0485e34d248624cc85de7fdc213b0c74bbc0cf  wsi_tile_TT.lib
   7c9b6a78b352db5e841c1feccd3c622bbe0a353c5125e967112925f38906be61  wsi_tile_FF.lib
   5dc111e7489803a6d12ba2dd418f8fdfaa4ee8c5b1997aaf13ef96bfc1107c50  wsi_tile_func.sdc
   9d6b1fa1e16efdf4ba23a427a28b2f185407f9ec20666c8f1987f03f56b2f1e3  wsi_tile_shift.sdc
   ba37dda97370b65522b8aefb09636bdb0396013c21c7af144a85b661895a7402  wsi_tile_mbist.sdc
   ef51939b2b80714733a916ec98e0478dfb651c7e8a565b467c8c409ffc563e7d  wsi_tile_pins.csv
   6d2eee3f8949a0543744aaa64c8f2b5fe21eb8270e0a158fdfd045d72878e15e  wsi_tile_spares.csv
   673b679f59608e68fb65fc5001ba61cb7e415c95a3d4874f25ee6035aeade81f  test_map.csv
   e881b09da325f737fbe045d9f23fcc9c3d2aef552b91103ccd6f39b69a0030fb  scan_map.csv
   e39ace2cadca2512e92adab3d4f0569801f3ea84aad59a89b00f19d60b219413  test_map.rst
   29735e2a06829ab3546666dbe399749368c82667178071b1e75782630b62f769  scan_chains.csv

9 Picture
=========

The routed tile, M2 to M7, drawn from this build's GDS by ``make
readme-picture``, is ``doc/tile_layout.png``.

.. image:: ../doc/tile_layout.png
   :width: 150

10 Not run, and pictures
========================

The further DRC draws (``make drc-draws``) were not run on these
layouts; the sign-off runs' own draws passed. The drill pictures were
drawn by ``make drill-pictures`` in this tree while the sign-off runs
went on, and are committed as ``runs/drill-crc-seen-1.4.png`` and
``runs/drill-map-lock-1.4.png``; the slice drill's 24 changed nets span
x 13.8 to 78.8 um, since the ``crc_match`` net reaches across the south
band, and the tile drill's 16 stay within the spine's west end.

.. image:: drill-crc-seen-1.4.png
   :width: 500

.. image:: drill-map-lock-1.4.png
   :width: 500
