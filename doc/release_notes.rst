..
   =====================================================================
   release_notes.rst    Contents and weak points of each release
   =====================================================================

#################################################
Tupungato-WSI release notes
#################################################

Release 1.6
###########

1 Contents
==========

Release 1.6 changes the register bridge, the core_clk side of the
register port, so that a request captured during a core reset is held
through it and performed once after it, also when a cfg reset cuts it
before the core reset ends (Tupungato-WSI interface specification,
section 6; design specification, section 5.2). The bridge is spine
logic, placed flat at the tile level, so both outlines' tiles were laid
out again and the slices are release 1.5's. Both outlines were built
from a clean checkout of commit 2f2b6e6, the standard outline by ``make
signoff`` and ``make handoff`` and the narrow outline by ``make
narrow`` and ``make narrow-handoff`` (runs/release-1.6.rst).
The standard build gave SIGNOFF PASS for the slice, the tile and the
slice drill under the release bars, and every own check passed. The
narrow build gave SIGNOFF PASS for both levels under the same bars, and
every own check passed.

The changes are given in the following list.

- RTL: the bridge's pending flag and held request have no reset, and it
  captures requests during a core reset; a core reset withdraws only an
  issued access. A request whose level falls before it completes, cut
  by a cfg reset, is performed without an acknowledge, and the bridge
  holds its acknowledge level high until then, so the port accepts no
  new request. The bridge takes ``cfg_rst_n`` through a synchronizer of
  its own and discards a held request that the core reset's end finds
  within 15 cycles of its release, which clears random state at
  power-up, and captures nothing after a discard until the discarded
  level falls.
- Interface: both resets are released together at power-up (core_rst_n
  less than 11 cycles after cfg_rst_n); ``cfg_rst_n`` stays low for at
  least 2 ``cfg_clk`` cycles; the discard bounds; and the port
  behaviour that the documents had left open: when the port first
  samples ``reg_req`` after a cfg reset, the fall of ``reg_ack``, the
  link credit latency, a register read meeting an update, ``csr_ready``
  timing, the ``bist_start`` limit after a core reset and the edge from
  which the memory test's bound counts.
- Tile flow: the ECO stage leaves an arrival spread within 13 ps as
  routed, since its balance on the first layouts of this release took
  spreads of 9.9 and 11.9 ps to over 15 ps in flat timing.
- Drills: the tile drill is out of the build and CI, since its change
  file names cells of the earlier tile; ``make signoff`` builds and
  signs off the slice drill.
- The elastic buffer depth check runs every depth from 2 to 6.

The main figures of release 1.6's tiles are given in the following
table; the slices' are release 1.5's.

============================  ==================  ==================
Figure                        Standard tile       Narrow tile
============================  ==================  ==================
Hold buffers                  339                 54
Setup WNS, SS                 +31.6 ps            +69.6 ps
Hold WNS, FF                  +8.9 ps             +3.7 ps
Mean clock arrival, SS        388.4 ps            403.8 ps
Arrival spread, SS / FF       14.2 / 12.6 ps      11.6 / 12.0 ps
Static IR drop, VDD / VSS     2.17% / 2.34%       1.72% / 2.43%
Power, workload at TT         217.5 mW            217.5 mW
Logic power, without macros   4.39 mW, 96.94 mW   4.39 mW, 96.93 mW
                              in all              in all
Flat setup / hold             +25.3 ps SS /       +64.9 ps SS /
                              +9.8 ps FF          +6.6 ps FF
============================  ==================  ==================

2 Known weak points
===================

- The narrow tile's mean register arrival at SS reads 403.8 ps, over
  the 400 ps bound of the 1.1 GHz grade. The ECO stage's balance raised
  every group by about 20 ps to bring the spread from 15.2 to 11.0 ps.
  No check judges this figure.
- The standard tile's arrival spread at SS reads 14.2 ps against 15 ps,
  after the ECO stage's balance; its worst setup path is the scan output
  class, slice 7's ``scan_out[9]`` to ``scan_out[107]`` at +31.6 ps,
  which the router's timer reads at -11.5 ps.
- The standard tile level takes 339 hold buffers against 400 (192 in
  release 1.5), 268 of them in front of slice pins.
