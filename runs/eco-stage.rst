..
   =====================================================================
   eco-stage.rst        ECO stage after routing at both levels
   =====================================================================

##########################
ECO stage
##########################

1 Stage
=======

The ECO stage is the last layout stage of the slice and of the tile
(``flow/slice/eco.tcl``, ``flow/tile/eco.tcl``, make targets ``eco-slice``
and ``eco-tile``). It replaces the slice's finish stage and the tile's
final stage, and writes the same final views (``6_final.odb``, ``.def``,
``.v`` without taps and fillers, and ``.spef``), which the GDS merge, the
slice's abstract views, flat timing and sign-off read as before.

The stage extracts the routed database with the kit's one set of rules
and reads the result for SS and FF. It then judges each mode (shift,
mbist, func) at both corners, and slew, load and fanout once more with
every input free, as sign-off does. A mode fails when setup slack is
below 5 ps, hold slack below 3 ps, or any design rule is broken. The
tile judges the test inputs with the 80 ps hold margin of its repair
sessions. The change files of ``eco/slice`` or ``eco/tile`` (or the list
in ``ECO_CHANGES_slice`` or ``ECO_CHANGES_tile``) are applied first, and
the failing modes are then repaired by sizing and buffers alone. Cells
whose master did not change are set back to their place and locked while
the new and resized cells are legalized. Every net whose pins changed or
moved loses its wire and is routed again by an incremental global route
and a detailed route. The stage fails if the router leaves a marker.
With no change file and no failing mode the routed layout is kept as it
is and only the views are written.

Each line of the stage's record starts with ``eco:``.

2 Results on this build
=======================

Both levels were built through the stage at commit f242ef6 with
``make eco-slice gds-slice abstract-slice eco-tile gds-tile`` and
``PNR_THREADS=4``. No mode was below the floors at either level, so
nothing was changed, as these lines of the slice's log show.

.. code-block:: text

   eco: before func   SS  setup    171.6 ps  hold     20.5 ps  slew, load and fanout 0
   eco: before func   FF  setup    275.4 ps  hold      5.8 ps  slew, load and fanout 0
   eco: before free   slew, load and fanout 0
   eco: nothing changed, the routed layout is kept
   eco: setup WNS 171.6 ps, hold WNS 5.8 ps, 0 slew, load and fanout violations

The worst slacks of each level are given in the following table, in ps,
on this stage's extraction. They are the same before and after the
stage.

=====  ======  ==========  ==========  ==========  ==========
Level  Mode    Setup SS    Hold SS     Setup FF    Hold FF
=====  ======  ==========  ==========  ==========  ==========
slice  func    +171.6      +20.5       +275.4      +5.8
slice  mbist   +171.6      +20.5       +275.4      +5.8
slice  shift   +5567.5     +20.5       +5738.3     +5.8
tile   func    +56.5       +31.1       +263.1      +7.0
tile   mbist   +56.5       +31.1       +263.1      +7.0
tile   shift   +735.4      +31.1       +875.3      +7.0
=====  ======  ==========  ==========  ==========  ==========

Slew, load and fanout had no violation in any mode or with the inputs
free. The final DEF, netlist and SPEF of both levels are byte for byte
those that the replaced stages wrote from the same routed databases. The
DEF and GDS of both levels, and the slice's abstract views, have the
hashes that the last passing sign-off reports of the two levels list as
their inputs, so those verdicts and figures still hold, and the table of
runs repeats them for this build. ``make flat-timing`` read the
new views and passed in 7 min 40 s, with the same figures as the Tile
sign-off record, section 2.2 (worst hold +1.1 ps at FF into slice 2).

3 Trial change
==============

A change file outside the repository was given to the slice, and was not
committed. It upsized one inverter and put a buffer on the net of the
``merge_announce`` register's output.

.. code-block:: tcl

   replace_cell _11992_ INVx2_ASAP7_75t_R
   insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets _04750_] \
       -buffer_name eco_trial_buffer -net_name eco_trial_net

It was run with ``make eco-slice ECO_CHANGES_slice=/tmp/eco_trial/resize.tcl``.
The router found one spacing marker on M2 after its first pass and none
after the second, and the new extraction read every net without a
warning. The record was as follows.

.. code-block:: text

   eco: applied /tmp/eco_trial/resize.tcl
   eco: 0 markers left by the router
   eco: cells resized      1
   eco: buffers inserted   1
   eco: cells moved        0
   eco: nets rerouted      3
   eco: new nets routed    1
   eco: setup WNS    171.6 ps before,    164.5 ps after
   eco: hold WNS       5.8 ps before,      5.8 ps after

The 7.1 ps lost is the buffer's delay on the announce path, whose slack
fell from 191.5 to 164.5 ps and which became the slice's worst setup
path. The same kind of change on a spine inverter and its input net of
the tile routed clean as well (1 cell resized, 1 buffer, 2 nets rerouted
and 1 new net, slacks unchanged). Both levels were then built again
without a change file.

The repair path was run once on the slice from a scratch copy of the
stage with floors of 180 ps for setup and 7 ps for hold. It resized 649
cells and inserted 22 buffers, took setup from +171.6 to +176.7 ps and
hold from +5.8 to +7.9 ps, rerouted 1,131 nets with no marker left, and
named mbist and func as still below the floors.

4 Checks seen to fail
=====================

A change file naming a missing instance stopped the stage and make
with an error from the timer. A scratch
copy of the stage whose router was stopped before its first pass left
four opens, all on the trial's touched nets, and the stage failed with
``eco: the router left 4 markers``.

5 Run times
===========

The run times of the stage are given in the following table, in wall
seconds with four threads, on a machine shared with other runs.

===================================  ======  ======
Run                                  Slice   Tile
===================================  ======  ======
No change                            6.4     5.8
Trial change                         10.7    11.3
Repair with raised floors            10.6    not run
===================================  ======  ======

6 Not run or not checked
========================

- No sign-off run was made, since the final views are unchanged. A
  layout that the stage does change must be signed off again.
- Repair judges the nets that a change file touched on their old
  parasitics, or none for new nets, until the layout is extracted again.
  The record's after figures come from that new extraction, and the stage
  does not repeat the repair.
- Spare-cell connections and metal-only rewiring were not tried, since
  the design holds no spare cells.
- An ECO route in OpenROAD can stop on a pin without an access point on
  a net that was not touched. This did not occur here, and the stage has
  no retry for it.
- The kit's technology LEF has no antenna rules, so no antenna repair
  follows the ECO route.
