..
   =====================================================================
   slice-collars.rst    Slice collar regions and global route overflow
   =====================================================================

##########################
Slice collar regions
##########################

1 Run
=====

The slice was rebuilt from its synthesized netlist at commit 1fea78f with
``make final-slice``, then ``make gds-slice abstract-slice``, and judged
by ``signoff run signoff/slice.toml`` with ``--only
slack,electrical,clocks`` and then with ``--only routing,power,ir``. All
six checks passed. The layout before is that of slice run 5 (commit
e50ed53), which no later commit up to fc1b2ca changed. Synthesis, the
macro placement, the pins and the outline of 150.768 x 50.760 um are the
same in both.

2 Cause
=======

2.1 Collars away from their macros
----------------------------------

The placer spread the collar cells over the channels of other columns. The
read register of column 0 stood at x 63 to 90 um, in the channels of
macros 2 to 4, and that of column 2 at x 90 to 107 um. The greatest
distance of a collar cell from its macro was 18.0 to 45.9 um, against the
6 um channel of the design specification (section 8).

2.2 Overflow at the macro edges
-------------------------------

A macro blocks M1 to M4 over its whole area, and M5 runs north and south,
so M6 is the only horizontal layer above it, shared with the supply
straps. A read bus from macro k to a register beyond macro k+1 therefore
crosses a macro on M6. In the placed layout 189 of the 1,041 nets on macro
pins spanned a whole macro above its south edge.

The first global route ended with 32 gcell edges over the capacity less
its 25% adjustment, and the last one, after repair, with 4. All four were
horizontal edges at the west edges of macros 1 and 3, at y 17.7 to 25.1 um
in the rows of the read data pins, each one track over a capacity of 5 or
6. Their nets were read data buses of columns 0 to 3, to read registers 10
to 52 um from the pins, and write data on its way to the collars of
columns 2 to 4. Detailed routing still started, since the router accepts
such edges while real tracks remain.

3 Fix
=====

3.1 Collar regions
------------------

The floorplan gives each collar an inclusive placement region of two
boxes. One is the macro's channel, from the macro's halo west to the
previous macro's halo (to the west band for column 0), over the macro's
height. The other is the rows just south of the macro, from the channel to
the macro's east edge. The members are found from the netlist. They are
every cell under the collar's instance path, the macro's path less its RAM
wrapper, and every gate that serves the collar alone and either drives a
collar register or macro pin or is fed by the collar. That gives the input
multiplexers and the compare, and leaves the flit path upstream of the
write multiplexers out. Each collar has 301 members of 64.2 um2.

The regions are sized at a density of 0.5, which leaves room for the
buffers of the macro pins. The channel alone holds 135 to 172 um2, more
than the 128 um2 that this asks, so the south strip keeps its least depth
and ends at y 12.96 um, about 2.1 um below the macro's halo.

The regions are inclusive, so that global placement may also put other
cells beside the macro pins. The legalizer treats every region as a fence
for cells outside its group, whatever the region's type, and an exclusive
region gave the same result. With the regions kept, it moved the tie cells
of the write masks and repair buffers out of the channels by up to 40 um,
and the total displacement rose from 2,700 to 12,600 um. Placement
therefore drops the regions after timing-driven global placement and
repair, before legalization. The later stages only legalize, so the
collars stay where global placement put them, and the hold buffers of the
macro inputs may still use the channels.

3.2 Result and margin
---------------------

After the fix the greatest collar distance is 5.5 um, and 1 of the 1,045
macro nets of the final layout spans a macro. Both global routes end with
no edge over the adjusted capacity. The first route's raw overflow fell
from 4,125 to 1,738 gcell edges before its rounds of rerouting.

The margin is small. The flit's write data for columns 1 to 4 leaves the
CRC stage in the west band and crosses macro 0 on M6. In a global route of
each clock-tree database, 248 nets cross macro 0 on M6 (244 before), where
macros 1 to 4 now carry 164 to 214 (200 to 236 before). The placer's seed
was varied in trial runs that were not kept. Without regions, seeds 2 to 4
ended the last global route with 9 to 25 edges over. With regions whose
south edge lay one row lower (y 12.69 um), seeds 1 to 6 ended with 4, 0,
0, 1, 0 and 0 edges, and the 4 of seed 1 lay over macro 0 on the write
data. Every such run now stops at the gate of section 4.