- The narrow tile's hold reads +3.7 ps at FF and its VSS drop 2.43%
  against 2.5%.
- The acknowledge level that the bridge sends to the port is unknown in
  a four-state simulation until the core reset at power-up ends, since
  the pending flag has no reset. The port accepts nothing until the
  level is known, and the four-state check passes.
- A held request is discarded or performed by how far apart the two
  reset pins are released (Tupungato-WSI interface specification,
  section 6), so the integrator must release them together at power-up.
- The stress simulation of the register crossing that found two faults
  of the first mend is not part of the project.
- The tile drill is not built on the new tile; it runs at commit
  1c1f71a.
- The weak points of release 1.5 below stand, but its narrow spread
  miss, which the narrow tile of this release does not have.

Release 1.5
###########

3 Contents
==========

Release 1.5 adds the narrow outline beside the standard one: a
derivative at 60% slice utilization and the same height, from the same
RTL, synthesized netlists, constraints, 909 ps grade and flow scripts
(Tupungato-WSI design specification, Narrow outline). The standard
outline stays the product that the requirements specify, at 53%.
The standard outline was built from a clean checkout of commit 1c1f71a
by ``make signoff`` and ``make handoff``, and its hand-off equals
release 1.4's byte for byte. The narrow outline was built from a clean
checkout of commit d5f6509, which adds its sign-off record and
configuration, documents, and a fix by which ``make narrow`` passes the
narrow slice's views to the tile, by ``make narrow`` and ``make
narrow-handoff`` (runs/release-1.5.rst). The standard build
gave SIGNOFF PASS for both levels and both drills, with every own check
passing. The narrow build gave SIGNOFF PASS for both levels under the
release bars, and every own check passed but flat timing, whose arrival
spread at SS read 15.4 ps against 15 ps; the narrow outline is not
signed off in full.

The changes are given in the following list.

- Outline table: every value that differs between the outlines stands
  in ``flow/lib/outlines.tcl``, one row each; ``OUTLINE`` chooses the
  row and the build folder (``build/`` or ``build/narrow/``). The
  standard row keeps release 1.4's values.
- Narrow slice: die 133.488 x 50.760 um, macro row 22.4 um from the
  core's west edge with the standard's 6.0 um channels, spare clusters
  placed again by the plan's rule, south-edge pins along the shorter
  edge and east-edge pins at the same y on the new edge.
- Narrow tile: die 145.584 x 496.8 um, the spine's fence, spare groups
  and pin columns on the narrower core, and M8 and M9 straps of 2.0 um
  at the same 6 um pitch, since its VSS drop read 2.52% with the
  standard's 1.8 um straps (Release 1.5 record).
- ``make narrow`` and ``make narrow-handoff`` build, sign off and hand
  off the narrow outline; ``signoff/slice-narrow.toml`` and
  ``signoff/tile-narrow.toml`` include its locked limits.
- The floorplan and target checks hold each outline to its own
  utilization (53% standard, 60% narrow).
- CI no longer runs the elastic buffer depth check, which ``make
  signoff`` keeps; it runs the narrow slice's placement, its early and
  floorplan checks, and the narrow tile's early check on its
  synthesized netlist.

The main figures of release 1.5 are given in the following table.

============================  ==================  ==================
Figure                        Narrow slice        Narrow tile
============================  ==================  ==================
Outline (um)                  133.488 x 50.760    145.584 x 496.800
Die area                      6,775.9 um2         72,326 um2
core_clk                      909 ps              909 ps
Utilization as placed         61.9% (target 60%)
Hold buffers                  391                 136 at the tile level
Setup WNS, SS                 +85.7 ps            +69.3 ps
Hold WNS, FF                  +6.4 ps             +7.3 ps
Mean clock arrival, SS        196.3 ps            381.1 ps
Arrival spread, SS / FF                           15.4 ps (missed) / 11.0 ps
Static IR drop, VDD / VSS     0.28% / 0.32%       1.72% / 2.43%
Power, workload at TT         26.64 mW            217.5 mW
Logic power, without macros   11.57 mW            4.34 mW, 96.88 mW in all
Flat setup / hold                                 +65.6 ps SS / +7.8 ps FF
============================  ==================  ==================

The standard outline's figures are release 1.4's (section 5 below).

