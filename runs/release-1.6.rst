..
   =====================================================================
   release-1.6.rst      Release build of the register bridge change
   =====================================================================

##########################
Release 1.6
##########################

1 Run
=====

Release 1.6 was built from commit 2f2b6e6 in two clean clones, each with
an empty build folder and a copy of the locked files beside the tree.

- The standard outline by ``make signoff``, then ``make handoff`` and
  ``make timing-1ghz`` in the same tree. ``make signoff`` synthesized
  both levels from the RTL with the 1.0 GHz constraints, laid them out
  to GDS with core_clk at 909 ps, built the slice drill on the slice,
  ran the three sign-off configurations under the release bars
  (``--release``), each with its record check against
  ``runs/signoff.csv``, and then the own checks.
- The narrow outline by ``make narrow``, then ``make narrow-handoff``
  and ``make OUTLINE=narrow timing-1ghz``, which do the same for
  ``slice-narrow`` and ``tile-narrow`` in ``build/narrow``, without the
  drill and the depth check.

Both ran side by side on a machine of 15 cores, each stage at 8 threads
and each sign-off run at 8 cores. The verdict lines are these.

.. code-block:: text

   standard outline, make signoff (exit 0 after 3,687 s)
   metal_only: PASS
   slice: SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tile: SIGNOFF PASS tile: 31 passed; not applicable: frozen, antenna, rebuilt
   slice-crc-seen: SIGNOFF PASS slice-crc-seen: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SCAN SHIFT PASS slice: 14 chains, 750 cycles
   SCAN SHIFT PASS tile: 113 chains, 780 cycles
   7 passed, 0 failed
   flat: PASS at SS, setup and hold met in every mode and the arrivals within 15.0 ps
   flat: PASS at FF, setup and hold met in every mode and the arrivals within 15.0 ps
   xprop_check: no control output unknown after reset
   eb_depth_check: depths 2 3 4 5 6 each hold one flit a cycle within 12 cycles
   81 passed, 0 failed
   crc_seen released: fail
   crc_seen drilled: pass
   signoff: 12 passed, 0 failed
   make handoff exit 0 after 18 s
   make timing-1ghz exit 0 after 377 s (slice and tile SIGNOFF PARTIAL, every check of the
         timing group passed)

   narrow outline, make narrow (exit 0 after 2,288 s)
   slice-narrow: SIGNOFF PASS slice-narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tile-narrow: SIGNOFF PASS tile-narrow: 31 passed; not applicable: frozen, antenna, rebuilt
   SCAN SHIFT PASS slice: 14 chains, 750 cycles
   SCAN SHIFT PASS tile: 113 chains, 780 cycles
   7 passed, 0 failed
   flat: PASS at SS, setup and hold met in every mode and the arrivals within 15.0 ps
   flat: PASS at FF, setup and hold met in every mode and the arrivals within 15.0 ps
   xprop_check: no control output unknown after reset
   81 passed, 0 failed
   signoff: 9 passed, 0 failed
   make narrow-handoff exit 0 after 19 s
   make OUTLINE=narrow timing-1ghz exit 0 after 385 s (slice and tile SIGNOFF PARTIAL, every check
         of the timing group passed)

Release 1.6 is signed off in both outlines: every level and the slice
drill gave SIGNOFF PASS under the release bars at 909 ps, with the
record check against ``runs/signoff.csv``, and every own check passed.
The one figure outside its bound, the narrow tile's mean register
arrival, is judged by no check (section 4).

2 The register bridge
=====================

The locked bench's ``core_reset`` run holds a case in which a write to
``GROUP_MAP`` is made during a core reset and cut by a cfg reset before
the core reset ends. On release 1.5's RTL (commit 82f7a29) with that
bench, ``make bench`` gave:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 68 s
           fail run/test=core_reset,seed=6: BENCH FAIL 1 errors in test core_reset, after:
           ERROR cycle 16611 (15116000): write made during a core reset and cut by a cfg
           reset before the core reset ended: read 00fac688 from 8000, expected 00b1a23e

