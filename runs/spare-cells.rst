..
   =====================================================================
   spare-cells.rst      Spare cells and metal-only drills of 1.3
   =====================================================================

###################################
Spare cells and metal-only drills
###################################

1 Runs
======

Release 1.3 lays out both levels again with spare cells, on release
1.2's RTL, outlines, pins, pin order, macro places, grid and clock plan,
and adds a metal-only ECO stage. The spares are placed by the placement
stages of commit 6d8e0f1, and the layouts of that commit were judged by
``signoff run ... --record`` of ``slice`` and ``tile`` (slice run 13 and
tile run 10 of the run table). Later commits change no layout stage. The
drills were built by ``make drills`` on those layouts and judged by
``signoff run ... --record`` of ``slice-crc-seen`` and ``tile-map-lock``.
The plan is the design specification's, sections 15 and 16.

2 Spares placed
===============

The spares of each level are given by kind in the following table, as
``make spare-report`` and the floorplan check read them on the final
layouts.

=========  =======  ==========  ==========================================
Kind       Slice    Tile level  Cell
=========  =======  ==========  ==========================================
flop       15       6           SDFHx1_ASAP7_75t_R on core_clk
cfgflop    0        6           SDFHx1_ASAP7_75t_R on cfg_clk
inv        45       69          INVx2_ASAP7_75t_R
buf        30       63          BUFx2_ASAP7_75t_R
nand2      30       12          NAND2x1_ASAP7_75t_R
nor2       30       12          NOR2x1_ASAP7_75t_R
aoi21      30       12          AOI21x1_ASAP7_75t_R
oai21      30       12          OAI21x1_ASAP7_75t_R
xor2       15       6           XOR2x2_ASAP7_75t_R
xnor2      15       6           XNOR2x2_ASAP7_75t_R
select     30       12          AO221x1_ASAP7_75t_R
Spares     270      216         1.95% and 2.09% of the design's cells
Ties       30       63          TIELOx1_ASAP7_75t_R
=========  =======  ==========  ==========================================

The whole tile holds 2,376 spares and 303 tie cells. The cluster places,
as the centroid of each cluster's members, are given in the following
table (um). Every slice cluster and spine cluster stands within 0.4 um
of its planned place. A channel group of three small cells is placed
from the left edge of its block, so its centroid lies up to 1.9 um west
of its planned place.

=====================  =========================================================
Clusters               Centroids
=====================  =========================================================
Slice c00 to c03       (9.13, 12.37), (9.21, 37.92), (27.13, 12.54), (27.10, 37.86)
Slice c04 to c06       (44.20, 7.91), (70.16, 7.87), (96.17, 7.80)
Slice c07 to c10       (48.31, 35.82), (62.53, 35.79), (76.78, 35.70), (91.21, 35.86)
Slice c11 to c14       (114.18, 12.60), (114.18, 38.06), (138.10, 12.52),
                       (138.10, 37.94)
Tile s0 to s5          (9.28, 242.23), (23.25, 242.17), (37.25, 242.23),
                       (9.23, 254.28), (23.22, 254.26), (37.25, 254.38)
Tile hs0 to hs2        (63.25, 248.54), (103.21, 248.54), (143.22, 248.54)
Tile h0a to h5d,       1.8 um west of the planned places of the specification,
w00 to e11             section 15.2
=====================  =========================================================

The distances are given in the following table. The second bound of
the plan applies to every standard cell of the level.

===================================  ==================================  ==================================
Distance                             Slice                               Tile level
===================================  ==================================  ==================================
Flop to a complete cluster, largest  26.1 um, ``buffer.slot[4].``        14.9 um, ``u_spine.u_register_``
(bound 30)                           ``held_flit[116]`` to c12           ``port.reg_rdata_q[2]`` to s4
Cell to a spare inverter, largest    24.2 um, ``output485``              38.0 um, ``hold8260``
(bound 40)
Cell to a spare buffer, largest      24.1 um                             37.7 um, ``hold8260``
(bound 40)
===================================  ==================================  ==================================

The spares are drawn in red over each level's placed cells in
``spares-slice.png`` and ``spares-tile.png`` beside this record.

3 Cause and fix of the tile's first layout
==========================================

The first tile layout had three spine clusters at x 9, 23 and 37 um and
three more at x 70, 105 and 140 um, along the merge and the trunk. The
spine's clock tree then had to reach flops 100 um east of its registers,
and the tile's ECO stage put the balance target at SS 416.9 ps against
390.4 ps in release 1.2, over the 400 ps bound. The six clusters were
moved into two rows among the registers, and the spine east of them got
three groups of an inverter and a buffer.

