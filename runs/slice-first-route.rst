..
   =====================================================================
   slice-first-route.rst  Slice from placement to its first sign-off
   =====================================================================

##########################
Slice first route
##########################

1 Run
=====

The slice was taken from its placed database through the clock tree,
routing, extraction, GDS and views with ``make views-slice``, and judged by
whole runs of ``signoff run signoff/slice.toml``. Four sign-off runs were
made. The third and fourth were made from clean exports of their commits,
because the working copy once held an unfinished change to the staging
macro's simulation model that stopped the bench from building. The layout of the
slice at the end of the flow is shown below, cells only.

.. image:: slice-first-route.png

The picture is written by ``make build/slice/routed.png``, which runs
``scripts/layout_picture.tcl`` on ``build/slice/6_final.def``. The file
``runs/signoff.csv`` is written by the third run's ``--record``.

2 Findings before sign-off
==========================

Three faults were found in the flow's own reports before the first
sign-off run, and each fix went into that run.

- The router left 501 markers, all at the pins of the three macros whose
  west edge fell between M5 tracks (x 51.2, 65.6 and 79.9 um). Each macro
  edge is now placed on an M5 track as well as on the site grid, and the
  router ends with no marker.
- The macro clock pins load 25 fF each. A BUFx4 beside them gave 199 ps
  of slew and put the macros 100 ps after the registers. Each macro now has
  a BUFx16f leaf of its own, fed from the tree net above the nearest
  register leaf whose arrival is nearest the mean. The macros land within
  25 ps of the mean register arrival at SS.
- A session that read several modes kept the case analysis of the earlier
  ones, so the bist_mode input was never timed in shift. Extraction then
  showed a shift hold miss of 20 ps at the test_mode register. Every input
  is now set free before a mode's constraints are read.

3 Sign-off runs
===============

3.1 Run 1, commit 0083d95
-------------------------