The bridge held its pending flag clear for the whole core reset, so the
request existed only as the port's request level, which the cfg reset
cleared. The first mend (commit 90c784b) gave the pending flag and the
held request no reset, let the bridge capture during the reset, kept a
request whose level fell from raising an acknowledge, and discarded a
held request that the core reset's end found within 15 cycles of the
release of ``cfg_rst_n``, which clears the flag at power-up. The bench
passed all 16 runs, with coverage, mutants and the four-state check.

A directed and random simulation of the spine with the eight slices'
register blocks and a requester on cfg_clk, written for this change and
kept outside the project, then showed two faults of that mend.

- A request accepted by the port while the bridge held a cut one could
  itself be cut by a second cfg reset, and was never performed, since
  the bridge holds one request and the second existed only as the
  port's level (208 cases of the random run, all of this kind).
- A held request discarded at the end of a core reset was captured
  again from the request level that still stood in the port until the
  cfg reset's first edge, and performed once, where the interface
  specification discards it.

The second mend (commit 093a79f) holds the bridge's acknowledge level
high while it holds a cut request, so that the port accepts nothing
before it is performed, and blocks capture after a discard until the
request level has fallen. The same simulation, rebuilt on it, ran at
909 ps and 1 ns: 2,457 directed runs and 10,152 runs of a reset offset
sweep at each clock, 3,000 random seeds in Verilator (3.55 million
requests, 499,000 cut and 58,700 discarded at 909 ps), 1,000 seeds in
the four-state simulator, and power-up from random, all-ones and unknown
states. It found no request performed twice or lost, no acknowledge lost
or given to another request, no capture after a discard and no accept
while a cut request was held; reg_ack rose at most 6 and fell at most 2
cfg_clk cycles after ``reg_req`` was sampled. It also showed that the
discard bound had no margin at 12 cycles, where a 100 ps skew between
the reset pins, which the constraints allow up to a cycle, performed a
request at a lead of 11.98 cycles; the interface specification gives 11
cycles (commit df7e9c2). The bench, coverage and mutants (tile 29 of 30
and 20 of 20, the survivor in ``credit_return`` as before) passed on the
mended RTL. That simulation is not part of the project and was not run
on netlists.

3 The tile's clock balance
==========================

A first clean build of both outlines, from commit dfd79f7 with the first
mend, gave the flat timing misses of the following table. The ECO stage
rebalanced routed arrival spreads that were already within 15 ps, left
groups up to 8.7 ps from its target, and the nets of its new pads added
up to 5 ps once extracted.

============================  ==================  ==================
Spread, SS / FF               Standard            Narrow
============================  ==================  ==================
Routed, ECO stage's reading   9.9 / 12.5 ps       11.9 / 11.6 ps
After the ECO's balance       15.0 / 12.0 ps      15.9 / 14.6 ps
Flat timing                   15.6 / 12.3 ps      16.4 / 14.9 ps
Routed layout kept (flat)     10.0 / 12.7 ps      11.8 / 11.9 ps
============================  ==================  ==================

The stage now leaves a spread within 13 ps as routed (commit ccb8985,
``balance_spread`` in ``flow/tile/eco.tcl``). The release layouts, from
the second mend, routed over that at one corner each, so the stage
balanced both:

============================  ==================  ==================
Spread, SS / FF               Standard            Narrow
============================  ==================  ==================
Routed, ECO stage's reading   8.0 / 14.9 ps       15.2 / 10.6 ps
After the ECO's balance       13.7 / 12.5 ps      11.0 / 11.7 ps
Flat timing                   14.2 / 12.6 ps      11.6 / 12.0 ps
============================  ==================  ==================

Both balances raised the groups' arrivals. The narrow tile's target
came out at 400.2 ps at SS, since the spine's FF arrival lay 10.6 ps
ahead of the slices', and its mean register arrival rose to 403.8 ps
(section 4).

A narrow build from commit df7e9c2, before commit 2871577, failed its
floorplan check: timing-driven placement had drawn five of the spine's
slice reset stages and three release registers 37 to 52 um east of the
nearest spare flop cluster, and the check read 56.4 um against its
30 um reach. Placement now moves each spine register that lies beyond
20 um of every cluster centre towards the nearest one after global
placement. The narrow tile's reach is 22.8 um. The standard tile had no
register beyond the reach, and its layout from 2f2b6e6 equals the one
from df7e9c2 byte for byte (section 6).

