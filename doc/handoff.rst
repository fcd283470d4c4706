..
   =====================================================================
   handoff.rst          Checks run and not run on release 1.1
   =====================================================================

########################################
Tupungato-WSI hand-off note, release 1.1
########################################

1 Release build
===============

Release 1.1 of ``wsi_slice`` and ``wsi_tile`` was built from a clean
checkout of commit 0bc4c2b with an empty build folder, by ``make
signoff`` and then ``make handoff`` in the same tree. ``make signoff``
rebuilt release 1.0 and judged it again, then made the credit overrun
change on the released layouts and judged the changed slice
(``slice-overrun``) and the released tile with it (``tile-overrun``).
Every sign-off run applied the release bars, under which an open item
fails. The run, its stage times, verdicts and the SHA256SUMS of both
hand-off folders are recorded in Release 1.1 under ``runs/``, and the
change in the Credit overrun ECO record. The hand-off items and what
each assumes are given in the Tupungato-WSI integration notes (Views),
and what changed for the integrator in their section 9.

For the integrator, release 1.1 changes no pin, outline or supply. The
slice gains ``OVERRUN``, bit 17 of ``STATUS``, written one to clear, and
its GDS, netlist, SPEF and timing views are new. The tile's own layout,
netlist and SPEF are release 1.0's; its GDS merges the new slice and its
timing views are written with the new slice's.

Release 1.1 is not signed off in full. ``slice``, ``tile`` and
``slice-overrun`` gave SIGNOFF PASS. ``tile-overrun`` passed 31 checks
and failed its frozen check alone, which is on ``signoff/pending`` as a
fault of the command: it refuses a start that equals the final layout,
and the tile needed no repair. ``make tile-unchanged`` compares the
tile's DEF and netlist with release 1.0's in its place, and passed.

2 Checks run
============

2.1 Sign-off command
--------------------

The sign-off command judged each configuration in one whole run. The
checks of ``slice-overrun`` and ``tile-overrun`` are given in the
following table, with the tool that ran each and its result on the
release build. Every check passed at both levels unless the table says
otherwise. The release 1.0 configurations, ``slice`` and ``tile``, gave
the results of the Release 1.0 record again.

============  ==================  ===================  =================  ====================================
Check         Tool                Modes                Corners            Result, slice and tile
============  ==================  ===================  =================  ====================================
bench         Verilator           12 tile bench runs   None               15 and 16 items, all passed
coverage      Verilator           All runs             None               100% lines, 100% branches
mutants       Verilator           All runs             None               Slice 30 of 30 and 19 of 20, tile
                                                                          29 of 30 and 20 of 20; no survivor
                                                                          in the new logic
gatesim       Verilator           All runs, no delays  None               Synthesized and final netlists,
                                                                          from three random starts and ones
equiv         Sign-off command    scan_enable at 0     None               Final netlist equal to synthesis
                                                                          of the patched RTL
rtl           Sign-off command    scan_enable at 0     None               Equal to the patched RTL; 127 of
                                                                          15,500 slice compare points rest
                                                                          on 20,000 random cycles
frozen        Sign-off command    None                 None               Slice: placement, pins, pin order
                                                                          and outline unchanged, 16 cells
                                                                          added, 0 moved, 46 nets rerouted.
                                                                          Tile: refused, a fault of the
                                                                          command (section 1)
structure     Sign-off command    None                 None               No unlisted latch, loop or
                                                                          floating net
crossings     Sign-off command    func, mbist          None               Every crossing has its scheme
placement,    OpenROAD            None                 None               Legal, taps, macros on the grid
macros, grid
routing       OpenROAD            None                 None               No open, short or rule fault
power, ir     OpenROAD            func, workload       TT                 Slice 26.0 mW, 0.49% VDD, 0.33%
                                                                          VSS; tile 211.9 mW, 2.11% VDD, 2.28% VSS
drc           KLayout deck        None                 None               On a sample of windows (section 3)
lvs           Sign-off command    None                 None               Connectivity only (section 3)
parasitics    OpenROAD            None                 SS, TT, FF         Every loaded net annotated
slack         OpenSTA             func, shift, mbist   SS, TT, FF         Slice setup +120.1 ps, hold
                                                                          +11.6 ps; tile setup +31.9 ps, hold +8.7 ps