4 Known weak points
===================

- The narrow outline is not signed off in full: flat timing reads the
  clock arrival spread at SS as 15.4 ps against 15 ps (11.0 ps at FF),
  and ``make narrow`` ends with one miss, ``flat-timing``. Both sign-off
  runs passed under the release bars, and setup and hold are met flat.
- The narrow tile's VSS drop reads 2.43% against 2.5%, reached with M8
  and M9 straps of 2.0 um, the widest that the rules allow; with the
  standard's 1.8 um straps it read 2.52%.
- The narrow slice's logic power reads 11.57 mW against 11.66 mW, as
  the standard's does.
- The narrow slice's east band is 36.76 um, 0.14 um under the width that
  its logic needs at the placer's density of 0.65; it places at 60.8%.
- No drill is built on the narrow outline, and no metal-only change was
  run on it.
- ``make OUTLINE=narrow early-tile`` on the synthesized netlist fails in
  a tree that holds the narrow slice's final views: with the slices'
  timing views read, the two chain-entry exceptions match no path before
  the chains are stitched. CI, which builds no slice views, passes it.
- The standard and the narrow outline were built from two commits. The
  later one's makefile change gives the standard build the same slice
  views as before; the standard build was not run from it.
- The weak points of release 1.4 below stand for both outlines.

Release 1.4
###########

5 Contents
==========

Release 1.4 is the 1.1 GHz grade: both levels are closed with core_clk
at 909 ps in func and mbist, on release 1.3's RTL, netlists, outlines,
pins, pin order, macro places and spare plan. The uncertainty, the
derates, the corners and the tile's port budgets in ns are unchanged,
and the same layouts serve 1.0 GHz parts at 1,000 ps. It was built from
a clean checkout of commit 1eab609 by ``make signoff`` and ``make
handoff`` (runs/release-1.4.rst). Both levels and both drills gave
SIGNOFF PASS under the release bars at 909 ps, and flat timing and every
own check passed.

The changes are given in the following list.

- Constraints: the period comes from ``CORE_PERIOD_PS`` (909 where not
  given); test ports get 40% of it; the slice's spine-facing budgets
  were derived again for 909 ps (specification, section 11.1); every
  path between core_clk and cfg_clk has a bound of one core_clk period
  with its reason, the spine chain's two links in func and mbist
  included (section 11.3).
- Synthesis runs with the 1.0 GHz set and gives release 1.3's netlists.
- Slice: the ``merge_announce`` and ``merge_credit`` registers stand
  beside their pins, and the channel rows that the grid feeds along the
  rails alone are kept free of cells north of the last M6 VDD strap.
- Tile: the ``xp`` cells are barred from setup and slew repair at every
  stage, and the clock balance counts a leg without pads as taking no
  delay or a whole pad.
- Drills: both built again on the new layouts; the slice's metal-only
  stage routes on M2 to M6.
- ``make timing-classes`` sorts each level's setup paths by class, and
  ``make timing-1ghz`` times the layouts at 1,000 ps.

The main figures of release 1.4 are given in the following table.

============================  ==================  ==================
Figure                        Slice               Tile
============================  ==================  ==================
Outline (um)                  150.768 x 50.760    162.864 x 496.800
core_clk                      909 ps              909 ps
Cells, spares apart           13,938              10,719 at the tile
                                                  level, 122,223 in all
Spares and ties               270 and 30          216 and 63, 2,376 and
                                                  303 in all
Hold buffers                  497                 192 at the tile level
Setup WNS, SS                 +99.4 ps            +67.3 ps
Hold WNS, FF                  +7.0 ps             +8.0 ps
Mean clock arrival, SS        196.1 ps            370.5 ps
Static IR drop                0.39%               2.34%
Power, workload at TT         26.64 mW            217.5 mW
Logic power, without macros   11.57 mW            4.36 mW, 96.90 mW in all
Flat setup / hold                                 +64.2 ps SS / +8.6 ps FF
============================  ==================  ==================

6 Known weak points
===================

- Synthesis runs at the 1.0 GHz set to keep release 1.3's netlists; the
  layout alone closes 909 ps.
- The drills name two cells that the 909 ps repair made (``remap2466``
  and ``remap8438``); a later layout change can rename them.