4 Figures
=========

The figures of both release builds are given in the following table
beside release 1.5's. Power is at the TT workload at 909 ps without the
macros. Hold buffers were counted by ``make layout-cells`` on the
working builds, whose layouts the release builds rebuilt byte for byte.
Timing through the staging macros rests on their typical-only view with
a 10% derate and is an estimate on those paths.

==================================  ====================  ====================  =====================
Figure                              Release 1.5,          Release 1.6,          Release 1.6,
                                    standard / narrow     standard              narrow
==================================  ====================  ====================  =====================
Tile setup at SS, func and mbist    +67.3 / +69.3 ps      +31.6 ps              +69.6 ps
Flat setup at SS                    +64.2 / +65.6 ps      +25.3 ps              +64.9 ps
Tile setup in shift                 +638 / +696 ps        +665 ps               +652 ps
Tile hold, each at FF               +8.0 / +7.3 ps        +8.9 ps               +3.7 ps
Flat hold at FF                     +8.6 / +7.8 ps        +9.8 ps               +6.6 ps
Tile level hold buffers             192 / 136             339                   54
core_clk mean register arrival, SS  370.5 / 381.1 ps      388.4 ps              403.8 ps
Arrival spread, SS / FF             11.7 / 10.5 ps,       14.2 / 12.6 ps        11.6 / 12.0 ps
                                    15.4 / 11.0 ps
Tile power, TT workload             217.5 / 217.5 mW      217.5 mW              217.5 mW
Whole tile logic power              96.90 / 96.88 mW      96.94 mW              96.93 mW
Static drop, tile VDD / VSS         2.17 / 2.34%,         2.17% / 2.34%         1.72% / 2.43%
                                    1.72 / 2.43%
Synthesized tile level cells        1,907                 1,933                 1,933
Tile level placed cells, spares     10,719 / --           10,181                9,893
apart
Tile cell area                      1,035.5 / 975.5 um2   993.7 um2             968.9 um2
SLVT, tile level                    6.1 / 7.3%            6.9%                  6.7%
Spares, tile level                  216                   216 (2.12%)           216 (2.18%)
Spare reach, tile, flop / cell      14.7 / 38.1 um,       15.0 / 38.0 um        22.8 / 37.3 um
                                    15.0 / 37.7 um
Scan chains                         113, 343 to 349       113, 343 to 358       113, 343 to 358
==================================  ====================  ====================  =====================

The bounds are release 1.5's: setup and hold at or above zero, 400 tile
level hold buffers, a mean arrival of at most 400 ps, a spread within
15 ps, 97.35 mW of whole tile logic power, 2.5% of drop, 35% SLVT,
spares of at least 1.5% within 30 um of every flop and 40 um of every
cell, chains of at most 600 flops within 10%. Every bound is met but the
narrow tile's mean arrival, 403.8 ps. The longest chain, the spine's,
grew from 349 to 358 flops with the bridge's nine new scanned
registers, and the chains stay within 4.4% of one another. The whole tile's logic power is eight slices'
11.568 mW and the tile level's 4.391 mW (narrow 4.385 mW).

5 The slices against release 1.5
================================

The register bridge lies in the spine, and the slice's RTL, constraints
and flow did not change, so each outline's slice was built again to the
same bytes: in the slice hand-off folders, the GDS, LEF, netlist, SPEF,
Liberty at the three corners, SDC files, pin order and spare list equal
the Release 1.4 record's (standard) and the Release 1.5 record's
(narrow) line for line, as does ``test_map.csv``. ``scan_map.csv``,
``test_map.rst`` and ``scan_chains.csv`` cover the whole tile's chains
and differ, since the spine's chain grew by nine flops. In the tile
folders the LEF, pin order, SDC files and ``test_map.csv`` are also the
earlier releases'; the GDS, netlist, SPEF, Liberty and spare list are
new. The slice sign-off runs gave release 1.5's figures (slice setup
+99.4 ps and hold +7.0 ps, narrow +85.7 and +6.4 ps, 26.64 mW), and
their record checks passed unchanged.

