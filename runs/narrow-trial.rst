..
   =====================================================================
   narrow-trial.rst     Trial of the narrow outline at placement
   =====================================================================

####################################
Narrow outline, trial at placement
####################################

1 Run
=====

The narrow outline (design specification, Narrow outline) was floorplanned
and placed at both levels from the synthesized netlists of release 1.4,
and judged at placement and at the first global route before any
detailed route. Each trial ran ``make OUTLINE=narrow`` to the slice's
route stage, whose global route stops the stage before detailed routing
if any gcell edge is over its adjusted capacity. The trials of section 3
were made on working copies of the flow before commit 12e6be7, each in a
build folder of its own with the layout stages at 4 or 8 threads. The
adopted row is that commit's, and sections 4 to 8 come from ``make
OUTLINE=narrow timing-slice timing-tile`` and the stages to the final
layouts on it, at 8 threads. The standard outline's figures come from
the same commit with ``OUTLINE=standard``, whose slice and tile
``2_floorplan`` and ``3_place`` equal release 1.4's byte for byte. The
tile's global route figures below are those of commit f7f3620's straps,
whose route gave the same figures as the first straps'.

Setup and hold at placement are timed at SS in func mode on placement
parasitics and ideal clocks, as the placement reports give them.

2 Outline
=========