The verdict and the failing lines of the report were these.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 682 s
           fail drop/VDD: 0.56529 % (at most 0.5), 3.96 mV at macro_clock_buffer_2 (62.748, 47.79)
   FAIL  routing      6 of 7 items passed, 150 s
           fail pending/*: nothing fails under the pending row slice:routing: remove the row
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for slice: run once with --record, and commit it
   SIGNOFF FAIL slice (not signed off): 21 passed; failed: routing, antenna, ir, drc, lvs, parasitics, clocks, record

The rows for antenna, drc, lvs, parasitics and clocks failed the same way
as routing, since their checks now pass. The rows were removed.

Only 44 supply nodes dropped more than 3 mV, all in the north rows of the
channel west of macro column 2. The macro clock buffer there draws 32 uW,
three times a register leaf. It sat 2 um along the 18 nm M1 and M2 rails
from the nearest M5 strap, and the top M6 pair lay 4.4 um south of the
core edge, since the pairs were set from the south edge. Most of the drop
was in the rails. The M6 pairs were centred on the core, which gave 0.51%
when the run's own power was replayed on the new grid, and the M5 pitch was
halved from 5.4 to 2.7 um, which gave 0.39%. The router still ended with no
marker.

3.2 Run 2, commit 2040ed3
-------------------------

The failing lines were these.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 296 s
           fail slew/func/SS: 12 pins over; worst rebuffer951/A 0.4097 ns (at most 0.32), rebuffer956/A 0.4094 ns (at most 0.32)
   ERROR ir           0 of 1 items passed, 104 s
           error run: the bench does not build: %Error: model/fakeregfile_128x64.sv:53:27: syntax error, unexpected matches, expecting IDENTIFIER-for-type
   SIGNOFF FAIL slice (not signed off): 23 passed; failed: gatesim, power, ir, electrical

The gatesim, power and ir errors came from the unfinished model change in
the working copy, not from the layout. The slew misses were on the scan
enable tree. An INVx1 that timing repair had left drove eleven inverters,
27.5 fF in all. The flow's timer holds scan_enable constant in every mode
and so computed no slew on that tree. The route stage now repairs slew and
load once more after timing repair, with every input free and a margin of
15%. The worst slew there fell to 0.25 ns at SS.

3.3 Run 3, commit d4bfa67
-------------------------

The run passed.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 749 s
   PASS  electrical   19 of 19 items passed, 524 s
   PASS  slack        54 of 54 items passed, 526 s
   PASS  clocks       15 of 15 items passed, 897 s
   SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A fourth run, from a clean export of commit df1a1bd with the same layout
and the bench of that commit, also passed, with the record check now held
to ``runs/signoff.csv``.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

4 Figures
=========

The figures before and after the fixes of sections 3.1 and 3.2 are given in
the following table, from the sign-off reports.

=============================  ==============  ==============  ==============
Figure                         Run 1           Run 2           Run 3
=============================  ==============  ==============  ==============
Setup WNS, SS (ps)             +185.3          +174.0          +174.8
Hold WNS, FF (ps)              +1.5            +10.1           +6.1
Static drop, VDD (%)           0.57            not run         0.40
Worst slew, SS (ns)            within limit    0.41            within limit
Port register skew (ps)        20.2            18.0            18.3
Clock skew (ps)                30.6            30.9            31.2
Clock slew, TT (ps)            31.0            31.0            31.2
Router and deck markers        0               0               0
Placed cells                   16,974          17,088          17,089
Cell area (um2)                2,907.8         2,922.9         2,923.2
Utilization (%)                60.3            60.5            60.5
Power, func workload (mW)      26.1            not run         26.2
=============================  ==============  ==============  ==============

The flow's own figures at each stage of the last build are given in the
following table. Placement times SS alone on ideal clocks. The later
stages time SS and FF together on estimated wires, and the final stage on
the extracted wires of the flow's own extraction.

=================  ======  =========  =========  =========  =========
Stage              Cells   Setup SS   Setup FF   Hold SS    Hold FF
=================  ======  =========  =========  =========  =========
Placement          13,008  +134.3     n/a        +16.5      n/a
Clock tree         16,516  +174.4     +274.3     +32.2      +14.5
Global route       17,089  +168.0     +271.8     +38.7      +15.0
Final, extracted   17,089  +171.6     +275.4     +20.5      +5.8
=================  ======  =========  =========  =========  =========

Setup slack is that of func and mbist, and shift has over 5.5 ns. TNS is
zero in every mode and corner. The tree has 200 buffers, 193 to 218 ps of
latency and 25 ps of skew at SS. 3,875 hold buffers were added. About 550
of them lie on the 400 switching macro inputs, 513 of these in the
channels, fewer than the planned five an input because four of the five
macro leaves arrive 10 to 17 ps ahead of the mean register arrival at SS.
Most of the rest delay the scan inputs. SLVT cells are 39 of 17,089 (0.2%).
The last global route ends with 4 gcell edges one track over the capacity
less its 25% adjustment, in the channels between macros, and none short of
real tracks. A full global route in place of the incremental one after
repair ended with 32 such edges, so the incremental route was kept.

5 Open points
=============

- The tightest hold at FF is 6.1 ps, on the paths from the scan_in ports to
  the first flop of each chain. A hold margin of 25 ps in the route stage
  gave 12.7 ps in the flow's extraction at the cost of 2,200 more cells,
  and was not taken.
- The clock tree report of the clock stage shows a shift hold miss of
  30 ps on bist_mode. The reference register for the port delays is chosen
  anew when the constraints are read, and the route stage repairs the path.
- Flat timing of the slice inside the tile was not run here. Figures on
  paths through the macros rest on their typical-only view and are
  estimates, and the macro power is the specified 3 mW each.
- ASAP7 has no antenna rules, so antenna repair has nothing to do.
- The tree builder was given no explicit skew bound, since the option
  for one is not among the OpenROAD commands that the layout scripts
  keep to. The tree came out at 25 ps of skew and the port registers at
  18 ps from the mean, against a limit of 50 ps.
- The routed netlist was proved equal to the RTL, with scan_enable held
  at 0, by ``make lec-slice LEC_SLICE_NETLIST=build/slice/6_final.v``.
  Without that setting the target still proves the placed netlist.
