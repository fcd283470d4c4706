..
   =====================================================================
   release-1.2.rst      Release build of both levels, recovered layouts
   =====================================================================

##########################
Release 1.2
##########################

1 Run
=====

Release 1.2 was built from a clean clone of commit f9ef822, with an empty
build folder and an empty home folder, by ``make signoff`` and then
``make handoff`` in the same tree. ``make signoff`` synthesized both
levels from the RTL, with the overrun rule folded in, laid them out to
GDS with the flow of the Power and area recovery record, and ran both
sign-off configurations under the release bars (``--release``), each
with its record check against ``runs/signoff.csv``, and then the own
checks. The GDS files and netlists of both levels equal those of the
build of commit 61b617a, from which ``runs/signoff.csv`` was written,
byte for byte.

A first start of the same run was stopped after the slice's sign-off,
since its tree had no copy of the locked files beside it and the lock
check read N/A. The run below was started again from an empty build
folder with that copy in place, and its lock check passed.

The verdict lines are these.

.. code-block:: text

   slice: SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tile: SIGNOFF PASS tile: 31 passed; not applicable: frozen, antenna, rebuilt
   scan_shift_check: every chain shifts
   7 passed, 0 failed                                                  (target checks)
   flat: PASS at SS, setup and hold met in every mode and the arrivals within 15.0 ps
   flat: PASS at FF, setup and hold met in every mode and the arrivals within 15.0 ps
   xprop_check: no control output unknown after reset
   eb_depth_check: every depth holds one flit a cycle within 12 cycles
   53 passed, 0 failed                                                 (floorplan check)
   signoff: 9 passed, 0 failed
   handoff exit 0 after 20 s

Release 1.2 is signed off at both levels.

2 Wall times
============

The wall time of each step is given in the following table. The stages
ran at 8 threads and the sign-off runs at 8 cores on a machine of 15,
beside five DRC draws of the slice at 4 cores for the first 20 minutes.

==========================================  ========
Step                                        Seconds
==========================================  ========
Synthesis and layout of both levels,        215
GDS and views
of which slice floorplan, place, clock      1, 6, 17
of which slice route, ECO                   25, 8
of which tile floorplan, place, clock       2, 7, 63
of which tile route, ECO                    14, 45
Sign-off run of the slice                   549
Sign-off run of the tile                    1,175
Scan shift, test map, target checks         94, 9, 10
Flat timing, both corners                   306
Four-state reset check                      1
Elastic buffer depths                       435
Floorplan check                             1
``make signoff``, total                     2,795
``make handoff``                            20
==========================================  ========

3 Main figures
==============

The figures of the release build are given in the following table.

============================  ==================  ==================
Figure                        Slice               Tile
============================  ==================  ==================
Setup WNS, SS                 +170.8 ps           +87.4 ps
Hold WNS, FF                  +3.8 ps             +2.2 ps
Static drop, VDD / VSS        0.43% / 0.31%       2.07% / 2.24%
Power, workload at TT         25.52 mW            208.08 mW
Logic power, without macros   10.46 mW            3.90 mW at the tile
                                                  level, 87.5 mW in all
Mean register arrival, SS/FF  193.8 / 108.4 ps    392.4 / 210.0 ps
Cells as placed               13,789              10,497, 120,809 in all
Hold buffers                  391                 54
Cell area (um2)               2,641.7             983.8
Coverage, lines / branches    100% / 100%         100% / 100%
Mutants, all / control        100% / 95%          96.7% / 100%
Flat setup / hold                                 +90.9 ps SS / +8.5 ps FF
Flat arrival spread                               6.5 ps SS / 12.8 ps FF
Scan chains                   14 of 343           113 of 343 to 349
Collars from their macros                         4.8 to 5.4 um
SLVT share                    0.4%                6.2% at the tile level,
                                                  0.9% in all
============================  ==================  ==================

The surviving mutants are the two of releases 1.0 and 1.1: number 90 in
the slice, a reset stuck at 0 on the stamper's write enable, and number
27 in the tile, a reset stuck at 0 on slice 5's ``merge_credit``.

The baseline and final rows of the recovery, with every target, are in
the Power and area recovery record, section 7. The figures there come
from the build of commit 61b617a, whose layouts this run rebuilt byte
for byte.

4 Worst paths
=============

The worst paths of each level and mode are given in the following
table, from the sign-off reports of the run. The func and mbist modes
give the same worst paths.

=====  ===========  =====  ===============  ==========================================================
Level  Mode         Check  Slack            Path
=====  ===========  =====  ===============  ==========================================================
Slice  func, mbist  Setup  +170.8 ps (SS)   ``receiver.flit[65]`` into ``checking.partial[52]``
Slice  func, mbist  Hold   +3.8 ps (FF)     ``scan_in[7]`` into ``buffer.slot[3].held_flit[289]``, the
                                            first flop of a chain
Slice  shift        Setup  +5,532.0 ps      in a 10 ns period
Slice  shift        Hold   +3.8 ps (FF)     the same scan input
Tile   func, mbist  Setup  +87.4 ps (SS)    slice 7's scan output to ``scan_out[104]``
Tile   func, mbist  Hold   +2.2 ps (FF)     ``link_flit[2455]`` into slice 7
Tile   shift        Setup  +764.7 ps (SS)   in a 10 ns period
Tile   shift        Hold   +2.2 ps (FF)     ``link_flit[2455]`` into slice 7
=====  ===========  =====  ===============  ==========================================================

