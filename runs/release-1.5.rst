..
   =====================================================================
   release-1.5.rst      Release build of the narrow outline
   =====================================================================

##########################
Release 1.5
##########################

1 Run
=====

Release 1.5 was built in two clean clones, each with an empty build
folder and a copy of the locked files beside the tree.

- The standard outline from commit 1c1f71a, by ``make signoff`` and
  then ``make handoff``. ``make signoff`` synthesized both levels from
  the RTL with the 1.0 GHz constraints, laid them out to GDS with
  core_clk at 909 ps, built both drills on those layouts, ran the four
  sign-off configurations under the release bars (``--release``), each
  with its record check against ``runs/signoff.csv``, and then the own
  checks.
- The narrow outline from commit d5f6509, by ``make narrow`` and then
  ``make narrow-handoff``, and ``make OUTLINE=narrow timing-1ghz``
  after them in the same tree. ``make narrow`` synthesized both levels
  into ``build/narrow``, laid them out to GDS, ran ``slice-narrow`` and
  ``tile-narrow`` under the release bars with the record check, and the
  own checks but the drills' and the depth check.

Commit d5f6509 adds to 1c1f71a the narrow outline's sign-off record (its
rows of ``runs/signoff.csv`` and the tile's pad feed points in
``signoff/tile-narrow.toml``), its trial record, documents, and one
makefile change: ``SLICE_VIEW_DIR`` is assigned from the outline's build
folder instead of defaulted, since a first ``make narrow`` from commit
1ac0822 passed the standard's slice views to the narrow tile's
floorplan, which stopped on the missing ``build/slice/abstract`` after
143 s. The standard build reads the same ``SLICE_VIEW_DIR`` from both
commits and none of the other files but ``runs/signoff.csv``, whose
standard rows are unchanged; it was not run again from d5f6509. Both ran
side by side on a machine of 15 cores, each stage at 8 threads and each
sign-off run at 8 cores. A first ``make signoff`` of the standard
outline, from commit f7f3620, had stopped after 572 s at the tile
drill's metal-only stage, which the outline table's default sent to
``build/map-lock/slice`` for the slice's views; commit 1c1f71a restored
that default, and the standard build above was started afresh from it.

The verdict lines are these.

