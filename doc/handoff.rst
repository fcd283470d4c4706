..
   =====================================================================
   handoff.rst          Checks run and not run on release 1.0
   =====================================================================

########################################
Tupungato-WSI hand-off note, release 1.0
########################################

1 Release build
===============

Release 1.0 of ``wsi_slice`` and ``wsi_tile`` was built from a clean
checkout of commit 802c03d with an empty build folder, by ``make
signoff`` and then ``make handoff`` in the same tree. Both sign-off runs
applied the release bars, under which an open item fails. The run, its
stage times, verdicts and the SHA256SUMS of both hand-off folders are
recorded in Release 1.0 under ``runs/``. The hand-off items and what each
assumes are given in the Tupungato-WSI integration notes (Views).

2 Checks run
============

2.1 Sign-off command
--------------------

The sign-off command judged each level in one whole run. Its checks are
given in the following table, with the tool that ran each and its
result on the release build. Every check passed at both levels unless
the table says otherwise.

============  ==================  ===================  =================  ====================================
Check         Tool                Modes                Corners            Result, slice and tile
============  ==================  ===================  =================  ====================================
bench         Verilator           11 tile bench runs   None               14 items each, all passed
coverage      Verilator           All runs             None               100% lines, 100% branches
mutants       Verilator           All runs             None               Slice 30 of 30 and 19 of 20, tile
                                                                          29 of 30 and 20 of 20
gatesim       Verilator           All runs, no delays  None               Synthesized and final netlists,
                                                                          from three random starts and ones
equiv         Sign-off command    scan_enable at 0     None               Final netlist equal to synthesis
rtl           Sign-off command    scan_enable at 0     None               127 of 15,497 slice compare points
                                                                          rest on 20,000 random cycles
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
slack         OpenSTA             func, shift, mbist   SS, TT, FF         Slice setup +159.0 ps, hold
                                                                          +11.8 ps; tile setup +31.9 ps, hold +8.7 ps
clocks        OpenSTA             func, shift, mbist   SS, TT, FF         Built trees, port skew in bounds
electrical    OpenSTA             func, shift, mbist   SS, TT, FF         Slew and capacitance in limits
sdc,          OpenSTA             func, shift, mbist   SS, TT, FF         Limits as specified, every
constrained,                                                              exception with a reason
exceptions
levels        Sign-off command    None                 None               Tile only: the slice's run on the
                                                                          same GDS
goals         Sign-off command    None                 None               Outlines within the locked bounds
record        Sign-off command    None                 None               Figures within 2% of the record
============  ==================  ===================  =================  ====================================

2.2 Own checks
--------------

The project's own checks are given in the following table. ``make
signoff`` runs the first seven and CI the next two, on every landing.
The protocol models run outside both, with ``make model``, and were run
on the release commit.

====================  =================  ==================  ========  ====================================
Check                 Tool               Modes               Corners   Result
====================  =================  ==================  ========  ====================================
Flat timing           sta, one session   func, shift, mbist  SS, FF    Setup +44.9 ps (SS), hold +7.3 ps
                      a corner                                         (FF), arrival spread 8.4 ps (SS)
                                                                       and 10.5 ps (FF)
Scan shift            Verilator          Shift, no delays    None      113 chains shift through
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
Equivalence, slice    Equivalence tool   scan_enable at 0    None      Placed netlist equal to the RTL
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
                                    drc-draws``) on the release GDS raised this to 80 distinct
                                    windows of the slice in six draws and 329 of the tile in
                                    three, with no violation in the judged rules. ASAP7 has
                                    no sign-off deck, and markers in the rules that stock blocks
                                    break are not judged.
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
