..
   =====================================================================
   hold-classes.rst     Hold buffers by class and scan order by leaf
   =====================================================================

##########################
Hold buffers by class
##########################

1 Runs
======

The slice was built to its final stage with ``make final-slice
PNR_THREADS=4`` twice. The first build, at commit 011626a, only adds the
hold buffer report and gives the same layout as the build of the
recorded slice run 5 (17,089 placed cells). The second, at commit
45b632b, orders the scan chains again by leaf buffer in the clock stage.
The second layout was taken to GDS and views and judged with
``signoff run signoff/slice.toml --only slack,electrical,clocks``. The
tile was built three times from the same netlist to compare its cell
count.

2 Hold buffers by class
=======================

Every cell that the hold repair inserts is named ``hold`` followed by a
number. A further repair on the slice's clock-stage database inserted
4,327 cells, all named so, and no other step of the flow uses that name.
``report_hold_buffers`` counts these cells by the endpoints that their
chain reaches through logic, in this order of precedence: a block pin
(macro), a flop's SI pin (scan), an output port or the first cell behind
an input port (port), and any other register pin (functional). At the
tile the blocks are the slices. A buffer that reaches no endpoint, or is
not a buffer, stops the stage. With the loads of one buffer disconnected
the report ended with exit status 1:

.. code-block:: text

   hold: hold1697 (BUFx4_ASAP7_75t_R) reaches no endpoint

The slice's clock and route stages and the tile's route stage print one
line a class.

.. code-block:: text

   hold: macro         627 buffers      56.2 um2
   hold: scan           74 buffers       5.9 um2
   hold: port         1045 buffers      96.2 um2
   hold: functional    327 buffers      28.2 um2
   hold: total        2073 buffers     186.6 um2

3 Scan hops
===========

3.1 Cause
---------

The chains are stitched by location after the first global placement,
before the clock tree exists, so neighbours in a chain often hang on
different leaf buffers. Each flop-to-flop hop was measured after the
tree, with no hold buffer, at FF on placement estimates. The hops are
split by whether both flops hang on one leaf buffer, in the following
table (commit 45b632b, clock stage).

===========  ==========  =====  ================  ==========  =============
Order        Leaves      Hops   Under 15 ps hold  Worst (ps)  Skew max (ps)
===========  ==========  =====  ================  ==========  =============
Location     one         1,963  0                 +20.9       2.3
Location     two         2,824  1,815             -2.5        12.6
Leaf buffer  one         4,338  0                 +20.6       7.3
Leaf buffer  two           449  43                +4.6        12.6
===========  ==========  =====  ================  ==========  =============

No hop on one leaf came within the margin. Skew alone does not account
for the hops between leaves. On the layout of commit 011626a with its
hold buffers taken out, hold slack plus skew had a median of 26.1 ps on
one leaf and 10.8 ps across two leaves. The rest is the 5% early and late
derate on the clock paths that the two flops do not share, which
reconvergence pessimism removal credits only up to their common buffer.
The worst hops ran from flops behind the clock gate of the CRC sums
(``checking.sum_gate``) to flops behind the gate of the CRC check
(``checking.check_gate``).

3.2 Fix
-------

The clock stage now orders each chain again once the tree is built. Each
run of flops between a chain's ends and its lockup latches keeps its
flops and its last flop, groups them by leaf buffer, and takes next the
leaf that shares most of the tree with the previous one, then the
nearest. Within a leaf the flops follow in nearest-neighbour order. Chain
lengths do not change, so the slice keeps 14 chains of 342 to 343 flops.
Flop-to-flop scan wire grew from 9,920 um to 13,931 um. On the layout of
commit 011626a, ordering the leaves by distance alone gave 12,146 um but
left 230 hops under the margin, against 42.

4 Estimate against extraction
=============================