The second layout showed a fault of the balance itself. The ECO stage
lets every leg come up to 30 ps earlier, by taking out pads, but legs 0
and 7 held only 15.5 ps of pads. The chosen target of 345.2 ps left them
12.7 and 14.4 ps late, and the spread after the ECO was 21.1 ps at SS,
over the 15 ps bound. The balance now lets each leg come earlier by no
more than its own pads give back, measured at the leg's first cell.
The target became 358.2 ps, and the spread 9.8 ps at both corners.

4 Results
=========

The figures of the recorded runs are given in the following table beside
release 1.2's. Spares and ties are left out of every count.

====================================  ==================  ==================
Figure                                Release 1.2         Release 1.3 layouts
====================================  ==================  ==================
Slice setup / hold                    +170.8 / +3.8 ps    +179.8 / +7.5 ps
Tile setup / hold                     +87.4 / +2.2 ps     +84.5 / +6.2 ps
Flat setup SS / hold FF               +90.9 / +8.5 ps     +85.3 / +10.1 ps
Arrival spread SS / FF                6.5 / 12.8 ps       10.3 / 10.0 ps
Tile mean register arrival SS         392.4 ps            367.1 ps
Slice logic power                     10.46 mW            10.45 mW
Tile level logic power                3.90 mW             3.90 mW
Whole tile logic power                87.5 mW             87.5 mW
Slice cells / hold buffers            13,789 / 391        13,881 / 472
Tile level cells / hold buffers       10,497 / 54         10,325 / 235
Slice cell area                       2,641.7 um2         2,677.4 um2, with
                                                          33.0 of spares
====================================  ==================  ==================

The spares cost the slice about 0.01 mW, within the measurement's
spread. The tile level's hold buffers rose from 54 to 235, of which 185
end at the slices' pins. The earlier target leaves less hold at the
``link_flit`` inputs, whose budgets count from the mean arrival.

5 Drills
========

The drills' results are given in the following table. Slack is the
worst over the modes, before and after, as the stage's own timing reads
them on the extraction of each layout.

=================================  ================================  ================================
Figure                             Slice, CRC_SEEN                   Tile, MAP_LOCK
=================================  ================================  ================================
Test on released / drilled         fail / pass                       fail / pass
sources (``run_drill.sh``)
Sign-off, recorded run             SIGNOFF PASS, frozen passed       SIGNOFF PASS, frozen passed
Cells added / moved                0 / 0                             0 / 0
Nets rerouted                      24                                16
Spares taken                       12 of cluster c02                 7 of clusters s3 and s4
Layers changed                     V1 to M5 (M1 by VIA12 alone)      V1 to M6 (M1 by VIA12 alone)
Layers held                        V5 to M9                          V6 to M9
Setup SS func, before / after      +151.2 / +151.3 ps                +50.0 / +50.1 ps
Hold FF func, before / after       +4.3 / +4.3 ps                    +8.3 / +8.4 ps
=================================  ================================  ================================

The stage's slack above is its own estimate. Sign-off read the slice
drill at setup +177.0 ps and hold +8.8 ps against the slice's +179.8 and
+7.5 ps, and the tile drill at +84.5 and +6.2 ps, as the tile itself.
The drills' gate simulations ran their own tests on the drilled
netlists, and their equivalence checks compared them with the synthesis
of the patched RTL. The spares taken, with their places, are listed by
``metal_eco: spare`` lines of each drill's final log, and the changed
nets are drawn in ``drill-crc-seen.png`` and ``drill-map-lock.png``.

Three faults were found while the drills were made. The held wires stand
in the routing session as one special box a segment, so the router's
own check marked 13,318 minimum-area, end-of-line and corner-spacing
faults among them in the slice, none on a changed net. The stage counts
only markers on a changed net. Its first change file took the core reset
from a synthesized inverter whose pair timing repair had swapped, so its
output was the reset's complement. Every tap is now traced in the final
netlist, and the reset comes from its register. And a released net that
gains a pin is routed again in full, so the first slice drill, which
tapped the drop register's input on M5 and M6, held no layer below M7.
The drop is now formed again from the CRC check's register and the
arrival term, which lie on M3 to M5.

6 Not checked
=============

No timing or drop analysis was run on the whole tile with a drilled
slice, since the slice drill is not released. The spare flops were not
exercised by any bench run, and their clocks are judged by sign-off's
clock checks alone.
