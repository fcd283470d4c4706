..
   =====================================================================
   handoff.rst          Checks run and not run on release 1.2
   =====================================================================

########################################
Tupungato-WSI hand-off note, release 1.2
########################################

1 Release build
===============

Release 1.2 of ``wsi_slice`` and ``wsi_tile`` was built from a clean
checkout of commit f9ef822 with an empty build folder, by ``make
signoff`` and then ``make handoff`` in the same tree. ``make signoff``
built both levels from the RTL, with the overrun rule in it, to GDS and
judged each with the release bars, under which an open item fails, and
with its record check against ``runs/signoff.csv``. The run, its stage
times, verdicts and the SHA256SUMS of both hand-off folders are recorded
in Release 1.2 under ``runs/``, and the clock and hold changes in the
Power and area recovery record. The hand-off items and what each assumes
are given in the Tupungato-WSI integration notes (Views), and what
changed for the integrator in their section 9.

For the integrator, release 1.2 changes no pin, pin order, outline or
supply: both LEF files, both pin files and every SDC are release 1.1's
byte for byte. The GDS, netlist, SPEF and timing views of each level are
new. Both levels gave SIGNOFF
PASS, and flat timing and every own check passed.

2 Checks run
============

2.1 Sign-off command
--------------------

The sign-off command judged each level in one whole run. Its checks are
given in the following table, with the tool that ran each and its result
on the release build. Every check passed at both levels.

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
power, ir     OpenROAD            func, workload       TT                 Slice 25.5 mW, 0.43% VDD, 0.31%
                                                                          VSS; tile 208.1 mW, 2.07% VDD,
                                                                          2.24% VSS
drc           KLayout deck        None                 None               On a sample of windows (section 3)
lvs           Sign-off command    None                 None               Connectivity only (section 3)
parasitics    OpenROAD            None                 SS, TT, FF         Every loaded net annotated
slack         OpenSTA             func, shift, mbist   SS, TT, FF         Slice setup +170.8 ps, hold
                                                                          +3.8 ps; tile setup +87.4 ps, hold
                                                                          +2.2 ps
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
record        Sign-off command    None                 None               Figures within 2% of the record
============  ==================  ===================  =================  ====================================

2.2 Own checks
--------------

The project's own checks are given in the following table. ``make
signoff`` runs the first seven, and CI runs the two after them on every
landing. The last four ran outside both, in the working tree on the same
layouts: the recovery's measurements after the build of commit 61b617a,
and the protocol models.

====================  =================  ==================  ========  ====================================
Check                 Tool               Modes               Corners   Result
====================  =================  ==================  ========  ====================================
Flat timing           sta, one session   func, shift, mbist  SS, FF    Setup +90.9 ps (SS), hold +8.5 ps
                      a corner                                         (FF); arrival spread 6.5 ps (SS)
                                                                       and 12.8 ps (FF)
Scan shift            Verilator          Shift, no delays    None      113 chains shift through; the
                                                                       slice's 14 of 343 flops
Targets               Script             None                None      Utilization, SLVT, chains and
                                                                       channels, 7 passed
Four-state reset      Four-state         Reset, then idle    None      No control output unknown
                      simulator
Elastic buffer        Verilator          Workload            None      1,000 flits in 1,000 cycles at
depths                                                                 depths 2, 4 and 6
Floorplan             Script             None                None      Pins, macros, layers and chains,
                                                                       53 passed
Test map              Script             None                None      Collars within 5.4 um of their
                                                                       macros
Equivalence, slice    Equivalence tool   scan_enable at 0    None      Placed netlist equal to the RTL
Early sign-off        Sign-off command   func, shift, mbist  None      Taps, constraints and exceptions of
                                                                       the placed slice and tile, with
                                                                       ideal clocks
Hold gap              Script             shift, func         FF        Largest drop from estimate to
                                                                       extraction 8.8 ps but at chain
                                                                       heads (18.3 ps)
Macro clocks          Script             func, mbist         SS, FF    Macros 54 to 58 ps ahead at SS,
                                                                       ren_in setup +228.7 ps
View changes          Script             None                SS, TT,   Against release 1.1's slice views;
                                                             FF        core_clk minimum period -47.0 ps
                                                                       at SS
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
                                    96 and 170 of the tile's 850 in a run. ASAP7 has no sign-off
                                    deck, and markers in the rules that stock blocks break are
                                    not judged. Five further draws of the release 1.2 slice
                                    (``make drc-draws-slice``) each passed, but the project's
                                    count of distinct windows stopped: it placed two of the
                                    sign-off run's 36 windows on one place of its grid, so no
                                    count is given. The tile had no further draw.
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