The hold margin of 15 ps covers the gap between the repair's placement
estimates and extraction. The gap was measured on both final layouts at
FF, as the drop in hold slack from the placement estimate to the
extracted parasitics, at endpoints whose estimated hold slack is under
30 ps. The largest drop of each class is given in the following table.

=================================  =========  ===========  =========  ===========
Endpoints                          011626a    Drop (ps)    45b632b    Drop (ps)
=================================  =========  ===========  =========  ===========
Macro pins                         249        4.9          269        3.9
Scan hops on one leaf              1,310      2.3          3,222      2.8
Scan hops across two leaves        2,543      8.0          324        5.1
First flop of each chain (SI)      14         26.3         14         19.5
Ports                              266        2.9          178        2.5
Functional                         344        5.6          326        5.2
=================================  =========  ===========  =========  ===========

The first flop of each chain is reached from ``scan_in`` through the
port buffer, and its hold counts from the register nearest the mean
arrival. All 14 are shown, since their estimates lay between 22 and
38 ps. The gap exceeds the margin at 5 of them in the earlier layout and
at 3 in the new one, and these paths hold the worst sign-off hold in
both layouts.

The margin stays at 15 ps for every class. The repair takes one margin
for every endpoint of a mode, and the SI pins are timed in every mode.
A scan margin of 10 ps, which covers the 8.0 ps measured across leaves,
would have spared 30 of the 43 hops under 15 ps, about 30 buffers, and
was not worth a second repair pass.

5 Results
=========

The hold buffers of each class are given in the following table, after
the clock stage and in the final layout.

==========  ===============  ===============  ===============  ===============
Class       Clock, 011626a   Clock, 45b632b   Final, 011626a   Final, 45b632b
==========  ===============  ===============  ===============  ===============
Macro       523              505              666              627
Scan        1,863            55               2,062            74
Port        797              798              920              1,045
Functional  118              159              225              327
Total       3,301            1,517            3,873            2,073
==========  ===============  ===============  ===============  ===============

The route stage added about 560 buffers in both builds, against its
global-route estimates. The main figures of the two layouts are given in the
following table. The sign-off figures of commit 011626a are those of
slice run 5 on the same layout.

===========================================  ==========  ==========
Figure                                       011626a     45b632b
===========================================  ==========  ==========
Placed cells                                 17,089      15,288
Cell area (um2)                              2,923.2     2,783.2
Utilization                                  59.7%       57.8%
Setup WNS, SS, flow (ps)                     +171.6      +174.0
Setup WNS, FF, flow (ps)                     +275.4      +272.0
Hold WNS, SS, flow (ps)                      +20.5       +20.1
Hold WNS, FF, flow (ps)                      +5.8        +3.4
Setup WNS, SS, sign-off (ps)                 +174.8      +180.6
Setup WNS, FF, sign-off (ps)                 +290.2      +288.3
Hold WNS, SS, sign-off (ps)                  +18.9       +22.9
Hold WNS, FF, sign-off (ps)                  +6.1        +5.7
Global route edges over adjusted capacity    4           15
===========================================  ==========  ==========

Sign-off passed slack, electrical and clocks on the new layout. The worst
hold paths at FF are the chain heads, and the worst flop-to-flop hop has
+14.6 ps.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 121 s
   PASS  slack        54 of 54 items passed, 121 s
   PASS  clocks       15 of 15 items passed, 285 s
   figures: period_ns=1 setup_slack_ns=0.18058 hold_slack_ns=0.005684

The 15 gcell edges over the adjusted capacity all have free tracks, and
the router left no marker. ``make scan-chains`` reads 14 chains of 342 to
343 flops in the slice and 113 of 342 to 349 in the tile, and ``make
scan-shift`` shifts every chain at both levels.

6 Tile cell count
=================

Two tile builds from the same inputs at commit 45b632b, run side by side
at 4 threads, gave the same routed DEF byte for byte, with 18,159 placed
cells. A third build from the slice views of commit 011626a gave 11,618
cells and 1,103 hold buffers, the count of the previous tile build. The
count therefore repeats for the same inputs, and moves with the slice's
views. The hold buffers of the tile's route stage are given in the
following table.