clocks        OpenSTA             func, shift, mbist   SS, TT, FF         Built trees, port skew in bounds
electrical    OpenSTA             func, shift, mbist   SS, TT, FF         Slew and capacitance in limits
sdc,          OpenSTA             func, shift, mbist   SS, TT, FF         Limits as specified, every
constrained,                                                              exception with a reason
exceptions
levels        Sign-off command    None                 None               Tile only: the slice's run on the
                                                                          same GDS
goals         Sign-off command    None                 None               Outlines within the locked bounds;
                                                                          slice 0 cells moved and at most 16
                                                                          added, tile cell area of 1.0
record        Sign-off command    None                 None               Figures within 2% of the record
============  ==================  ===================  =================  ====================================

2.2 Own checks
--------------

The project's own checks are given in the following table. ``make
signoff`` runs the first seven on release 1.0 and again on release 1.1
(the floorplan check on release 1.0 alone, since the change keeps the
floorplan) and the next two once, and CI runs the two after them on
every landing. The last three run outside both: the view comparison
and the protocol models ran in the release tree after ``make handoff``,
and the overrun cases on both sources as the Credit overrun cases
(``tests/cases/overrun``) give.

====================  =================  ==================  ========  ====================================
Check                 Tool               Modes               Corners   Result
====================  =================  ==================  ========  ====================================
Flat timing           sta, one session   func, shift, mbist  SS, FF    1.1: setup +44.1 ps (SS), hold
                      a corner                                         +7.0 ps (FF); 1.0: +44.9 and +7.3 ps;
                                                                       arrival spread 8.4 ps (SS) and
                                                                       10.5 ps (FF) in both
Scan shift            Verilator          Shift, no delays    None      113 chains shift through; the
                                                                       slice's 14 of 342 to 344 flops
Targets               Script             None                None      Utilization, SLVT, chains and
                                                                       channels, 7 passed
Four-state reset      Four-state         Reset, then idle    None      No control output unknown
                      simulator
Elastic buffer        Verilator          Workload            None      1,000 flits in 1,000 cycles at
depths                                                                 depths 2, 4 and 6
Floorplan             Script             None                None      Pins, macros, layers and chains,
                                                                       53 passed
Test map              Script             None                None      Collars within 5.5 um of their
                                                                       macros
Tile unchanged        cmp                None                None      The tile's DEF and netlist equal
                                                                       release 1.0's
Release 1.0 match     sha256sum          None                None      Rebuilt 1.0 GDS and netlists of
                                                                       both levels equal the recorded sums
Equivalence, slice    Equivalence tool   scan_enable at 0    None      Placed 1.0 netlist equal to the
                                                                       frozen RTL
View changes          Script             None                SS, TT,   Port tables within 3.2 ps of 1.0's;
                                                             FF        core_clk minimum period +54.6 ps
Overrun cases         Two-state and      Overrun test        None      9 of 11 fail on the 1.0 sources,
                      four-state                                       all 11 pass on the patched copy
                      simulators
Early sign-off        Sign-off command   func, shift, mbist  None      Taps, constraints and exceptions of
                                                                       the placed slice and tile, with
                                                                       ideal clocks
Protocol models       rumur              None                None      3 models passed, 7 seeded faults
                                                                       caught
====================  =================  ==================  ========  ====================================

3 Not run, or run in part
=========================

The checks that were not run, or ran on a part of the design, are given
in the following table with the reason.

==================================  ==============================================================
Item                                Extent and reason
==================================  ==============================================================
DRC                                 The deck runs on a sample of 10 um windows: 36 of the slice's
                                    96 and 170 of the tile's 850 in a run. Further draws (``make
                                    drc-draws``) on the release 1.0 GDS raised this to 80
                                    distinct windows of the slice in six draws and 329 of the
                                    tile in three, and on the release 1.1 slice to 80 windows
                                    in six draws, covering every window that holds a new cell,
                                    with no violation in the judged rules. ASAP7 has
                                    no sign-off deck, and markers in the rules that stock blocks
                                    break are not judged.
Frozen check of the tile            Refused by the sign-off command, which takes a start equal to
                                    the final layout for an error; the tile needed no repair, so
                                    its DEF is release 1.0's. ``make tile-unchanged`` compares
                                    the DEF and netlist byte for byte in its place. The item is
                                    on ``signoff/pending``.
Overflow of the ECO's route         The slice's functional ECO routes the 44 changed nets by an
                                    incremental global route and keeps no count of overflowed
                                    gcell edges; the detailed router left no marker.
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
