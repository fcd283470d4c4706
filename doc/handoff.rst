..
   =====================================================================
   handoff.rst          Checks run and not run on release 1.6
   =====================================================================

########################################
Tupungato-WSI hand-off note, release 1.6
########################################

1 Release build
===============

Release 1.6 of ``wsi_slice`` and ``wsi_tile`` comes in two outlines,
each with its own hand-off, both built from clean checkouts of commit
2f2b6e6 with empty build folders. The standard outline was built by
``make signoff`` and then ``make handoff`` in one tree: both levels from
the RTL to GDS with core_clk at 909 ps, the slice drill of the
metal-only stage on that slice, and the three sign-off runs with the
release bars, under which an open item fails, and with the record check
against ``runs/signoff.csv``. The narrow outline was built by ``make
narrow`` and then ``make narrow-handoff``: both levels to GDS in
``build/narrow``, the ``slice-narrow`` and ``tile-narrow`` sign-off
runs under the same bars, and the own checks. ``make timing-1ghz``
then timed each outline's layouts at 1,000 ps in its tree.

Release 1.6 changes the register bridge, which is spine logic placed at
the tile level, so both tiles were laid out again and the slices were
not. The slices' layouts and views equal release 1.5's byte for byte
(Release 1.6 record, section 5). The tile drill is not built on the new
tile (Tupungato-WSI design specification, section 16).

The runs, stage times, verdicts and the SHA256SUMS of all four hand-off
folders are recorded in Release 1.6 under ``runs/``. The hand-off items
and what each assumes are given in the Tupungato-WSI integration notes
(Views), and what release 1.6 changes for the integrator in their
section 9.1. Every level of both outlines and the slice drill gave
SIGNOFF PASS, and every own check passed in both builds.

2 Checks run
============

2.1 Sign-off command
--------------------

The sign-off command judged each level and the slice drill of the
standard outline, and each level of the narrow outline, in one whole
run. Its checks are given in the following table, with the tool that
ran each and its result on the release builds, standard first and
narrow after it where they differ. Every check passed in all five runs.

============  ==================  ===================  =================  ====================================
Check         Tool                Modes                Corners            Result, slice and tile
============  ==================  ===================  =================  ====================================
lock          Sign-off command    None                 None               Bench, model, cases and limits equal
                                                                          the locked copies
bench         Verilator           12 tile bench runs   None               15 and 16 items, all passed
coverage      Verilator           All runs             None               100% lines, 100% branches
mutants       Verilator           All runs             None               Slice 30 of 30 and 19 of 20, tile
                                                                          29 of 30 and 20 of 20
gatesim       Verilator           All runs, no delays  None               Synthesized and final netlists,
                                                                          from three random starts and ones
equiv         Sign-off command    scan_enable at 0     None               Final netlist equal to synthesis
rtl           Sign-off command    scan_enable at 0     None               Equal to the RTL; 127 of 15,500
                                                                          slice compare points rest on
                                                                          20,000 random cycles
structure     Sign-off command    None                 None               No unlisted latch, loop or
                                                                          floating net
crossings     Sign-off command    func, mbist          None               Every crossing has its scheme
placement,    OpenROAD            None                 None               Legal, taps, macros on the grid
macros, grid
routing       OpenROAD            None                 None               No open, short or rule fault
power, ir     OpenROAD            func, workload       TT                 At 909 ps: slice 26.64 mW, 0.36%
                                                                          VDD, 0.39% VSS; tile 217.5 mW,
                                                                          2.17% VDD, 2.34% VSS. Narrow:
                                                                          slice 26.64 mW, 0.28% and 0.32%;
                                                                          tile 217.5 mW, 1.72% and 2.43%
drc           KLayout deck        None                 None               On a sample of windows (section 3)
lvs           Sign-off command    None                 None               Connectivity only (section 3)
parasitics    OpenROAD            None                 SS, TT, FF         Every loaded net annotated
slack         OpenSTA             func, shift, mbist   SS, TT, FF         At 909 ps: slice setup +99.4 ps,
                                                                          hold +7.0 ps; tile setup +31.6 ps,
                                                                          hold +8.9 ps. Narrow: slice +85.7
                                                                          and +6.4 ps, tile +69.6 and
                                                                          +3.7 ps
clocks        OpenSTA             func, shift, mbist   SS, TT, FF         Built trees, port registers near
                                                                          the mean
electrical    OpenSTA             func, shift, mbist   SS, TT, FF         Slew and capacitance in limits
sdc,          OpenSTA             func, shift, mbist   SS, TT, FF         Limits as specified, every
constrained,                                                              exception with a reason
exceptions
levels        Sign-off command    None                 None               Tile only: the slice's run on the
                                                                          same GDS
goals         Sign-off command    None                 None               Outlines within the locked bounds,
                                                                          bench figures within the targets
faults        Sign-off command    None                 None               Tile only: the planted stuck bit
                                                                          fails the bench
frozen        Sign-off command    None                 None               Slice drill only: base layers, pins,
                                                                          pin order, outline and the held
                                                                          layers as in the released layout;
                                                                          not applicable to the other runs
record        Sign-off command    None                 None               Figures within 2% of the record
============  ==================  ===================  =================  ====================================

2.2 Own checks
--------------