============  =====================  =====================
Class         Slice views, 011626a   Slice views, 45b632b
============  =====================  =====================
Macro         254                    224
Scan          9                      14
Port          827                    7,301
Functional    13                     17
Total         1,103                  7,556
============  =====================  =====================

With the new views the routed repair padded 1,846 endpoints in mbist and
755 in func that already met the 10 ps margin. Of the port buffers, 7,230
lead to ``row_flit`` outputs (795 with the old views), which the slices'
second output stations drive through one port buffer. Whether an
endpoint counts as narrowly met depends on a few ps, so the count jumps
with any change ahead of the repair. A trial route stage that keeps no slack in hand at
endpoints that meet the margin gave 10,847 cells with the new views and
10,820 with the old ones. Hold WNS at FF after extraction was then +8.0
and +7.4 ps, against +8.0 and +6.9 ps with the padding. The tile's route
stage was not changed here, and the trial script is not part of the flow.

7 Not run or open
=================

- ``make flat-timing`` failed at FF by 2.4 ps on the collar paths
  ``ram_write_data`` to the macros' ``wdata_in`` in slice 1. The check
  cannot be trusted on either layout. In the timer each read of a
  parasitics file for a corner replaces the earlier one, so only the
  last slice copy read keeps its wires. A net that the slice alone reads
  with 7.64 fF of wire read 0 fF in slice 1, and the same path has
  +30.9 ps in the slice alone. The earlier layout passed flat timing by
  +2.7 ps on the same kind of path, read the same way. The script now
  runs one corner a session and keeps every copy's wires (Tile clock
  arrival, section 2).
- The tile's own sign-off, the slice's full sign-off run, DRC and LVS
  were not run on the new layout.
- The tile's spine chains were not ordered again, since the tile's clock
  stage was left as it is. A trial on the tile's clock-stage database
  kept the lockup latch between the cfg_clk and core_clk flops, left no
  hop between the two clocks, and cut the spine chain's hops between
  leaves from 78 to 15.
- The estimate-to-extraction gap was measured only at FF and only on
  placement estimates, not on the global-route estimates that the route
  stage repairs on.

8 Port class by port
====================

The port class was read again on the release 1.0 slice (commit 802c03d,
``build/slice/6_final.odb``) by ``make hold-ports``, which follows each
port-class hold buffer back through buffers to its input port, or
forward to an output port. The final slice of that release holds 2,098
hold buffers, 1,018 of them in the port class (the table of section 5
gives 1,045 of 2,073 for the earlier build 45b632b). Every one sits
behind an input port, as the following table gives.

============  ========  =====  ================
Ports         Buffers   Ports  Buffers a port
============  ========  =====  ================
link_flit     879       304    2.89
csr_wdata     75        32     2.34
csr_addr      28        10     2.80
bist_addr     21        7      3.00
bist_mode     4         1      4.00
bist_data     3         1      3.00
bist_expect   3         1      3.00
core_rst      3         1      3.00
bist_read     2         1      2.00
============  ========  =====  ================

Each of these inputs goes straight to a pin register, and the slice's
constraints give it a minimum input delay of 0 from the mean register
clock arrival. The pin registers at the west edge hang on the last
leaves of the tree, later than the mean. On ``link_flit[100]`` at FF the
reference edge is at 97.0 ps and ``receiver.flit[100]`` is clocked at
113.8 ps, and the 8 ps hold uncertainty and the flop's 6.5 ps hold time
come on top, so the input buffer's 12 ps leaves about 20 ps to fill,
which three hold buffers of about 12 ps each do (slack +20.9 ps).
``link_flit`` alone brings 304 such registers, so it holds 86% of the
class. The count would fall with a minimum input delay that the link
partner can guarantee, or with pin registers clocked at the mean
arrival. Nothing was changed for it in release 1.1.