.. code-block:: text

   standard outline, make signoff (exit 0 after 10,946 s)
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
   make handoff exit 0 after 39 s

   narrow outline, make narrow (exit 2 after 5,032 s)
   slice-narrow: SIGNOFF PASS slice-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tile-narrow: SIGNOFF PASS tile-narrow: 31 passed; not applicable: frozen, antenna, rebuilt
   SCAN SHIFT PASS slice: 14 chains, 750 cycles
   SCAN SHIFT PASS tile: 113 chains, 762 cycles
   7 passed, 0 failed
   flat: FAIL at SS, 1 misses: SS arrival spread 15.4 ps
   flat: PASS at FF, setup and hold met in every mode and the arrivals within 15.0 ps (its log; the
         make rule keeps a corner's report only when both pass)
   xprop_check: no control output unknown after reset
   81 passed, 0 failed
   signoff: 8 passed, 1 failed, misses: flat-timing
   make narrow-handoff exit 0 after 46 s
   make OUTLINE=narrow timing-1ghz exit 0 after 977 s (slice and tile SIGNOFF PARTIAL, every check of the
         timing group passed)

The standard outline of release 1.5 is signed off at both levels at
909 ps, and both drills are signed off as metal-only changes of its
layouts. Both levels of the narrow outline gave SIGNOFF PASS under the
release bars at 909 ps, and every own check passed but flat timing,
which met setup and hold and missed the arrival spread at SS (section
4.1): the narrow outline is not signed off in full.

2 The standard outline against release 1.4
==========================================

The standard hand-off equals release 1.4's byte for byte: every line of
both SHA256SUMS files is the one in the Release 1.4 record (section 8
below lists them once). The synthesized netlists, final DEF, GDS,
netlist, SPEF and slice views of both levels, and both drills' final
DEF, also equal those of release 1.4's build. The standard outline is
therefore release 1.4's layout, not a new one, and its figures are those
of the Release 1.4 record. The narrow build's synthesized netlists equal
the standard's byte for byte.

3 Wall times
============

The wall time of each step is given in the following table. The stages
ran at 8 threads and the sign-off runs at 8 cores, both builds side by
side on a machine of 15 cores, with CI runs and a 1,000 ps run beside
them at times, so the figures are longer than alone.

==========================================  ==============  ==============
Step                                        Standard (s)    Narrow (s)
==========================================  ==============  ==============
Synthesis, both layouts, views (and drills  628             377
for the standard)
of which slice place, clock, route, ECO     11, 41, 51, 22  8, 30, 31, 6
of which tile place, clock, route, ECO      17, 194, 31, 76 8, 135, 24, 88
of which slice and tile metal-only ECO      15, 22          --
Sign-off run of the slice                   906             1,079
Sign-off run of the tile                    2,536           2,404
Sign-off run of the slice drill             1,125           --
Sign-off run of the tile drill              2,624           --
Scan shift, test map, target checks         338, 27, 24     270, 22, 23
Flat timing, both corners                   807             778
Four-state reset check                      1               3
Elastic buffer depths                       1,865           --
Floorplan check                             23              28
Drill cases                                 6               --
Spare report                                36              48
``make signoff`` or ``make narrow``, total  10,946          5,032
Hand-off                                    39              46
``make OUTLINE=narrow timing-1ghz``         --              977
==========================================  ==============  ==============

CI on commit d5f6509, from a clean clone with an empty home folder,
passed all 14 steps in 1,032 s beside the standard build's last hour
(the earlier CI run on commit 12e6be7 took 991 s beside other runs), and
the elastic buffer depth check is no longer among them.

4 Bounds of the narrow outline
==============================

The figures of the narrow release build are given in the following
table beside release 1.4's standard figures, with the bounds of the
request. Power is at the TT workload at 909 ps without the macros. Hold
buffers were counted by ``make OUTLINE=narrow layout-cells`` on the
working build, whose layouts the release build rebuilt byte for byte.

==================================  ====================  ====================  =====================
Figure                              Release 1.4,          Release 1.5, narrow   Bound, narrow
                                    standard
==================================  ====================  ====================  =====================
Setup at SS, func and mbist:        +99.4 / +67.3 /       +85.7 / +69.3 /       >= 0
slice / tile / flat                 +64.2 ps              +65.6 ps
Setup in shift: slice / tile        +5,596 / +638 ps      +5,584 / +696 ps      >= 0
Hold, SS, TT and FF, every mode:    +7.0 / +8.0 /         +6.4 / +7.3 /         >= 0
slice / tile / flat, each at FF     +8.6 ps               +7.8 ps
Slice / tile level hold buffers     497 / 192             391 / 136             at most 1,000 / 400
core_clk mean register arrival, SS  370.5 ps              381.1 ps              at most 400 ps
Arrival spread, SS / FF             11.7 / 10.5 ps        15.4 / 11.0 ps,       within 15 ps
                                                          missed at SS
Slice logic power                   11.57 mW              11.57 mW              at most 11.66 mW
Whole tile logic power              96.90 mW              96.88 mW              at most 97.35 mW
Static drop, slice VDD / VSS        0.36% / 0.39%         0.28% / 0.32%         0.5%
Static drop, tile VDD / VSS         2.17% / 2.34%         1.72% / 2.43%         2.5%
Slice utilization, freeze measure   53%                   60% (3,836.6 um2 of   60%, die goals of the
                                                          6,394 um2)            lock
Slice / tile die area               7,653.0 / 80,911 um2  6,775.9 / 72,326 um2  6,700 to 6,780 /
                                                                                71,580 to 72,330 um2
Global route overflow, both levels  0 / 0                 0 / 0                 0
SLVT, slice / tile / whole tile     0.4 / 6.1 / 0.9%      0.3 / 7.3 / 0.9%      at most 35%
Spares, slice / tile level          270 (1.94%) / 216     270 (1.96%) / 216     about 2%, at least
                                    (2.02%)               (2.16%)               1.5%
Spare reach, flop, slice / tile,    26.3 / 14.7 um,       23.9 / 15.0 um,       30 / 40 um
and cell, slice / tile              24.2 / 38.1 um        21.8 / 37.7 um
Collars from their macros           4.7 to 5.2 um         4.5 to 5.3 um         12 um
Scan chains                         113, 343 to 349       113, 343 to 349       600, within 10%
Floorplan check                     81 passed             81 passed             each outline's own
                                                                                utilization
==================================  ====================  ====================  =====================

The whole narrow tile's logic power is eight slices' 11.568 mW and the
tile level's 4.340 mW, 96.88 mW: the slice's sign-off power of
26.643 mW less 15.075 mW of macros, and the tile's 217.481 mW less
213.141 mW. The narrow tile's VSS drop peaks at slice 0's load point,
(72.8, 470.1) um; with the standard's 1.8 um M8 and M9 straps the first
sign-off run of the narrow tile read 2.516% there, and with the 2.0 um
straps of commit f7f3620 2.43%. Scan shift ran through every chain of
the narrow layouts (section 1). Every bound is met but one: the arrival
spread at SS, 15.4 ps against 15 ps, which section 4.1 gives.

4.1 The arrival spread of the narrow tile
-----------------------------------------

Flat timing of the narrow release layouts met setup and hold in every
mode at both corners (setup +65.6 ps at SS, hold +7.8 ps at FF) and the
spread at FF (11.0 ps), but read the mean arrivals at SS as given in
the following table, a spread of 15.4 ps, and so failed; ``make
narrow`` therefore counted one miss, ``flat-timing``.

=========  ==========================  ==========================
Group      1.8 um straps (n-tile 1)    2.0 um straps (release)
=========  ==========================  ==========================
Slice 0    377.2 ps                    370.0 ps
Slice 1    378.1 ps                    372.5 ps
Slice 2    381.3 ps                    372.9 ps
Slice 3    380.4 ps                    373.3 ps
Slice 4    382.6 ps                    372.7 ps
Slice 5    381.3 ps                    372.9 ps
Slice 6    378.9 ps                    370.0 ps
Slice 7    377.7 ps                    366.6 ps
Spine      387.3 ps                    382.0 ps
Spread     10.1 ps                     15.4 ps
=========  ==========================  ==========================

The first narrow tile, with the standard's straps, read 10.1 ps. The
wider M8 and M9 straps change the M7 to M8 via arrays over the tile,
and so the routes of the clock legs, which run on M7: the slice legs
came out 5 to 11 ps earlier and the spine 5 ps earlier. The ECO stage's
balance, on its own extracted estimate, read a spread of 13.5 ps at SS
and 14.3 ps at FF, padded the slice legs and left them 0.2 to 6.4 ps
from its target (legs 0 and 7 the furthest); flat timing, with the
slices' own netlists and parasitics, reads the spine 15.4 ps after
slice 7. No
attempt to close this bound was made in this release: each needs the
tile's layout, its sign-off run and a clean release build again, which
did not fit the time that was left. The bound stays missed at 15.4 ps,
and the narrow outline is not signed off in full.

5 Trial and final floorplan figures
===================================

The narrow trial record's figures at placement are given in the
following table beside the final layout's.

===============================  ==========================  ==========================
Figure                           Trial, placed               Final
===============================  ==========================  ==========================
Slice utilization                61.9%                       63.3% as routed
West band, 27.19 um              734.4 um2, 55.6%            781.6 um2, 59.2%
Macro row, 67.82 um              770.1 um2, 51.2%            790.7 um2, 52.6%
East band, 36.76 um              1,086.1 um2, 60.8%          1,111.2 um2, 62.2%
Slice setup, SS                  +66.6 ps (ideal clocks)     +85.7 ps (sign-off)
Slice hold                       +16.4 ps (ideal clocks)     +6.4 ps at FF (sign-off)
Tile setup, SS                   +74.5 ps (ideal clocks)     +69.3 ps (sign-off)
Global route, edges over         0 and 0                     0 and 0
Spine fence                      2,907.9 um2, 11.6% filled   the same fence
===============================  ==========================  ==========================

The band figures count cell area by cell centre
(``scripts/band_density.py``); the final layout adds the clock tree and
hold repair (standard final: 47.7%, 45.2% and 53.5%).

6 The 1.0 GHz parts
===================

``make OUTLINE=narrow timing-1ghz`` ran sign-off's timing group on the
narrow release layouts of both levels with core_clk at 1,000 ps, in the
narrow release tree after ``make narrow-handoff``, as release 1.4 did on
the standard layouts. Every check of the group passed at both levels:
slack, clocks, electrical, sdc, constrained, exceptions, corners and
parasitics (8 at each level), with the verdict SIGNOFF PARTIAL that a
run of one group gives; it took 977 s for both. The worst setup and
hold slack by mode and corner are given in the following table; mbist
reads as func.

=====  ======  ==========  ==========  ==========  ========  ========  ========
Level  Mode    Setup SS    Setup TT    Setup FF    Hold SS   Hold TT   Hold FF
=====  ======  ==========  ==========  ==========  ========  ========  ========
Slice  func    +176.7 ps   +255.4 ps   +289.3 ps   +26.3 ps  +15.0 ps  +6.4 ps
Slice  shift   +5,583.8    +5,700.7    +5,749.8    +26.3 ps  +15.0 ps  +6.4 ps
Tile   func    +129.6 ps   +267.3 ps   +306.8 ps   +33.6 ps  +16.1 ps  +7.3 ps
Tile   shift   +786.7 ps   +858.0 ps   +893.5 ps   +33.6 ps  +16.1 ps  +7.3 ps
=====  ======  ==========  ==========  ==========  ========  ========  ========

The slice's worst setup path at 1,000 ps is the same CRC path as at
909 ps, and the tile's is ``scan_in[8]`` into slice 0 against the
400 ps test port budget. The narrow layouts therefore also serve the
1.0 GHz parts in timing, by this run. The arrival spread of section 4.1
does not depend on the period. Power at 1.0 GHz was not run.

7 Worst paths
=============

The worst paths of each narrow level and mode are given in the
following table, from the sign-off reports of the narrow release run.
The func and mbist modes give the same worst paths. The standard
outline's are release 1.4's (Release 1.4 record, section 7).

=====  ===========  =====  ===============  ==========================================================
Level  Mode         Check  Slack            Path
=====  ===========  =====  ===============  ==========================================================
Slice  func, mbist  Setup  +85.7 ps (SS)    ``receiver.flit[224]`` into ``checking.partial[110]``
Slice  func, mbist  Hold   +6.4 ps (FF)     ``scan_in[13]`` into ``second_station.flit[295]/SI``
Slice  shift        Setup  +5,583.8 ps      in a 10 ns period, ``csr_valid`` into
                           (SS)             ``registers.sequence_write[4]``
Slice  shift        Hold   +6.4 ps (FF)     the same ``scan_in[13]`` path
Tile   func, mbist  Setup  +69.3 ps (SS)    the bridge's ``addr_q[1]`` into slice 7's ``csr_addr[1]``
Tile   func, mbist  Hold   +7.3 ps (FF)     ``reg_addr[13]`` into the register port's
                                            ``hold_addr_q[13]``
Tile   shift        Setup  +695.7 ps (SS)   the port's ``hold_wdata_q[3]`` into the bridge's
                                            ``wdata_q[3]``
Tile   shift        Hold   +7.3 ps (FF)     the same ``reg_addr[13]`` path
=====  ===========  =====  ===============  ==========================================================

8 Hand-off
==========

The standard hand-off's SHA256SUMS files equal those of the Release 1.4
record, section 8, line for line (compared by ``diff`` with release
1.4's build and by script with the record); they are not repeated here.
The narrow hand-off's are these. Against the standard hand-off, the
SDC files are the same, being the same constraints; every other view
is the narrow layout's own.

.. code-block:: text

   build/narrow/handoff/slice
   66639b1ee2012f27844d366c1823f0f275c1f13752d72d5cbd7b2b0185db61c5  wsi_slice.gds
   cceaeac1aa36871ef9e2d74f14e10db7edbd809b37dd354c1f54e17dd1bd5d56  wsi_slice.lef
   55dfb1a7d946a49594e2a3c9f548d374bbf010f5e9e8edce288bcb050fb08f3e  wsi_slice.v
   e7b490ef1da7b18af071f54d7381cd52c14b068521109eb2b4d50eeaafc2275f  wsi_slice.spef
   f02606267db2a391c470c52ec35632b079bcf46eff2524d2174f29a556681cd0  wsi_slice_SS.lib
   928345cd5c84e157d9e887911f5e5a814b80966440aaacd0654f629aa98b4d5b  wsi_slice_TT.lib
   00dfe8f7ff6bc6dbf7de1e6c939df3cb377fc9aa3a77d7351ff9d7ffa2e59b69  wsi_slice_FF.lib
   54b549c5148ee0f04f1670929de581779d2ba4c2de0a1a4b126dfec67b7b2194  wsi_slice_func.sdc
   a21178524b869e7437e383f76f8badda252c557790b3b9427bd7b91775a75380  wsi_slice_shift.sdc
   2b4f8287c88753e268d8ba94802ee429c7e5777694c6f5fb3c44187d12216723  wsi_slice_mbist.sdc
   0582323ebe4c32f3e737862fc1fade476a22dcc5e81e42a85a0a7827b7d77276  wsi_slice_pins.csv
   21e3e0c39f582d56a710445f7f2e4c2886933767bacf3b2a14edf01cd3296383  wsi_slice_spares.csv
   901bc076f93a9d36cd06edbcfcc6c0697af5563cbdec0ad845d859a1f1bbf5d9  test_map.csv
   06532aa480967906b3e7698f528279ed1694e35b24acac9d0e5c758d1ff00b32  scan_map.csv
   f403ef5703a5381023636175c5006c5d1ad08135356f63810808630d6cd87aab  test_map.rst
   ec102f15926dcb9c6d883570391339660c16ff12876dcb7b99f6b5d690a66c15  scan_chains.csv

   build/narrow/handoff/tile
   39c1cb78d8adc29cdba70130e126c3b59efd5b92ceb841a2b4a3d3e8c93ea6da  wsi_tile.gds
   d1707f79150b0ae8244d5fe8c4c4a852214115d3adceeff74ecd21643d3425b6  wsi_tile.lef
   221d4e974e2a25a4b01049768edf1e942bcc12af20981687ceb1b4db83947b9e  wsi_tile.v
   95ea041d05412acacb29f2a4bb5b8c968435e93bd1ec4ba1e039c62855c7ed59  wsi_tile.spef
   8d08f249d3f976abc7978f41925a18a681f82fa0cc48fc9a27df4f9013f15245  wsi_tile_SS.lib
   7cd50948fa6fac4474059cd7c3db05a285b5ff12c09a1d72f564f5bdaa9b8de8  wsi_tile_TT.lib
   fd3e9051a907e074a081f06cae2d88b454e5d39f35ecb84f7d0cd0b0cb4e8208  wsi_tile_FF.lib
   5dc111e7489803a6d12ba2dd418f8fdfaa4ee8c5b1997aaf13ef96bfc1107c50  wsi_tile_func.sdc
   9d6b1fa1e16efdf4ba23a427a28b2f185407f9ec20666c8f1987f03f56b2f1e3  wsi_tile_shift.sdc
   ba37dda97370b65522b8aefb09636bdb0396013c21c7af144a85b661895a7402  wsi_tile_mbist.sdc
   55bc88559633b6e7d7cc87f4bde6d29d9c32f19cc42a62a7f01e5a18a5769b06  wsi_tile_pins.csv
   b9beb8c8a42eeb665feb5e4b1aaf2a09223bd4b42553ed1d0e8e2f87cd3353e5  wsi_tile_spares.csv
   901bc076f93a9d36cd06edbcfcc6c0697af5563cbdec0ad845d859a1f1bbf5d9  test_map.csv
   06532aa480967906b3e7698f528279ed1694e35b24acac9d0e5c758d1ff00b32  scan_map.csv
   f403ef5703a5381023636175c5006c5d1ad08135356f63810808630d6cd87aab  test_map.rst
   ec102f15926dcb9c6d883570391339660c16ff12876dcb7b99f6b5d690a66c15  scan_chains.csv

9 Pictures
==========

The routed standard tile (left, ``doc/tile_layout.png``) and the routed
narrow tile (right, ``runs/release-1.5-narrow-tile.png``), M2 to M7 at
the same scale, drawn from the release builds' GDS by
``scripts/gds_picture.py``.

.. image:: ../doc/tile_layout.png
   :width: 150

.. image:: release-1.5-narrow-tile.png
   :width: 134

10 Not run
==========

No drill was built on the narrow outline and no metal-only change was
run on it. The elastic buffer depth check ran in the standard build
alone; the narrow outline has the same RTL. The further DRC draws
(``make drc-draws``) were not run on either outline's layouts; the
sign-off runs' own draws passed. Timing by class on the final layouts
(``make timing-classes``) was not run on the narrow layouts; setup by
class was read at placement (narrow trial record, section 5).