6 Wall times
============

The wall time of each step is given in the following table, with the
first build of commit df7e9c2 beside it for the standard outline; both
release builds ran side by side on 15 cores, each stage at 8 threads
and each sign-off run at 8 cores.

==========================================  ==============  ==============  ==============
Step                                        Standard,       Standard (s)    Narrow (s)
                                            df7e9c2 (s)
==========================================  ==============  ==============  ==============
Synthesis, both layouts, views (and the     254             228             194
slice drill for the standard)
of which slice place, clock, route, ECO     5, 20, 22, 7    5, 16, 20, 7    5, 15, 20, 4
of which tile place, clock, route, ECO      5, 86, 13, 40   6, 64, 13, 39   5, 63, 13, 43
Sign-off run of the slice                   560             513             503
Sign-off run of the tile                    1,401           1,183           1,096
Sign-off run of the slice drill             539             458             --
Scan shift, test map, target checks         105, 13, 11     95, 10, 11      105, 9, 10
Flat timing, both corners                   368             331             340
Elastic buffer depths                       909             826             --
Floorplan check, drill cases, spares        15, 3, 20       11, 2, 19       10, --, 21
``make signoff`` or ``make narrow``, total  4,198           3,687           2,288
Hand-off                                    26              18              19
==========================================  ==============  ==============  ==============

The build of commit df7e9c2 gave the same layouts, netlists, views and
hand-off of the standard outline as the release build, byte for byte;
its narrow build differed, since commit 2871577 changed the narrow
tile's placement (section 3). CI from a clean clone with an empty home
folder passed all 14 steps on commit df7e9c2 in 573 s, beside the
first release builds, and on commit 3b7a214, which adds this record to
the release commit, in 427 s.

7 The 1.0 GHz parts
===================

``make timing-1ghz`` ran sign-off's timing group on each outline's
release layouts with core_clk at 1,000 ps, as for release 1.4. Every
check of the group passed at both levels of both outlines (SIGNOFF
PARTIAL, the verdict of a run of one group). The worst slack by mode
and corner is given in the following table; mbist reads as func.

=======  =====  ======  ==========  ==========  ==========  ========  ========  ========
Outline  Level  Mode    Setup SS    Setup TT    Setup FF    Hold SS   Hold TT   Hold FF
=======  =====  ======  ==========  ==========  ==========  ========  ========  ========
Std.     Slice  func    +190.4 ps   +255.8 ps   +289.8 ps   +22.9 ps  +15.3 ps  +7.0 ps
Std.     Tile   func    +86.2 ps    +207.9 ps   +274.9 ps   +33.0 ps  +19.6 ps  +8.9 ps
Std.     Tile   shift   +756.5 ps   +835.6 ps   +878.4 ps   +33.0 ps  +19.6 ps  +8.9 ps
Narrow   Slice  func    +176.7 ps   +255.4 ps   +289.3 ps   +26.3 ps  +15.0 ps  +6.4 ps
Narrow   Tile   func    +124.2 ps   +251.1 ps   +306.6 ps   +29.6 ps  +16.8 ps  +3.7 ps
Narrow   Tile   shift   +742.7 ps   +826.4 ps   +871.4 ps   +29.6 ps  +16.8 ps  +3.7 ps
=======  =====  ======  ==========  ==========  ==========  ========  ========  ========

Each tile's worst setup path at 1,000 ps is the scan output path of
section 8, against the 400 ps test port budget. The layouts therefore
also serve the 1.0 GHz parts in timing, by this run.

8 Worst paths
=============

The worst paths of each tile and mode are given in the following table,
from the sign-off reports of the release runs; the slices' are release
1.5's. The func and mbist modes give the same worst paths.

=======  ===========  =====  ===============  ==========================================================
Tile     Mode         Check  Slack            Path
=======  ===========  =====  ===============  ==========================================================
Std.     func, mbist  Setup  +31.6 ps (SS)    slice 7's ``scan_out[9]`` to ``scan_out[107]``
Std.     func, mbist  Hold   +8.9 ps (FF)     ``reg_wdata[1]`` into the port's ``hold_wdata_q[1]``
Std.     shift        Setup  +665.4 ps (SS)   the port's ``hold_addr_q[13]`` into the bridge's
                                              ``csr_valid_q[7]``