- The slice drill holds V6 to M9 only.
- The logic power bounds are met with 0.09 mW a slice and 0.45 mW for
  the whole tile to spare.
- The router's timer reads the tile's output ports about 37 ps harsher
  than sign-off.
- The further DRC draws were not run on release 1.4's layouts.
- The weak points of release 1.3 below stand but for the tile's hold
  buffers, now 192, and its spare reach and arrival spread, whose figures
  are in the Release 1.4 record.

Release 1.3
###########

7 Contents
==========

Release 1.3 holds the function of release 1.2 and lays out both levels
again with spare cells, on the same RTL, outlines, pins, pin order,
macro places, grid and clock plan. It adds a metal-only ECO stage, which
two drills prove and which are not released. It was built from a clean
checkout of commit 4cff6c3 by ``make signoff`` and ``make handoff``
(runs/release-1.3.rst). Both levels and both drills gave SIGNOFF PASS
under the release bars, and flat timing and every own check passed.

The changes are given in the following list.

- Spares: 270 in each slice in 15 clusters, and 216 at the tile level in
  six clusters among the spine's registers and 51 groups of an inverter
  and a buffer along the channels, the spine and the pin columns. Each
  cluster holds a flop, inverters, buffers, NAND2, NOR2, AOI21, OAI21,
  XOR2, XNOR2 and AO221 selects, and each spine cluster a cfg_clk flop
  too. The specification's section 15 gives the plan, and the floorplan
  check holds both final layouts to it.
- Metal-only ECO stage: ``make metal-eco-slice`` and ``metal-eco-tile``
  wire named spares on the final database, route the changed nets alone
  with every other wire held, and write the DEF, GDS, netlist and views.
- Drills: ``STATUS`` bit 18 ``CRC_SEEN`` on the slice and ``GROUP_MAP``
  bit 31 ``MAP_LOCK`` on the tile, each with its test and its sign-off
  configuration, whose frozen check holds the released layout's base
  layers, pins, pin order and outline.
- Tile clock: each leg may come earlier in the balance by no more than
  its own pads give back.
- The DRC window count reports the area that the draws cover.

The main figures of release 1.3 are given in the following table.

============================  ==================  ==================
Figure                        Slice               Tile
============================  ==================  ==================
Outline (um)                  150.768 x 50.760    162.864 x 496.800
Cells, spares apart           13,881              10,325 at the tile
                                                  level, 121,373 in all
Spares and ties               270 and 30          216 and 63, 2,376 and
                                                  303 in all
Hold buffers                  472                 235 at the tile level
Setup WNS, SS                 +179.8 ps           +84.5 ps
Hold WNS, FF                  +7.5 ps             +6.2 ps
Mean clock arrival, SS        193.8 ps            367.1 ps
Static IR drop                0.43%               2.24%
Power, workload at TT         25.5 mW             208.0 mW
Logic power, without macros   10.45 mW            3.90 mW, 87.5 mW in all
Flat setup / hold                                 +85.3 ps SS / +10.1 ps FF
============================  ==================  ==================

8 Known weak points
===================

- The tile level's hold buffers rose from 54 to 235, 185 of them at the
  slices' pins, because the earlier clock target leaves less hold at the
  ``link_flit`` inputs. The bound is 400.
- The spread of the mean clock arrivals is 10.3 ps at SS, against
  6.5 ps in release 1.2 and the 15 ps bound.
- M1 cannot be held by a metal-only change, because every pin that it
  connects takes a new VIA12, and a released net that gains a pin is
  routed again in full.
- The tile's largest distance from a cell to a spare inverter is
  38.0 um against the 40 um bound.
- The weak points of release 1.2 below stand but for hold, which is now
  +7.5 ps at the slice and +6.2 ps at the tile.

Release 1.2
###########

9 Contents
==========

Release 1.2 holds the same function as release 1.1, with the overrun
rule now in the RTL, the reference model and the bench, and both levels
laid out again from synthesis on the same outlines, pins, pin order,
macro places and grid. It was built from a clean checkout of commit
f9ef822 by ``make signoff`` and ``make handoff``
(runs/release-1.2.rst). Both levels gave SIGNOFF PASS under the release
bars, and flat timing and every own check passed.

