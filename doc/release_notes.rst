..
   =====================================================================
   release_notes.rst    Contents and weak points of release 1.0
   =====================================================================

########################################
Tupungato-WSI release notes, release 1.0
########################################

1 Contents
==========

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

2 Changes since the first sign-off
==================================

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

3 Known weak points
===================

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
