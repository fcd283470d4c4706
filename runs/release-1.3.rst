..
   =====================================================================
   release-1.3.rst      Release build with spare cells and drills
   =====================================================================

##########################
Release 1.3
##########################

1 Run
=====

Release 1.3 was built from a clean clone of commit 4cff6c3, with an empty
build folder and a copy of the locked files beside the tree, by ``make
signoff`` and then ``make handoff`` in the same tree. ``make signoff``
synthesized both levels from the RTL, laid them out to GDS with their
spare cells, built both drills of the metal-only stage on those
layouts, ran the four sign-off configurations under the release bars
(``--release``), each with its record check against
``runs/signoff.csv``, and then the own checks. The DEF files and
netlists of both levels and both drills equal those of the working
build from which ``runs/signoff.csv`` was written, byte for byte.

The verdict lines are these.

.. code-block:: text

   slice: SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tile: SIGNOFF PASS tile: 31 passed; not applicable: frozen, antenna, rebuilt
   slice-crc-seen: SIGNOFF PASS slice-crc-seen: 30 passed; not applicable: antenna, rebuilt, levels, faults
   tile-map-lock: SIGNOFF PASS tile-map-lock: 32 passed; not applicable: antenna, rebuilt
   metal_only: PASS                                                    (slice drill)
   metal_only: PASS                                                    (tile drill)
   SCAN SHIFT PASS slice: 14 chains, 750 cycles
   SCAN SHIFT PASS tile: 113 chains, 762 cycles
   7 passed, 0 failed                                                  (target checks)
   flat: PASS at SS, setup and hold met in every mode and the arrivals within 15.0 ps
   flat: PASS at FF, setup and hold met in every mode and the arrivals within 15.0 ps
   xprop_check: no control output unknown after reset
   eb_depth_check: every depth holds one flit a cycle within 12 cycles
   81 passed, 0 failed                                                 (floorplan check)
   crc_seen released: fail
   crc_seen drilled: pass
   map_lock released: fail
   map_lock drilled: pass
   signoff: 13 passed, 0 failed
   handoff exit 0 after 19 s

Release 1.3 is signed off at both levels, and both drills are signed off
as metal-only changes of the released layouts.

2 Wall times
============

The wall time of each step is given in the following table. The stages
ran at 8 threads and the sign-off runs at 8 cores on a machine of 15,
beside two DRC draws of the tile at 4 cores and, for the last 15
minutes, a CI run.

==========================================  ========
Step                                        Seconds
==========================================  ========
Synthesis, layout of both levels and both   305
drills, GDS and views
of which slice place, clock, route, ECO     7, 21, 26, 9
of which tile place, clock, route, ECO      6, 72, 18, 41
of which slice and tile metal-only ECO      11, 13
Sign-off run of the slice                   655
Sign-off run of the tile                    1,493
Sign-off run of the slice drill             608
Sign-off run of the tile drill              1,524
Scan shift, test map, target checks         129, 13, 16
Flat timing, both corners                   350
Four-state reset check                      1
Elastic buffer depths                       420
Floorplan check                             12
Drill cases                                 4
Spare report                                23
``make signoff``, total                     5,553
``make handoff``                            19
==========================================  ========

3 Main figures
==============

The figures of the release build are given in the following table
beside release 1.2's. Spares and ties are counted apart. The hold
buffers were counted by ``make layout-cells`` on the working build,
whose layouts this run rebuilt byte for byte.

==================================  ====================  ====================  =====================
Figure                              Release 1.2           Release 1.3           Bound for 1.3
==================================  ====================  ====================  =====================
Setup, slice / tile / flat          +170.8 / +87.4 /      +179.8 / +84.5 /      at least +120.1 /
                                    +90.9 ps              +85.3 ps              +31.9 / +44.1 ps
Hold, slice / tile / flat           +3.8 / +2.2 /         +7.5 / +6.2 /         >= 0
                                    +8.5 ps               +10.1 ps
Slice hold buffers                  391                   472                   at most 1,000
Tile level hold buffers             54                    235                   at most 400
core_clk mean register arrival, SS  392.4 ps              367.1 ps              at most 400 ps
Arrival spread, SS / FF             6.5 / 12.8 ps         10.3 / 10.0 ps        within 15 ps
Slice logic power, TT               10.46 mW              10.45 mW              at most 10.6 mW
Whole tile logic power              87.5 mW               87.5 mW               at most 88.5 mW
Static drop, slice VDD / VSS        0.43% / 0.31%         0.43% / 0.31%         0.5%
Static drop, tile VDD / VSS         2.07% / 2.24%         2.07% / 2.24%         2.5%
SLVT, slice / tile / whole tile     0.4 / 6.2 / 0.9%      0.6 / 6.5 / 1.1%      at most 35%
Scan chains                         113, 343 to 349       113, 343 to 349       600, within 10%
Collars from their macros           4.8 to 5.4 um         4.8 to 5.4 um         12 um
Cells, slice / tile level / all     13,789 / 10,497 /     13,881 / 10,325 /
                                    120,809               121,373