The layouts were recovered for area, power and margin, as the Power and
area recovery record gives in full. The changes are given in the
following list.

- Slice clock: a tree of BUFx8 to BUFx24 cells in clusters of 30 sinks,
  and the macros clocked about 30 ps ahead of the mean arrival at FF.
- Slice hold repair: only endpoints that miss are padded, delay cells
  may be used, and the margin is 10 ps, which covers the largest drop
  from estimate to extraction measured on the layout but at the first
  flop of each chain.
- Tile clock: the root, legs and pads stay inside the spine's fence, a
  leg that crosses two or three slices has one repeater, and the balance
  takes the earliest target within 4 ps.
- Both levels use delay cells for hold repair alone, not as repeaters.
- RTL: the overrun rule of release 1.1 is folded in. No port changed.

The main figures of release 1.2 are given in the following table.

============================  ==================  ==================
Figure                        Slice               Tile
============================  ==================  ==================
Outline (um)                  150.768 x 50.760    162.864 x 496.800
Cells as placed               13,789              10,497 at the tile
                                                  level, 120,809 in all
Hold buffers                  391                 54 at the tile level
Setup WNS, SS                 +170.8 ps           +87.4 ps
Hold WNS, FF                  +3.8 ps             +2.2 ps
Mean clock arrival, SS        193.8 ps            392.4 ps
Static IR drop                0.43%               2.24%
Power, workload at TT         25.5 mW             208.1 mW
Logic power, without macros   10.46 mW            3.90 mW, 87.5 mW in all
Flat setup / hold                                 +90.9 ps SS / +8.5 ps FF
============================  ==================  ==================

10 Known weak points
====================

- Hold is tight at FF: +3.8 ps at the slice's first flop of a chain and
  +2.2 ps at the tile's ``link_flit`` inputs.
- The FF spread of the mean clock arrivals is 12.8 ps, against 10.5 ps
  in release 1.1 and the 15 ps bound.
- The macros are clocked 54 to 58 ps ahead of the mean at SS, with
  +228.7 ps of setup left on ``ren_in``.
- The weak points of release 1.0 below stand but for the tile's setup
  margin and the slice's drop, which improved to +87.4 ps and 0.43%.

Release 1.1
###########

11 Contents
===========

Release 1.1 is release 1.0 with one functional change, made as an ECO on
the released layouts. A flit that a link partner sends without credit,
when the staging buffer has no entry for it, is discarded and flagged in
``OVERRUN``, bit 17 of the slice's ``STATUS`` register, which is written
one to clear (Tupungato-WSI interface specification, section 2.4). In
release 1.0 such a flit was written over the oldest staged flit and left
no trace. A sender that keeps to its credits sees no difference.

Release 1.1 was built from a clean checkout of commit 0bc4c2b by ``make
signoff`` and ``make handoff`` (runs/release-1.1.rst). The
slice, release 1.0's tile and the changed slice (``slice-overrun``) gave
SIGNOFF PASS under the release bars. The tile with the changed slice
(``tile-overrun``) passed every check but one: the frozen check, which
the sign-off command refuses to run on a start equal to the final
layout, as the tile's is here. That item stayed open on
``signoff/pending``, so release 1.1 is not signed off in full. Release
1.2 retired that configuration with the ECO. ``make tile-unchanged``
compared the tile's DEF and netlist with release 1.0's in its place, and
passed.

The change is given in the following list. Its patches, change file
and sign-off configurations were retired in release 1.2, when the rule
entered the RTL, and remain at commit 0bc4c2b.

- RTL: ``eco/overrun/rtl.patch`` on a copy of the frozen sources. The
  staging buffer gains a ``full`` output, the sequence stamper masks its
  valid bit with it and raises ``overrun``, and the register block holds
  the flag with its clear and read.
- Reference model and bench: ``eco/overrun/bench.patch``, with eleven
  cases in ``tests/cases/overrun`` that the bench's twelfth run reads.
  Every case that shows the finding fails on the 1.0 sources and passes
  on the patched copy.
- Slice layout: ``eco/overrun/slice.tcl`` adds 15 gates and one scan
  flop to the released slice. No start cell moved, and 46 nets were
  routed again. The flag register joins scan chain 3, now 344 flops.