4 Overflow gate
===============

Both route stages count, after the last global route and before detailed
routing, the gcells whose usage on a routing layer exceeds the adjusted
capacity, from the design's gcell grid, and stop with an error that gives
the count. A grid without capacity on a layer is an error. On the
clock-tree database of slice run 5 the route stage now stops with these
lines.

.. code-block:: text

   route: 4 gcell edges over the adjusted capacity
   route: 4 gcell edges over the adjusted capacity after global routing, so detailed routing is not started

A first version also held the count to the congestion report, and stopped
a clean route, because an incremental route that ends without overflow
leaves the earlier route's markers in the report (5 of them). The count
now comes from the grid alone. On the tile's clock-tree database, with the
capacity cut by 85% in a trial session, the gate stopped at 44,228 edges.
The tile's route stage itself was not rerun.

5 Figures
=========

The figures before and after are given in the following table. The flow
figures come from the final stage on the flow's own extraction, the
sign-off figures from the slack group (extracted, 5% OCV, SS and FF).
Collar distance is that of ``scripts/test_map.py``, cell centre to the
macro's outline, held to 12 um.

=====================================  =================  =================
Figure                                 Run 5, e50ed53     1fea78f
=====================================  =================  =================
Greatest collar distance (um)          45.9               5.5
Read register distance (um)            45.9               4.7
Macro nets spanning a macro            184                1
First global route, edges over         32                 0
Last global route, edges over          4                  0
Router markers                         0                  0
Flow setup WNS, SS / FF (ps)           +171.6 / +275.4    +151.6 / +271.7
Flow hold WNS, SS / FF (ps)            +20.5 / +5.8       +22.5 / +3.1
Sign-off setup WNS, SS / FF (ps)       +174.8 / not kept  +156.6 / +282.0
Sign-off hold WNS, SS / FF (ps)        not kept / +6.1    +32.0 / +8.8
Macro read path slack, SS (ps)         +642.9             +653.7
Placed cells                           17,089             17,330
Cell area (um2)                        2,923.2            2,933.0
Static drop, VDD (%)                   0.40               0.49
Power, func workload (mW)              26.2               26.0
=====================================  =================  =================

The flow's setup slack at SS by stage is given in the following table, in
ps, with the worst of func and mbist.

=================  ==========  ==========
Stage              e50ed53     1fea78f
=================  ==========  ==========
Placement          +134.3      +89.0
Clock tree         +158.8      +101.7
Global route       +168.0      +136.4
Final, extracted   +171.6      +151.6
=================  ==========  ==========

The worst setup paths after the fix are the ``merge_announce`` output and
the register port's ``sequence_write`` registers, and at placement a CRC
path in the west band, none of them through a collar. The macro read path
keeps its slack, with the read registers within 4.7 um of the macro
outputs. The worst hold at FF is on scan inputs of the elastic buffer. The
241 extra cells are mostly timing repair buffers (208 more) and hold
buffers (90 more).

The static drop on VDD rose from 0.40% to 0.49% of the supply, against
the slice's share of 0.5%. Its worst point is the north rows of column
1's channel (x 47 to 50 um, y 48.3 um), where the collar's command
registers and enable gates now stand beside the macro's clock buffer,
under the macro's enable and clock pins. The margin there is 0.07 mV. A
trial that kept the regions out of the top 2.16 um of the channels ended
the last global route with 1 edge over, so it stopped at the gate, and
was not kept.

The routed slice of commit 51970ce, which adds the scan order by leaf
buffer, is drawn below with its cells alone (``make build/slice/routed.png``).
The collar cells fill the channel west of each macro and the rows just
south of it.

.. image:: slice-collars.png
   :width: 800

6 Not run
=========

- Sign-off ran only the slack, electrical, clocks, routing, power and
  IR checks. The bench, equivalence, DRC, LVS and the other checks were
  not run on this layout, and the deck's DRC count is unknown.
- The tile was not rebuilt on the new slice, so flat timing across both
  levels and the tile's sign-off were not run.
- The test map's failure was seen on the layout of run 5 (all five
  columns, 18.0 to 45.9 um). The full ``make test-map`` target, which
  needs the tile's final layout, was not run on the new slice.
- Figures on paths through the macros rest on their typical-only view
  and are estimates, and so do the macro power and the drop.
