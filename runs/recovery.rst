..
   =====================================================================
   recovery.rst         Clock and hold recovery of release 1.2
   =====================================================================

##########################
Power and area recovery
##########################

1 Runs
======

Release 1.2 lays out both levels again from the RTL with the overrun rule
folded in, on the outlines, pins, pin order, macro places and grid of
release 1.1. The baseline is that RTL built once with the release 1.1
flow unchanged, by ``make final-slice gds-slice abstract-slice final-tile
gds-tile`` at commit aa49ad0, and judged with ``signoff run ... --only
slack,clocks,power``.

Each idea was then tried by running the flow's own stage scripts, changed
on a copy, on the baseline's placed database: the slice's clock, route
and ECO stages, about 90 s in all, and the tile's clock stage, about
90 s. The trials of the tile read the baseline slice's views unless the
table says otherwise. Four slice trials and none of the tile were judged
by sign-off's slack, clocks and power checks. Every change kept here went
into commits 4ffb6c4 (slice) and 61b617a (tile), and the final figures
are those of the layouts that the build of commit 61b617a made, which the
release run repeats (the Release 1.2 record).

2 Baseline
==========

The baseline's figures are given in the following table beside release
1.1's. The hold buffers are counted on the final layouts by ``make
hold-ports``, the power is at the TT workload, and the slack is the
worst over func, shift and mbist at SS (setup) and FF (hold).

=================================  ================  ================
Figure                             Release 1.1       Baseline
=================================  ================  ================
Slice hold buffers                 2,098             2,767
  macro, scan, port, functional    627, 74, 1,018,   1,105, 70, 1,221,
                                   327 (1.0)         371
  port class behind ``link_flit``  879               1,065
Tile level hold buffers            817               38
Slice clock tree buffers           188               188
Tile trunk cells and pads          not counted       22 and 84
Slice mean register arrival, SS    195 ps            199.9 ps
Tile mean register arrival, SS/FF  523 / 287 ps      519.6 / 286.6 ps
Slice setup / hold                 +120.1 / +11.6    +187.0 / +10.5 ps
Tile setup / hold                  +31.9 / +8.7      +49.6 / +7.5 ps
Slice logic power                  10.94 mW          11.27 mW
  clock, registers, combinational  1.62, 5.74, 3.58  1.68, 5.73, 3.87
Tile level logic power             3.85 mW           3.72 mW
=================================  ================  ================

The baseline slice carries more hold buffers than release 1.0's, whose
layout release 1.1 kept. The count moves with any change ahead of the
repair: its repair also pads endpoints that meet the margin narrowly,
which the tile's stages had already stopped doing. The tile level, whose
repair pads only missed endpoints, fell from 817 to 38 with the new
slice views.

3 Slice hold buffers
====================

3.1 Causes
----------

The slice's clock stage and route stage repaired hold with a 15 ps margin
and padded narrowly met endpoints as well. Three classes held nearly all
of the buffers.

- Macro inputs. The tree builder could not bring the macros' buffers
  nearer the mean arrival than +16 to +24 ps at SS (+8 to +10 ps at FF),
  because each drives 50 fF of clock pins. The macros were therefore
  clocked after their write registers, and each of the 400 inputs needed
  50 ps of hold plus that offset, about three buffers each.
- Ports. A port's minimum input delay of 0 counts from the mean arrival,
  early-derated, and the capture register is late-derated, so a port
  path needs the derate on the whole arrival plus the 8 ps uncertainty
  and 6.5 ps of hold time. With a BUFx2 at 10 to 12 ps at FF, that took
  three or four buffers on each of the 304 ``link_flit`` inputs.
- The margin. The 15 ps margin exceeded the gap from the placement
  estimate to extraction in every class but the chain heads.

3.2 Fixes
---------

- Hold repair pads only missed endpoints, as at the tile.
- The macros hang on the net that brings them nearest 30 ps ahead of
  the mean at FF, chosen from every level of the tree above their
  nearest leaf. The writes and ``ren_in`` keep over 200 ps of setup at
  SS, and the read into the read register gains the same time (section
  4).