The project's own checks are given in the following table, with the
standard outline's results first. ``make signoff`` runs the first ten
on the standard outline, and ``make narrow`` all of them but the depth
check, the drill cases and the metal-only check on the narrow outline.
CI runs the two after them on every landing, for both outlines. The
last three ran outside these, in working trees on the same layouts,
which the release runs rebuilt byte for byte; the DRC draws were not
run on release 1.6's layouts.

====================  =================  ==================  ========  ====================================
Check                 Tool               Modes               Corners   Result
====================  =================  ==================  ========  ====================================
Flat timing           sta, one session   func, shift, mbist  SS, FF    At 909 ps: setup +25.3 ps (SS), hold
                      a corner                                         +9.8 ps (FF); arrival spread 14.2 ps
                                                                       (SS) and 12.6 ps (FF). Narrow:
                                                                       setup +64.9 ps (SS), hold
                                                                       +6.6 ps (FF); arrival spread
                                                                       11.6 ps (SS) and 12.0 ps (FF)
Scan shift            Verilator          Shift, no delays    None      113 chains of 343 to 358 flops
                                                                       shift through; the slice's 14 of
                                                                       343 flops
Targets               Script             None                None      Utilization, SLVT, chains and
                                                                       channels, 7 passed
Four-state reset      Four-state         Reset, then idle    None      No control output unknown
                      simulator
Elastic buffer        Verilator          Workload            None      1,000 flits in 1,000 cycles and 9
depths                                                                 cycles of latency at each depth
                                                                       from 2 to 6
Floorplan             Script             None                None      Pins, macros, layers, chains and
                                                                       the spare plan on the placed and
                                                                       final layouts, 81 passed
Drill cases           Four-state         The slice drill's   None      Fails on the released sources and
                      simulator          test                          passes on the drilled ones
Metal-only check      Script             None                None      The slice drill's DEF equals its
                                                                       start but for its 24 changed nets
Spare report          Script             None                None      Spare lists of the hand-off, counts,
                                                                       clusters and distances
Test map              Script             None                None      Collars within 5.2 um of their
                                                                       macros (narrow 5.3 um)
Equivalence, slice    Equivalence tool   scan_enable at 0    None      Placed netlist equal to the RTL
Early sign-off        Sign-off command   func, shift, mbist  None      Taps, constraints and exceptions of
                                                                       the placed slice and tile, with
                                                                       ideal clocks
Hold buffers          Script             None                None      Slice 497, tile level 339, spares
                                                                       apart. Narrow: 391 and 54
Setup by class        Router's timer     func, mbist         SS        Not run on release 1.6's tiles
                                                                       (section 3)
====================  =================  ==================  ========  ====================================

3 Not run, or run in part
=========================

The checks that were not run, or ran on a part of the design, are given
in the following table with the reason.

==================================  ==============================================================
Item                                Extent and reason
==================================  ==============================================================
DRC                                 The deck runs on a sample of 10 um windows: 36 of the slice's
                                    96 and 170 of the tile's 850 in a run (narrow: 36 of 84 and
                                    150 of 750). ASAP7 has no sign-off deck, and markers in the
                                    rules that stock blocks break are not judged. The further
                                    draws (``make drc-draws``) were not run on the layouts of
                                    releases 1.4 to 1.6; on release 1.3's, all draws of a level
                                    together covered 85.8% of the slice's die and 43.6% of the
                                    tile's. The rest of each die was not checked.
Metal-only drills                   The slice drill was signed off as a change of the standard
                                    slice. The tile drill names cells of the tile of releases 1.3
                                    to 1.5 and was not built on release 1.6's tile. No timing or
                                    drop analysis was run on the whole tile with the drilled
                                    slice, since no drill is released. M1 is not held, because
                                    every pin that a change connects takes a new VIA12. No drill
                                    was built on the narrow outline and no metal-only change was
                                    run on it; it carries the same spares.
Setup by class                      ``make timing-classes`` was not run on release 1.6's tiles;
                                    sign-off timed every path. The elastic buffer depth check
                                    ran in the standard build alone, on the same RTL.
Register port stress                A directed and random simulation of the register crossing
                                    across core and cfg resets ran on the RTL alone and is not
                                    part of the project (Release 1.6 record, section 2). No
                                    netlist simulation of those cases was run.
LVS                                 The GDS's metal and vias are traced to the cells' pins. No
                                    device is extracted, since ASAP7 has no LVS deck, and the
                                    slices are traced to their pins at the tile.
Staging macros                      No layout in the kit. They stand in both GDS files as black
                                    boxes of their LEF, and their timing is a typical view with a
                                    10% derate, so every path through them is an estimate.
IR drop                             Static alone, with ideal supplies. At the tile each slice is a
                                    point load at its M6 pins, and the macros count at 3 mW.
Dynamic drop, electromigration,     Not run. No limit asks for them and the kit has no current
crosstalk                           rules.
Timing with back-annotated delays   No gate-level simulation with delays was run. The netlist
in simulation                       simulations run without cell delays.
Scan test patterns                  No ATPG or fault coverage. Scan is checked by shifting every
                                    chain.
Flat timing at TT                   Flat timing runs at SS and FF only. Each level alone is timed
                                    at TT as well.
Power                               Activity from a simulation without cell delays, so glitch
                                    power is left out.
==================================  ==============================================================