The narrow slice core is 131.76 x 48.6 um (60% of the frozen netlist's
3,836.6 um2 of cells, scan growth and macros, at the frozen core height,
snapped up to 0.432 um); the die is 133.488 x 50.760 um (6,775.9 um2,
within the lock's 6,700 to 6,780 um2). The tile is 145.584 x 496.8 um
(72,326 um2, within 71,580 to 72,330 um2).

3 Macro row trials
==================

The first row kept the standard's 6.0 um channel and put the macro row
20.2 um from the core's west edge, so that the west and east bands took
their shares of the placed release 1.4 areas at the placer's density of
0.65. It placed at +22.3 ps, but the route stage's global route left
2 gcell edges over on M2, both at x 62.7 to 63.3 um and y 9.7 to
13.1 um: the rows south of macro column 2, where the read data of
columns 0 to 2 and the checked flit run east to the read selects under
column 3 (x 71 to 74 um, the tightest area). The standard slice has
empty rows there (density map of ``3_place.def`` by 4 x 5 um bins); the
narrow one fills them to 60 to 79%.

==========================================  ===========  ===============  =======================
Trial                                       Setup (ps)   Edges over       Where
==========================================  ===========  ===============  =======================
West band 20.2 um, channel 6.0 um           +22.3        2                south of column 2, M2
Same, -routability_driven                   +22.3        2                placement unchanged
Same, routability target 1.0                +22.3        2                placement unchanged
Same, rows south of the macros at most 55%  +51.2        11               over and beside
                                                                          columns 3 and 4
West band 18.0 um, channel 6.0 um           --           6                over columns 3 and 4
West band 20.2 um, channel 5.4 um           --           8                beside and over
                                                                          columns 3 and 4
West band 22.4 um, channel 6.0 um           +66.6        0                --
Same, clusters moved with the row (taken)   +66.6        0                --
==========================================  ===========  ===============  =======================

Both routability settings gave the same placement figures and the same
two edges: the placer's routing estimate stayed under its target, and
it spread no cells. The placements were not compared byte for byte. The density cap
emptied the south rows to 35 to 45% and pushed the collar and select
logic into the channels beside columns 3 and 4, whose buses then
crossed those macros on M6, the only horizontal layer above them. All
edges over were horizontal. Moving the row 2.2 um east kept the south
rows' load and gave the read selects under column 3 room on both sides; it also
gave the west band the 24.0 um that the review's sum asks for with 3 um
to spare. The spare clusters were then placed again by the plan's rule:
two columns in each outer band, one under each of columns 0, 2 and 4,
and one in each channel between macro columns, at the same y as the
standard's.

4 Band densities
================

Cell area of the placed slice by band, counted by cell centre
(``scripts/band_density.py`` on each ``3_place.def``). The macro row's
density is over its rows outside the macros and their keep-outs.

==========  ========================  =========================  ==========================
Band        Standard, x (um)          Standard, area / density   Narrow, x (um) / area / density
==========  ========================  =========================  ==========================
West        0.86 to 35.83             758.5 um2 / 44.6%          0.86 to 28.05, 734.4 um2, 55.6%
Macro row   35.83 to 103.64           666.8 um2 / 44.3%          28.05 to 95.87, 770.1 um2, 51.2%
East        103.64 to 149.90          1,166.3 um2 / 51.9%        95.87 to 132.62, 1,086.1 um2, 60.8%
==========  ========================  =========================  ==========================

The east band is 36.76 um wide, 0.14 um under the review's 36.9 um at
0.65, and places at 60.8%, since about 80 um2 of the standard's east
band logic now places within the macro row. The slice places at 61.9%
(floorplan check; the standard at 54.7%).

5 Setup by class at placement
=============================

==================================  ==============  ==============
Class                               Standard (ps)   Narrow (ps)
==================================  ==============  ==============
Slice, any endpoint (WNS)           +39.6           +66.6
Slice, merge_release to gates       +303.9          +333.2
Slice, merge_release, any           +55.9           +92.1
Slice, read enable                  +130.3          +157.8
Slice, announce                     +66.9           +66.6
Slice, macro read                   +598.3          +598.6
Slice, hold (WNS)                   +16.4           +16.4
Tile, any endpoint (WNS)            +99.7           +74.5
Tile, announce                      +127.6          +103.1
Tile, release                       +195.6          +144.4
Tile, credit                        +114.9          +98.2
Tile, slice inputs                  +187.5          +144.4
Tile, scan outputs                  +99.7           +74.5
Tile, hold (WNS)                    +42.6           +42.4
==================================  ==============  ==============

6 Global route
==============

The last global route of each route stage, before detailed routing:
demand over adjusted capacity by layer, and no gcell edge over it at
either level. No congestion picture was drawn: the picture script draws
from DEF, which holds no global route.

=====  ===========================  ===========================  ===========================  ===========================
Layer  Slice, standard              Slice, narrow                Tile, standard               Tile, narrow
=====  ===========================  ===========================  ===========================  ===========================
M2     18.6%                        21.5%                        3.6%                         3.7%
M3     25.6%                        30.2%                        4.0%                         4.2%
M4     37.3%                        40.0%                        8.4%                         8.9%
M5     15.8%                        19.1%                        3.8%                         4.1%
M6     43.4%                        46.1%                        4.0%                         3.9%
M7     --                           --                           5.2%                         5.5%
Over   0 edges                      0 edges                      0 edges                      0 edges
=====  ===========================  ===========================  ===========================  ===========================

The tightest area of the narrow slice is (34.2, 23.9) to (36.5, 26.2) um,
93% of what detailed routing can fill (standard: 96% at (80.9, 10.3)).

7 Tile checks before the first route
====================================

- Spine fence: 133.488 x 21.784 um, 2,907.9 um2 (standard 150.768 um
  wide, 3,284.3 um2), holding 337.9 um2 of cells at placement, 11.6%
  (standard 11.0%).
- Pad columns: ``scripts/pad_sources.py`` on the narrow tile's
  ``2_floorplan.def`` printed the same feed points as on the standard
  tile's, line for line: 4 x 12 pads, centres at x 20, 60, 100 and
  140 um, the east column's M9 straps at x 137.064 and 143.064 um,
  inside the core. The pad model does not change. The first sign-off
  run of the narrow tile then read 2.516% static drop on VSS at slice
  0's load point, over the 2.5% share, so the narrow tile's M8 and M9
  straps were widened to 2.0 um at the same pitch (commit f7f3620). The
  pads stay where they were, and the feed points under them move 0.2 um
  west with the strap centres (252 on VDD and 216 on VSS, as before).
  The placement does not change with the straps.
- Announce and release wires: the slice's merge pins moved 14.7 to
  15.0 um west (merge_announce 128.172 to 113.484 um, merge_release
  129.660 to 114.780 um, merge_credit 131.148 to 116.124 um). At
  placement the tile's announce class has +103.1 ps and its release
  class +144.4 ps (section 5).
- Channels 10.78 to 10.82 um and the spine strip 23.78 um, by the
  floorplan check.

8 Checks on the trial
=====================

The floorplan check held the narrow placement to its own target and
passed (utilization 61.9%, target 60% within 4 points). Run with
``--outline standard`` on the same DEF it fails on that item alone
(61.9% against 53% within 4 points, exit 1), and with ``--outline
narrow`` on the standard placement it fails likewise (54.7% against
60%). Placed pictures: ``runs/narrow-slice-placed.png`` and
``runs/narrow-tile-placed.png``.