- Hold repair alone may take the delay cells (HB1xp67 to HB4xp67), which
  the platform's xp pattern bars. A trial that freed them for every
  repair turned 338 output port buffers into delay cells and cost 45 ps
  of setup on ``row_flit``, so setup repair and the other stages keep
  them barred. At the tile, where no pattern barred them, the wire
  repair had used 526 of them as repeaters, and the worst setup path
  (slice 4's ``bist_fail[3]`` into the register bridge, +25.7 ps) ran
  through eleven. They are now barred there too, except for hold repair.
- The tree is built from BUFx8 to BUFx24 cells in clusters of 30 sinks.
  Its latency counts into the derate of every path that leaves the
  slice.
- The margin is 10 ps, which covers the largest drop measured on the
  final layout in every class but the first flop of each chain (section
  3.4).

3.3 Trials
----------

The trials are given in the following table, with the slice's hold
buffers after the route stage. Each adds to the trial it names.

=====  =================================================  =======  ===========================
Trial  Change                                             Buffers  Other figures
=====  =================================================  =======  ===========================
base   release 1.1 flow                                   2,766    sign-off +187.0 / +10.5 ps,
                                                                   logic 11.27 mW
1      missed endpoints only                              2,106
2      1, macros 30 ps ahead at FF                        1,263    mean +23 ps at SS
3      1, margin 8 ps                                     1,632
4      2, margin 8 ps                                     849      sign-off +170.9 / +5.3 ps,
                                                                   logic 10.62 mW
5      4, BUFx16f root, BUFx8 to BUFx16f                  1,173
6      4, clusters of 40, BUFx16f added                   953
7      4, macros 15 ps ahead                              1,148
8      4, delay cells in every repair                     501      setup +97.5 ps (flow) at
                                                                   ``row_flit``
9      4, delay cells in hold repair alone                485
10     9, root resized to BUFx24 after the macros         540
11     9, BUFx24 root, BUFx8 to BUFx16f                   389      sign-off +168.1 / +7.4 ps,
                                                                   logic 10.53 mW, 195.3 ps
12     11, clusters of 40                                 593
13     11, clusters of 30                                 381      sign-off +138.3 / +4.4 ps,
                                                                   logic 10.47 mW, 193.7 ps
14     13, margin 10 ps (kept)                            391      final, section 6
=====  =================================================  =======  ===========================

3.4 Estimate against extraction
-------------------------------

``make hold-gap`` measures, on the final slice, the drop in hold slack
from the placement estimate to the extracted parasitics at FF, at
endpoints whose estimated slack is under 30 ps, in the manner of Hold
buffers by class, section 4. Its lines on the final layout of trial 13
(margin 8 ps) and of trial 14 (margin 10 ps) are these.

.. code-block:: text

   trial 13                                         trial 14
   hold_gap: macro pins           374  +7.4 ps     373  +5.8 ps
   hold_gap: scan hops           3663  +4.1 ps    3662  +4.1 ps
   hold_gap: first flop of a chain 10 +22.0 ps     10  +18.3 ps
   hold_gap: ports                387  +8.7 ps     380  +8.8 ps
   hold_gap: functional           395  +5.3 ps     395  +5.6 ps

The ports lost 8.7 ps against an 8 ps margin, so the margin was raised
to 10 ps, which cost ten buffers. The first flop of each chain loses up
to 22 ps and is left to the ECO stage, which repairs hold below 3 ps on
the extracted layout. The script failed, as it should, on a report that
held an error message in place of its paths.

4 Macro clocks
==============

The macros are the only registers moved off the mean arrival. Their
offsets and the worst slack on both sides come from ``make macro-slack``
on the final slice.

The offsets of the macros' clock pins from the mean register arrival
are given in the following table, in ps.

==========  ===============  ===============  ===============  ===============
Column      wclk, SS         rclk, SS         wclk, FF         rclk, FF
==========  ===============  ===============  ===============  ===============
0           -54.0            -54.0            -26.2            -26.3
1           -54.5            -54.0            -26.8            -26.4
2           -55.8            -55.9            -28.0            -28.1
3           -57.9            -58.0            -30.1            -30.2
4           -57.4            -56.9            -29.6            -29.2
==========  ===============  ===============  ===============  ===============

The worst slack of the five macros on each side is given in the following
table, in ps, with the baseline's beside it, where the macros sat 16 to
24 ps after the mean at SS and 1,105 hold buffers stood in front of them.
The read side is the path from ``rdata_out`` into the read register. The
mbist mode reads the same.

==========  ==============  ==============  ==============  ==============
Pins        Setup SS        Hold SS         Setup FF        Hold FF
==========  ==============  ==============  ==============  ==============
wdata_in    +631.1          +92.2           +786.4          +11.6
waddr_in    +307.8          +109.8          +616.3          +21.2
wen_in      +330.7          +125.8          +622.9          +27.1
raddr_in    +306.6          +110.1          +616.2          +21.0
ren_in      +228.7          +109.3          +381.2          +19.1
rdata_out   +734.9          +95.5           +725.1          +143.4
baseline    +246.6 at       +97.8 at        +394.2 at       +16.9 at
            ren_in          wdata_in        ren_in          wdata_in
==========  ==============  ==============  ==============  ==============

The tightest input is ``ren_in``, which ``merge_release`` reaches
through the read rule. It keeps +228.7 ps at SS against +246.6 ps in the
baseline, and the clocks check, which bounds the registers at ports,
passed with the macros there.

5 Port registers
================

The request's first lever was to clock the west band's pin registers at
the mean, where release 1.0 had them 16.8 ps late at FF. In the baseline
and in the final slice they already sit there: ``receiver.flit`` is at
+1.0 ps from the mean at FF on average (+2.6 ps at most), and the copy
pipeline behind it (``checking.sum_flit``, ``checking.flit``) within
5 ps. No register was moved for it. The port class fell instead through
the margin and the delay cells, from 1,221 buffers to 360, one on each
``link_flit`` input. ``row_credit``'s register was not touched.

6 Tile clock
============

6.1 Causes
----------

The tile's root and leg buffers were drawn at the middle of the spine,
but the spine's cells are fenced and the legalizer moved the trunk cells,
which were not in the fence, 64 um north into the channel above slice 3
(a maximum displacement of 69.4 um in the clock stage's log). The legs to
slices 4 to 7 therefore ran 64 um further than those to slices 0 to 3,
and leg 7 arrived 42 ps after leg 0 at SS. Every leg also had a BUFx16f
repeater in each channel it crossed, 35 to 43 ps each at SS against
about 9 ps of wire between them. All groups are padded up to the latest,
so the latest leg set the arrival of the whole tile.

6.2 Fixes
---------

- Trunk cells and pads inside the spine join its fence.
- A leg that crosses two or three slices has one repeater, in the
  channel nearest halfway to its slice's pin, and the others none.
- The balance takes the earliest target pair whose worst error is within
  4 ps, in place of the pair with the least error, and the latest leg
  takes no pad.

6.3 Trials
----------

The trials of the clock stage are given in the following table, with the
first target of the balance at SS and FF and the mean arrival of the
spine's registers after the stage, on placement estimates.

=====  ===========================================  ===============  ===============
Trial  Change                                       Target (ps)      Spine (ps)
=====  ===========================================  ===============  ===============
base   release 1.1 flow                             509.7 / 293.7    517.1 / 287.7
1      one repeater a leg                           489.7 / 282.7    not kept
2      1, trunk cells in the spine's fence          418.8 / 234.7    421.4 / 227.0
3      2, BUFx24 root                               423.0 / 237.9    423.1 / 230.2
4      2, BUFx24 on legs with a repeater            429.4 / 241.8    420.5 / 228.8
5      2, BUFx24 on legs that cross three slices    428.1 / 241.0    453.8 / 243.7
6      2, no lowest pad                             418.8 / 234.7    421.4 / 227.0
8      2, no repeater                               414.8 / 234.7    421.3 / 226.8
9      2, earliest target within 4 ps               410.8 / 231.7    414.4 / 225.1
10     9, no lowest pad (kept)                      399.8 / 225.7    392.5 / 217.6
11     10, slice of trial 13, delay cells for hold  397.6 / 223.7    404.5 / 220.5
       alone
=====  ===========================================  ===============  ===============

Larger root and leg cells slowed the trunk, since their input load
slows the board's driver and the root. Without repeaters the far legs
gained 6 ps but their slew at the slice pin doubles, so the repeater
stays.

7 Results
=========

The targets of the recovery are given in the following table with
release 1.1's figures, the baseline's and those of the final layouts of
commit 61b617a, which both levels signed off with ``--record`` (SIGNOFF
PASS each) and which the release run repeats. Power is at the TT
workload, slack the worst over func, shift and mbist, and the flat
figures come from ``make flat-timing``. The baseline had no flat run.

=====================================  ===============  ===============  ===============  ==========
Figure                                 Release 1.1      Baseline         Release 1.2      Target
=====================================  ===============  ===============  ===============  ==========
Slice hold buffers                     2,098            2,767            391              1,000
Tile level hold buffers                817              38               54               400
core_clk mean register arrival, SS     523 ps           519.6 ps         392.4 ps         400 ps
Arrival spread, SS / FF                8.4 / 10.5 ps    not run          6.5 / 12.8 ps    15 ps
Slice logic power                      10.94 mW         11.27 mW         10.46 mW         10.6 mW
Whole tile logic power                 91.4 mW          93.9 mW          87.5 mW          88.5 mW
Slice setup                            +120.1 ps        +187.0 ps        +170.8 ps        +120.1 ps
Tile setup                             +31.9 ps         +49.6 ps         +87.4 ps         +31.9 ps
Flat setup                             +44.1 ps         not run          +90.9 ps         +44.1 ps
Slice / tile / flat hold               +11.6 / +8.7 /   +10.5 / +7.5 /   +3.8 / +2.2 /    0 ps
                                       +7.0 ps          not run          +8.5 ps
=====================================  ===============  ===============  ===============  ==========

Every target is met. The whole tile's logic power is eight slices' logic
and the tile level's own: 8 x 10.455 + 3.900 = 87.5 mW, against
8 x 11.274 + 3.721 = 93.9 mW in the baseline. Of the slice's saving of
0.82 mW, 0.92 mW is combinational, the hold buffers, while the stronger
tree costs 0.11 mW of clock power. The tile level's own logic rose from
3.72 to 3.90 mW, and it holds 420 more repair buffers than the baseline.

The other figures of the final layouts are given in the following
table.

=====================================  ===============  ===============  ===============
Figure                                 Release 1.1      Baseline         Release 1.2
=====================================  ===============  ===============  ===============
Slice cells as placed                  15,467           16,134           13,789
Tile level cells as placed             11,587           10,090           10,497
Whole tile cells                       135,323          139,162          120,809
Slice cell area                        2,785.0 um2      not run          2,641.7 um2
Slice clock buffers                    188              188              189 and 5 for
                                                                         the macros
Tile trunk cells and pads              not counted      22 and 84        14 and 52
Slice mean arrival, SS / FF            195 / 110 ps     199.9 / 109.0    193.8 / 108.4
Static drop, slice / tile              0.49% / 2.28%    not run          0.43% / 2.24%
=====================================  ===============  ===============  ===============

The whole rows, as ``scripts/recovery_row.py`` and ``make hold-ports``
print them, are these for the baseline

.. code-block:: text

   row: slice clock cells: tree 183, macro buffers 5, trunk 0, pads 0
   row: slice mean register arrival SS 199.9 ps, TT 141.7 ps, FF 109.0 ps (latency 199.9 ps)
   row: slice setup/hold func  SS +187.0/+29.8, TT +247.7/+21.3, FF +281.9/+10.5 ps
   row: slice setup/hold shift SS +5572.8/+29.8, TT +5693.6/+21.3, FF +5747.0/+10.5 ps
   row: slice setup/hold mbist SS +187.0/+29.8, TT +247.7/+21.3, FF +281.9/+10.5 ps
   row: slice power 26.341 mW: clock 1.677, registers 5.730, combinational 3.867, macros 15.067, logic 11.274
   row: tile clock cells: tree 20, macro buffers 0, trunk 22, pads 84
   row: tile mean register arrival SS 519.6 ps, TT 371.6 ps, FF 286.6 ps (latency 519.6 ps)
   row: tile setup/hold func  SS +49.6/+31.7, TT +197.1/+16.9, FF +282.6/+7.5 ps
   row: tile setup/hold shift SS +785.2/+31.7, TT +859.3/+16.9, FF +896.4/+7.5 ps
   row: tile setup/hold mbist SS +49.6/+31.7, TT +197.1/+16.9, FF +282.6/+7.5 ps
   row: tile power 3.721 mW: clock 0.522, registers 0.340, combinational 2.860, macros 0.000, logic 3.721
   row: tile group clock_leg_0    SS 506.3 ps, FF 280.0 ps
   row: tile group clock_leg_1    SS 509.6 ps, FF 276.7 ps
   row: tile group clock_leg_2    SS 510.7 ps, FF 277.0 ps
   row: tile group clock_leg_3    SS 509.8 ps, FF 277.4 ps
   row: tile group clock_leg_4    SS 509.1 ps, FF 278.1 ps
   row: tile group clock_leg_5    SS 507.0 ps, FF 280.0 ps
   row: tile group clock_leg_6    SS 503.6 ps, FF 284.0 ps
   row: tile group clock_leg_7    SS 502.9 ps, FF 284.9 ps
   row: tile group clock_spine    SS 509.3 ps, FF 278.1 ps
   hold_ports: 1221 port-class hold buffers in the final slice
   hold_ports: input  bist_addr*          15 buffers on    7 ports,  2.14 a port
   hold_ports: input  bist_data            2 buffers on    1 ports,  2.00 a port
   hold_ports: input  bist_expect          2 buffers on    1 ports,  2.00 a port
   hold_ports: input  bist_mode            3 buffers on    1 ports,  3.00 a port
   hold_ports: input  core_rst             2 buffers on    1 ports,  2.00 a port
   hold_ports: input  csr_addr*           25 buffers on   10 ports,  2.50 a port
   hold_ports: input  csr_wdata*         107 buffers on   32 ports,  3.34 a port
   hold_ports: input  link_flit*        1065 buffers on  304 ports,  3.50 a port
   hold: macro        1105 buffers     103.7 um2
   hold: scan           70 buffers       5.6 um2
   hold: port         1221 buffers     104.3 um2
   hold: functional    371 buffers      27.5 um2
   hold: total        2767 buffers     241.2 um2

and these for release 1.2.

.. code-block:: text

   row: slice clock cells: tree 189, macro buffers 5, trunk 0, pads 0
   row: slice mean register arrival SS 193.8 ps, TT 138.7 ps, FF 108.4 ps (latency 193.8 ps)
   row: slice setup/hold func  SS +170.8/+19.0, TT +238.6/+11.9, FF +278.0/+3.8 ps
   row: slice setup/hold shift SS +5532.0/+19.0, TT +5667.7/+11.9, FF +5734.1/+3.8 ps
   row: slice setup/hold mbist SS +170.8/+19.0, TT +238.6/+11.9, FF +278.0/+3.8 ps
   row: slice power 25.522 mW: clock 1.783, registers 5.726, combinational 2.946, macros 15.067, logic 10.455
   row: tile clock cells: tree 15, macro buffers 0, trunk 14, pads 52
   row: tile mean register arrival SS 392.4 ps, TT 276.0 ps, FF 210.0 ps (latency 392.4 ps)
   row: tile setup/hold func  SS +87.4/+35.1, TT +214.4/+20.5, FF +285.7/+2.2 ps
   row: tile setup/hold shift SS +764.7/+35.1, TT +842.7/+20.5, FF +883.7/+2.2 ps
   row: tile setup/hold mbist SS +87.4/+35.1, TT +214.4/+20.5, FF +285.7/+2.2 ps
   row: tile power 208.076 mW: clock 0.419, registers 0.339, combinational 3.142, macros 204.176, logic 3.900
   row: tile group clock_leg_0    SS 387.3 ps, FF 221.5 ps
   row: tile group clock_leg_1    SS 390.0 ps, FF 219.1 ps
   row: tile group clock_leg_2    SS 392.1 ps, FF 215.8 ps
   row: tile group clock_leg_3    SS 392.0 ps, FF 215.2 ps
   row: tile group clock_leg_4    SS 392.1 ps, FF 215.1 ps
   row: tile group clock_leg_5    SS 389.7 ps, FF 217.2 ps
   row: tile group clock_leg_6    SS 390.1 ps, FF 219.0 ps
   row: tile group clock_leg_7    SS 388.0 ps, FF 222.1 ps
   row: tile group clock_spine    SS 393.5 ps, FF 209.9 ps
   hold_ports: 361 port-class hold buffers in the final slice
   hold_ports: input  bist_addr*           7 buffers on    7 ports,  1.00 a port
   hold_ports: input  bist_data            1 buffers on    1 ports,  1.00 a port
   hold_ports: input  bist_expect          1 buffers on    1 ports,  1.00 a port
   hold_ports: input  bist_mode            1 buffers on    1 ports,  1.00 a port
   hold_ports: input  core_rst             1 buffers on    1 ports,  1.00 a port
   hold_ports: input  csr_addr*           13 buffers on   10 ports,  1.30 a port
   hold_ports: input  csr_wdata*          32 buffers on   32 ports,  1.00 a port
   hold_ports: input  link_flit*         305 buffers on  304 ports,  1.00 a port
   hold: macro           0 buffers       0.0 um2
   hold: scan           22 buffers       1.5 um2
   hold: port          361 buffers      32.3 um2
   hold: functional      8 buffers       0.5 um2
   hold: total         391 buffers      34.3 um2

The slice's hold margin is the one figure that rests on a measurement of
this layout alone (section 3.4). The hold slack that is left is small at
FF at both levels, +3.8 ps in the slice at a chain's first flop and
+2.2 ps at the tile, since the ECO stage repairs only to a 3 ps floor.

8 Not run or open
=================

- The trials were run outside make, on copies of the stage scripts and
  of the baseline's placed databases. Only the kept changes are in the
  flow.
- The sign-off figures of trials 4, 11 and 13 come from runs of the
  slack, clocks and power checks alone.
- The tile level's hold buffers at the ``link_flit`` pins of the slices
  rose with the tighter slice repair in one build (558 buffers) and fell
  again once the tile's wire repair stopped taking delay cells.