- Tile layout: unchanged. The released tile was judged with the changed
  slice's views and needed no repair; its DEF, netlist and LEF are
  release 1.0's byte for byte.
- Ports: none changed at either level.

The main figures of release 1.1 are given in the following table.

============================  ==================  ==================
Figure                        Slice               Tile
============================  ==================  ==================
Outline (um)                  150.768 x 50.760    162.864 x 496.800
Cells as placed               15,467              11,587 at the tile
                                                  level, 135,323 in all
Setup WNS, SS                 +120.1 ps           +31.9 ps
Hold WNS, FF                  +11.6 ps            +8.7 ps
Static IR drop, VDD / VSS     0.49% / 0.33%       2.11% / 2.28%
Power, workload at TT         26.0 mW             211.9 mW
Flat setup / hold                                 +44.1 ps SS / +7.0 ps FF
============================  ==================  ==================

12 Known weak points
====================

- The tile's sign-off is open on its frozen check alone, a fault of the
  sign-off command (section 11).
- The slice's worst setup path is now the overrun decision into the drop
  counter, at +120.1 ps, 38.9 ps less than release 1.0's.
- A partner that overruns stays one credit short until a core reset,
  since the discarded flit returns no credit, and the lost flit's
  stream is not known. The interface specification (section 2.4) asks
  the sender to recover as after a core reset.
- The router moved the wires of two nets whose pins did not change, so
  46 nets were rerouted for 44 changed ones.
- DRC ran on samples of windows: 80 of the changed slice's 96 in six
  draws, every window with a new cell among them. The weak points of
  release 1.0 below stand.

Release 1.0
###########

13 Contents
===========

Release 1.0 holds the hardened slice ``wsi_slice`` and the tile
``wsi_tile`` with its eight slices, the spine and 40 staging macros, in
ASAP7 for 1.0 GHz at SS. It was built from commit 802c03d by ``make
signoff`` and ``make handoff`` on a clean checkout, and both levels gave
SIGNOFF PASS under the release bars. The hand-off of each level is given
in the Tupungato-WSI integration notes (Views), and the checks run on it
in the Tupungato-WSI hand-off note.

The main figures of the release are given in the following table.

============================  ==================  ==================
Figure                        Slice               Tile
============================  ==================  ==================
Outline (um)                  150.768 x 50.760    162.864 x 496.800
Cells as placed               15,451              11,587 at the tile
                                                  level, 135,195 in all
Setup WNS, SS                 +159.0 ps           +31.9 ps
Hold WNS, FF                  +11.8 ps            +8.7 ps
Static IR drop, VDD / VSS     0.49% / 0.33%       2.11% / 2.28%
Power, workload at TT         26.0 mW             211.9 mW
============================  ==================  ==================

14 Changes since the first sign-off
===================================

The first sign-off of both levels (slice run 5, tile run 4) was followed
by these changes, each recorded under ``runs/``:

- Flat timing runs one corner a session. The earlier session kept the
  wires of one slice copy alone, and its figures were withdrawn.
- The tile's clock brings the spine and every slice to one mean arrival
  at SS and at FF, within 8.4 and 10.5 ps, and the 80 ps of extra hold
  on the test inputs was taken back.
- Each memory collar is placed beside its macro, within 5.5 um, and the
  slice's global route ends with no edge over capacity. Both levels stop
  before detailed routing when an edge is over.
- Scan chains are ordered by leaf buffer after the clock tree. The
  slice's hold buffers fell from 3,873 to 2,098, and the tile level's
  hold repair pads only endpoints that miss.
- Each level has an ECO stage after routing, which also sets the tile's
  clock pads on the extracted layout.
- The design specification gives the corrected planned size with its
  counts by unit.

15 Known weak points
====================

- The slice's static drop on VDD, 0.49%, is within 0.01% of its share.
- The tile's setup margin is +31.9 ps, on a scan input into the spine's
  register port.
- The FF spread of the clock arrivals, 10.5 ps, is set by the legs'
  structure and cannot be narrowed by pads alone.
- Two mutants survive, each differing only at the first edge of a reset.
- DRC ran on samples of windows, LVS by connectivity alone, and IR drop
  as a static analysis with each slice as point loads at the tile.
- The staging macros have no layout and only a typical timing view, so
  paths through them and their power are estimates.