Std.     shift        Hold   +8.9 ps (FF)     the same ``reg_wdata[1]`` path
Narrow   func, mbist  Setup  +69.6 ps (SS)    slice 1's ``scan_out[8]`` to ``scan_out[22]``
Narrow   func, mbist  Hold   +3.7 ps (FF)     ``link_flit[562]`` into slice 1's ``link_flit[242]``
Narrow   shift        Setup  +651.6 ps (SS)   the port's ``hold_addr_q[14]`` into the bridge's
                                              ``csr_valid_q[0]``
Narrow   shift        Hold   +3.7 ps (FF)     the same ``link_flit[562]`` path
=======  ===========  =====  ===============  ==========================================================

The standard tile's scan output path lost 36 ps against release 1.5's
worst setup, the register bridge's ``addr_q[1]`` into slice 7 at
+67.3 ps: the first buffer after slice 7's pin stands 18 um away in the
west margin, so the pin drives 27.6 fF and its arc takes 456 ps, and the
repair's chain of 13 buffers runs up the 6 um margin to the spine.

9 Elastic buffer depths
=======================

The depth check of the standard build ran the workload and the
backpressure run at every accepted ``EB_DEPTH``:

.. code-block:: text

   depth  flits_per_kcycle latency_cycles
   2      1000             9
   3      1000             9
   4      1000             9
   5      1000             9
   6      1000             9
   eb_depth_check: depths 2 3 4 5 6 each hold one flit a cycle within 12 cycles

Each depth also passed the backpressure run, which reads the depth back.
The check took 909 s in the release build.

10 Hand-off
===========