Spares and ties, slice / tile       none                  270 and 30 / 216
                                                          and 63
Coverage, lines / branches          100% / 100%           100% / 100%           90%
Mutants, slice all / control        100% / 95%            100% / 95%            85% / 70%
Mutants, tile all / control         96.7% / 100%          96.7% / 100%          85% / 70%
Throughput, latency, memory test    1,000, 9, 1,299       1,000, 9, 1,299       1,000, 12, 3,000
==================================  ====================  ====================  =====================

The whole tile's logic power is eight slices' 10.445 mW and the tile
level's 3.904 mW, 87.46 mW. Each level's power is the sign-off power at
the TT workload without the macros (slice 25.512 less 15.067 mW, tile
208.001 less 204.097 mW). The surviving mutants are number 90 in the
slice and number 27 in the tile, as in every release.

4 Drills
========

The drills' results in this run are given in the following table. The
Spare cells and drills record, section 5, gives the spares taken, the
nets rerouted and the stage's slack before and after.

=================================  ============================  ============================
Figure                             Slice, CRC_SEEN               Tile, MAP_LOCK
=================================  ============================  ============================
Test, released / drilled sources   fail / pass                   fail / pass
Verdict, release bars              SIGNOFF PASS                  SIGNOFF PASS
frozen                             base layers, pins, pin        base layers, pins, pin
                                   order, outline, V5 to M9      order, outline, V6 to M9
Cells added / moved                0 / 0                         0 / 0
Nets rerouted                      24                            16
Setup WNS, SS                      +177.0 ps (slice +179.8)      +84.5 ps (tile +84.5)
Hold WNS, FF                       +8.8 ps (slice +7.5)          +6.2 ps (tile +6.2)
Gate simulation of its test        passed from 4 starts          passed from 4 starts
=================================  ============================  ============================

5 Worst paths
=============

The worst paths of each level and mode are given in the following
table, from the sign-off reports of the run. The func and mbist modes
give the same worst paths.

=====  ===========  =====  ===============  ==========================================================
Level  Mode         Check  Slack            Path
=====  ===========  =====  ===============  ==========================================================
Slice  func, mbist  Setup  +179.8 ps (SS)   ``receiver.flit[224]`` into ``checking.partial[110]``
Slice  func, mbist  Hold   +7.5 ps (FF)     ``csr_valid`` into ``registers.request``
Slice  shift        Setup  +5,531.3 ps      in a 10 ns period, ``merge_release`` into
                           (SS)             ``staging.read_address[6]``
Slice  shift        Hold   +7.5 ps (FF)     the same ``csr_valid`` path
Tile   func, mbist  Setup  +84.5 ps (SS)    slice 0's ``merge_announce`` into the merge's
                                            ``credit_count_q[5]``
Tile   func, mbist  Hold   +6.2 ps (FF)     ``link_flit[1987]`` into slice 6
Tile   shift        Setup  +782.4 ps (SS)   in a 10 ns period, the register port's address into
                                            the bridge's ``csr_valid_q[1]``
Tile   shift        Hold   +6.2 ps (FF)     ``link_flit[1987]`` into slice 6
=====  ===========  =====  ===============  ==========================================================

6 Hand-off
==========

The SHA256SUMS of the two hand-off folders are these. Against release
1.2's hand-off, both LEF files, both pin files, all six SDC files, the
scan map and the chain report are the same, the spare lists are new,
and every other file differs.