The path from ``scan_in[112]`` into the register port's SI pin, which
bound release 1.1 at +31.9 ps, no longer does: its input delay counts
from the mean register arrival, which is now 131 ps earlier at SS.

5 Hand-off
==========

The SHA256SUMS of the two hand-off folders are these. Against release
1.1's hand-off, both LEF files, both pin files and all six SDC files
are the same, and every other file differs.

.. code-block:: text

   build/handoff/slice
   ee0274b64369ec8d989313dfe8306c3055173f3c097fb5f0a7fe54235e4e6623  wsi_slice.gds
   32bbd4002f672c177fc68587430e7041b455215aeb785a387669e90ab74d4901  wsi_slice.lef
   4264749fcec2f5a682586d85b32aadb63679ac12610003f0d211c6f4b3d75774  wsi_slice.v
   df9b932740ed7d96f1dd5ab305023a204cebf47804273276d010ee0610e5f3e2  wsi_slice.spef
   8d4d8a700ad8ad6b759e04385864cb988413cf60d7ec2b7ecb22449491045455  wsi_slice_SS.lib
   cd2ead55bcf360c496040c914af29771bc267b13ad1aaff0ca344d63902c2bea  wsi_slice_TT.lib
   3aa2f40bc2598c341e1a0c2231b8c996c7aa979d4fceda49045b19cd221200af  wsi_slice_FF.lib
   0963b904190bd2d09c71d24441373ce71d0191f4826deb1671e69228ee384c43  wsi_slice_func.sdc
   6f35a77e14d9da89bbd5d4ace446b5b670abccbd7e9d99fe97a577b30a05e1c5  wsi_slice_shift.sdc
   31512104c6d4634d70f621a863eeb2eab69f68ed7f089197e972e5e464b508ba  wsi_slice_mbist.sdc
   dee16f616c5e7e7edc452de8a86ec0254933160ce0ce0ccf5a27dfd1650ba3ce  wsi_slice_pins.csv
   66eb9f61f44e4e5644c01d343ba1cc0ffff270c5f5c296ab54e19e086ad30da2  test_map.csv
   2bfbc68b88537190e3e4b323012a0714daab8ee22c3830f33ce958c3a9f3391c  scan_map.csv
   6e905c6728217446345019f15f4c9b10c4df41ed31232b23a34d7a8ced1e53bc  test_map.rst
   becc8ae441a8b109dde279ac5409678a7bdc40dbfe9127aaead4cc5749775526  scan_chains.csv

   build/handoff/tile
   42249fc27aad321c6667106ef123f21b24a5dec4abb211a27687f04143c6e34c  wsi_tile.gds
   18b8b47b78d05dfde4d34b1f35d6a9cefc0ee5d89006b08f3579a7ca9ccefd3f  wsi_tile.lef
   b6933bb0c2cf2f6c05a68621513414300e807b46032cef60ab6b5adb686ba547  wsi_tile.v
   81a63bd95016dda07ab31ab4e11fe50551d3f2cca557481b7844f51213b219f2  wsi_tile.spef
   51a14aac74b51eab4f0a3f6a3843b079e4eb059c5cbbd8c49cb25252c5fc1429  wsi_tile_SS.lib
   8eaf3f09d139340f21cecd676734913daf479226296b5d88b98ae55ac5afcb07  wsi_tile_TT.lib
   8f24f9eadd2673ae8b21a280e15ad6944adec19924c267944bef20c8d9dcbd1d  wsi_tile_FF.lib
   e61e916ee65d0511784905d44a37babae1d8f54ed759d04e97ae43f360b40e26  wsi_tile_func.sdc
   c48584b8b0995b2726b622302ca9e6bd6a14112456390399fc9cb0fa29a35b0c  wsi_tile_shift.sdc
   eaa3e0e42bf6522ef0db50da37c94c85daf1b284ea216029c235d6b2d379ea84  wsi_tile_mbist.sdc
   ef51939b2b80714733a916ec98e0478dfb651c7e8a565b467c8c409ffc563e7d  wsi_tile_pins.csv
   66eb9f61f44e4e5644c01d343ba1cc0ffff270c5f5c296ab54e19e086ad30da2  test_map.csv
   2bfbc68b88537190e3e4b323012a0714daab8ee22c3830f33ce958c3a9f3391c  scan_map.csv
   6e905c6728217446345019f15f4c9b10c4df41ed31232b23a34d7a8ced1e53bc  test_map.rst
   becc8ae441a8b109dde279ac5409678a7bdc40dbfe9127aaead4cc5749775526  scan_chains.csv

6 Picture
=========

The routed tile, M2 to M7, drawn from this build's GDS by ``make
readme-picture``, is ``doc/tile_layout.png``.

.. image:: ../doc/tile_layout.png
   :width: 150

7 After the release run
=======================

These ran in the working tree on the layouts of commit 61b617a, which
the run rebuilt byte for byte, and not inside ``make signoff``.

- ``make model``: 10 passed, 0 failed (3 models, 7 seeded faults).
- ``tests/cases/overrun/run_cases.sh``: every one of the 11 cases passed
  alone on the committed sources.
- ``make hold-gap``, ``make macro-slack`` and ``make hold-ports``: the
  figures of the recovery record.
- ``make view-changes`` against release 1.1's slice views: every table
  in both, the minimum period of core_clk from 888.5 to 841.6 ps at SS.
- ``make drc-draws-slice``: each of the five further draws passed the
  deck, but the project's count of distinct windows stopped, since it
  placed two of the sign-off run's 36 windows on one place of its grid.
  The count is therefore not given, and the tile had no further draw.