The SHA256SUMS files of the four hand-off folders are these. The slice
folders' views equal earlier releases' as section 5 gives; every tile
view but the LEF, pin order and SDC files is new.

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
   91dd1cdf60c5853853e2ff0257a9e2a9e60aee8420363739e6b1633bf6437781  scan_map.csv
   f8cc02a87c7f20680fcbc6adb7597f9b8990b18da2f36a23cca248b5052267ca  test_map.rst
   baaa8426834a31eacb22e1958e72883f607db81781057d55cea2f7a4e586986f  scan_chains.csv

   build/handoff/tile
   998d04ddd4ba4c8b1d23cbc8a4e41b50773cea71825b9593f2831a9a618b2ff2  wsi_tile.gds
   18b8b47b78d05dfde4d34b1f35d6a9cefc0ee5d89006b08f3579a7ca9ccefd3f  wsi_tile.lef
   7d8b0bff1b2f1fe88ea3769b9b22b2449bcc30d0e783623a73db93006984a0a6  wsi_tile.v
   6d1f17a62c2cc0c319c769b70947decc3fa2094b00c38cb04e19371fac32fd7c  wsi_tile.spef
   17fac68a622b3b33e9061c1474ba7b864b0a8e4a1c1758e68fd289d3c0df8641  wsi_tile_SS.lib
   4d04e2baee2d6b9fb2519c3d481b371fa411375ce631af4977e14427e3038b14  wsi_tile_TT.lib
   db221ec0f59851c3cf0502606e9a4316731c5d2a1d057998dfead0638f02b691  wsi_tile_FF.lib
   5dc111e7489803a6d12ba2dd418f8fdfaa4ee8c5b1997aaf13ef96bfc1107c50  wsi_tile_func.sdc
   9d6b1fa1e16efdf4ba23a427a28b2f185407f9ec20666c8f1987f03f56b2f1e3  wsi_tile_shift.sdc
   ba37dda97370b65522b8aefb09636bdb0396013c21c7af144a85b661895a7402  wsi_tile_mbist.sdc
   ef51939b2b80714733a916ec98e0478dfb651c7e8a565b467c8c409ffc563e7d  wsi_tile_pins.csv
   76073d84738ce22a1a4204315606077826a109ce087fd22b959f93dc77dfe048  wsi_tile_spares.csv
   673b679f59608e68fb65fc5001ba61cb7e415c95a3d4874f25ee6035aeade81f  test_map.csv
   91dd1cdf60c5853853e2ff0257a9e2a9e60aee8420363739e6b1633bf6437781  scan_map.csv
   f8cc02a87c7f20680fcbc6adb7597f9b8990b18da2f36a23cca248b5052267ca  test_map.rst
   baaa8426834a31eacb22e1958e72883f607db81781057d55cea2f7a4e586986f  scan_chains.csv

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
   920f0143ee106d15ee354add514fb7db612be89eaa8c4e02b07e1cea950f167b  scan_map.csv
   dfbb0642311e9b96dd7f8b890de6330d0019eea00d8bab75a08287890422b219  test_map.rst
   9e7ad8f422b8b8a889e9eda51b8e3c875dad67d9f62106f7b35cb327120dd1be  scan_chains.csv

   build/narrow/handoff/tile
   13b6e4c5f55053a5af3d360d354076c7634d76982cc385a296eb776e52da5961  wsi_tile.gds
   d1707f79150b0ae8244d5fe8c4c4a852214115d3adceeff74ecd21643d3425b6  wsi_tile.lef
   2aef1623620320e5ddafcf8d422fcc07dc41da4cc40a172490d2b36677d4bff2  wsi_tile.v
   e60c89d4b481b55326792d90521bfbd62b96d7148458fbcaf7c018acb935847f  wsi_tile.spef
   aeb29d277f7ebdc686d5ab997392494057a69ed6613e6220ea9d791ebe14a786  wsi_tile_SS.lib
   b6d889a0b4f78470bec9d831d12dc71138c9f1e6fdc7f2d70cd04ccf326f9c8a  wsi_tile_TT.lib
   5d7f0409759fe7b5f3c3a9783989fd1a89f37254fbd300db688c02c05e8b12a1  wsi_tile_FF.lib
   5dc111e7489803a6d12ba2dd418f8fdfaa4ee8c5b1997aaf13ef96bfc1107c50  wsi_tile_func.sdc
   9d6b1fa1e16efdf4ba23a427a28b2f185407f9ec20666c8f1987f03f56b2f1e3  wsi_tile_shift.sdc
   ba37dda97370b65522b8aefb09636bdb0396013c21c7af144a85b661895a7402  wsi_tile_mbist.sdc
   55bc88559633b6e7d7cc87f4bde6d29d9c32f19cc42a62a7f01e5a18a5769b06  wsi_tile_pins.csv
   314e2f2b56c1ce328a42cc536f73d1b2d715da4f8d3e49d849997067c432ad7e  wsi_tile_spares.csv
   901bc076f93a9d36cd06edbcfcc6c0697af5563cbdec0ad845d859a1f1bbf5d9  test_map.csv
   920f0143ee106d15ee354add514fb7db612be89eaa8c4e02b07e1cea950f167b  scan_map.csv
   dfbb0642311e9b96dd7f8b890de6330d0019eea00d8bab75a08287890422b219  test_map.rst
   9e7ad8f422b8b8a889e9eda51b8e3c875dad67d9f62106f7b35cb327120dd1be  scan_chains.csv

11 Pictures
===========

The routed standard tile (left, ``doc/tile_layout.png``) and the routed
narrow tile (right, ``runs/release-1.6-narrow-tile.png``), M2 to M7 at
the same scale, drawn from the working builds' GDS, which equal the
release builds', by ``scripts/gds_picture.py``.

.. image:: ../doc/tile_layout.png
   :width: 150

.. image:: release-1.6-narrow-tile.png
   :width: 134

12 Not run
==========

No drill was built on the narrow outline, and the tile drill was not
built on either new tile; its change file names cells of the tile of
releases 1.3 to 1.5, and it runs at commit 1c1f71a. The depth check ran
in the standard build alone, on the RTL that both share. The further
DRC draws (``make drc-draws``) and setup by class (``make
timing-classes``) were not run on the release layouts. The stress
simulation of section 2 ran on the RTL alone, outside the project, and
no netlist simulation of its cases was run.