.. code-block:: text

   build/handoff/slice
   cdac95f5c42f23d4038d50df24f72f2f22137266a9cb3c01ca70ae7830354b3d  wsi_slice.gds
   32bbd4002f672c177fc68587430e7041b455215aeb785a387669e90ab74d4901  wsi_slice.lef
   74045f05f9a9a20d154b30da76e60f270b4a4f3cd554ddceee3484c306732494  wsi_slice.v
   ed3e4d8d62195f2a887fcab39c4a87151b95557406ad9e68ecdc5251a58af8d4  wsi_slice.spef
   9f78220bc09272dd22aab7fc1dce4e745b1b7aec160926ec9153aa4a668b264b  wsi_slice_SS.lib
   c7691bb8993ebfee8bd3989483ff9b5b3d538290ef25b551f2c394c5dd7bfdd5  wsi_slice_TT.lib
   48365b92bca59025f8ff6e852605155a2609247a96ae9b055e0586e863dd3409  wsi_slice_FF.lib
   0963b904190bd2d09c71d24441373ce71d0191f4826deb1671e69228ee384c43  wsi_slice_func.sdc
   6f35a77e14d9da89bbd5d4ace446b5b670abccbd7e9d99fe97a577b30a05e1c5  wsi_slice_shift.sdc
   31512104c6d4634d70f621a863eeb2eab69f68ed7f089197e972e5e464b508ba  wsi_slice_mbist.sdc
   dee16f616c5e7e7edc452de8a86ec0254933160ce0ce0ccf5a27dfd1650ba3ce  wsi_slice_pins.csv
   93022030137e7282d5e1902d4a15e78e95a8970015d09c752ba3fe699ec18c0b  wsi_slice_spares.csv
   6122c75554afadad828fc2dc0ac9fdea4440aeee046bf0989ab45fa713536f83  test_map.csv
   2bfbc68b88537190e3e4b323012a0714daab8ee22c3830f33ce958c3a9f3391c  scan_map.csv
   73235c60000d2e583cace409a90d2a5b9f90e8c8a08df5da0c59baa57c90d1f2  test_map.rst
   becc8ae441a8b109dde279ac5409678a7bdc40dbfe9127aaead4cc5749775526  scan_chains.csv

   build/handoff/tile
   59e67a8c7296aa8237b216fa66d32aba2562dc1db9e69a05bde3720fb1cea305  wsi_tile.gds
   18b8b47b78d05dfde4d34b1f35d6a9cefc0ee5d89006b08f3579a7ca9ccefd3f  wsi_tile.lef
   1707f921a5c915c1531d43f4b96adc97656a05e9ced625034407e258f180feb5  wsi_tile.v
   43997b41b567be585ca531eaf3a3cd1643fe6ceef63d901a66650875229beba4  wsi_tile.spef
   af1e76eea68b3fe058991eda0381308dda9f19ebd9839658a67d4d24bb18246d  wsi_tile_SS.lib
   5b4d4ae68f5d76060d977934e71380b360bb48cebc66329f47b9d259db4345dc  wsi_tile_TT.lib
   e05e8219ef26d5245e73d2d216ca7dec436686aa2964a0f22a9ed12c1df72ce6  wsi_tile_FF.lib
   e61e916ee65d0511784905d44a37babae1d8f54ed759d04e97ae43f360b40e26  wsi_tile_func.sdc
   c48584b8b0995b2726b622302ca9e6bd6a14112456390399fc9cb0fa29a35b0c  wsi_tile_shift.sdc
   eaa3e0e42bf6522ef0db50da37c94c85daf1b284ea216029c235d6b2d379ea84  wsi_tile_mbist.sdc
   ef51939b2b80714733a916ec98e0478dfb651c7e8a565b467c8c409ffc563e7d  wsi_tile_pins.csv
   0bdbfc1a908af50ed3cb155f69fac3ea314276b05c98a45b4fb9abdb99381272  wsi_tile_spares.csv
   6122c75554afadad828fc2dc0ac9fdea4440aeee046bf0989ab45fa713536f83  test_map.csv
   2bfbc68b88537190e3e4b323012a0714daab8ee22c3830f33ce958c3a9f3391c  scan_map.csv
   73235c60000d2e583cace409a90d2a5b9f90e8c8a08df5da0c59baa57c90d1f2  test_map.rst
   becc8ae441a8b109dde279ac5409678a7bdc40dbfe9127aaead4cc5749775526  scan_chains.csv

7 Picture
=========

The routed tile, M2 to M7, drawn from this build's GDS by ``make
readme-picture``, is ``doc/tile_layout.png``.

.. image:: ../doc/tile_layout.png
   :width: 150

8 After the release run
=======================

These ran in the working tree on the layouts of commit 6d8e0f1, which
the run rebuilt byte for byte, and not inside ``make signoff``.

- ``make drc-draws-slice``: five further draws, each passed the deck.
  With the sign-off run's own, six draws of 36 windows cover 6,569 um2,
  85.8% of the slice's die, and 96.6% of its standard-cell area lies
  inside them.
- ``make drc-draws-tile``: two further draws, each passed the deck.
  Three draws of 170 windows cover 35,316 um2, 43.6% of the tile's die,
  and 96.0% of the tile level's standard-cell area lies inside them.
- ``make layout-cells`` and ``make hold-ports``: the hold buffers of
  section 3.
- ``make drill-pictures``: the pictures of the Spare cells and drills
  record.
