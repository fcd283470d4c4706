..
   =====================================================================
   tile-signoff.rst     Tile flat hold, IR drop and sign-off
   =====================================================================

##########################
Tile sign-off
##########################

1 Runs
======

The tile of Tile first route was rebuilt from a clean build folder at
commit 6034f9b and judged again with flat timing (``make flat-timing``),
then with whole runs of ``signoff run signoff/slice.toml`` and
``signoff run signoff/tile.toml``. Two faults came out of these runs. Flat
timing missed hold at the scan inputs, and the tile's IR drop failed once
each slice was counted at its own run's power. Both were fixed in the
tile's flow, and the slice was not changed.

2 Flat hold at the scan inputs
==============================

2.1 Finding
-----------

Flat timing on the rebuilt layout missed hold in every mode. The worst
endpoints are given in the following table, in ps.

=====  ======  ==========  ==============================================
Mode   Corner  Hold WNS    Worst path
=====  ======  ==========  ==============================================
func   SS      -6.2        ``scan_in[53]`` to slice 3, ``credits.merge_credit`` SI
func   FF      -5.9        ``scan_in[53]`` to slice 3, ``credits.merge_credit`` SI
shift  FF      -20.1       ``bist_mode`` to ``u_spine.slice_bist_mode_q[6]``
mbist  FF      -7.8        ``scan_in[53]`` to slice 3, ``credits.merge_credit`` SI
=====  ======  ==========  ==============================================

The port budgets count from the register clock pin nearest the mean
arrival. Flat timing averages the slices' registers as well as the
spine's, and the tile's own timing averages the spine registers alone,
because the slices are timing views there. At FF the two references
differed by 87 ps, as these lines of one scan input show.

.. code-block:: text

   tile, slice view:  248.2  clock network delay (propagated)    reference u_spine...wdata_q[19]
                      +78.0  slack (MET)
   flat:              161.4  ... g_slice[0].u_slice/stamper.stream[14].count[0]/CLK   (reference)
                      201.3  ... g_slice[2].u_slice/credits.row_ready/CLK             (capture)
                       +0.3  slack (MET)

A scan input reaches a slice's first chain flop through the tile's port
buffer and the slice's input buffer alone, so it has the least delay to
absorb the difference. The flat script also read the tile's parasitics
after the first mode's constraints, so the mean of func was taken without
them. It now reads every parasitic before each mode's constraints and
again after them, lists every endpoint that misses, and fails on any
negative slack.

2.2 Fix
-------

The tile's repair sessions set each scan input's earliest arrival 80 ps
ahead of its budget, and sign-off reads the budgets as written. A first
trial at 50 ps left +0.3 ps at FF in flat timing, which was too little for
the 87 ps difference. After the grid change of section 3, flat timing
missed by 3.0 ps in shift at FF from ``bist_mode`` into three of the
spine's ``slice_bist_mode_q`` registers, for the same reason, and
``bist_mode`` now takes the same margin. The flat results of the final
layout (commit 1a0e403) are given in the following table, in ps. The
worst hold is at ``row_credit[2]`` into slice 2 in func and mbist.

=====  =========  =========  =========  =========
Mode   Setup SS   Hold SS    Setup FF   Hold FF
=====  =========  =========  =========  =========
func   +116.7     +12.0      +280.2     +1.1
shift  +760.5     +24.1      +887.5     +2.7
mbist  +116.7     +12.0      +280.2     +1.1
=====  =========  =========  =========  =========

The named paths of the same run are given in the following table, as
setup and hold slack in ps. They are the paths through the slices'
``merge_release`` and ``merge_announce`` pins and into the macros'
``ren_in`` pins.

=====  ======  =================  =================  =================
Mode   Corner  Release            Announce           Read enable
=====  ======  =================  =================  =================
func   SS      +306.8 / +162.6    +285.9 / +133.1    +306.8 / +70.4
func   FF      +618.9 / +56.4     +602.2 / +67.4     +618.9 / +6.0
shift  SS      +9306.8 / +162.6   +9285.9 / +133.1   +9306.8 / +101.9
shift  FF      +9618.9 / +56.4    +9602.2 / +67.4    +9618.9 / +21.2
mbist  SS      +306.8 / +162.6    +285.9 / +133.1    +306.8 / +70.4
mbist  FF      +618.9 / +56.4     +602.2 / +67.4     +618.9 / +6.0
=====  ======  =================  =================  =================

The check was seen to fail on a copy of the tile constraints with 40 ps
of hold uncertainty in place of 8 ps.

.. code-block:: text

   flat: FAIL, 6 mode and corner sides miss: func SS hold -20.0 ps; func FF hold -30.9 ps;
   shift SS hold -7.9 ps; shift FF hold -29.3 ps; mbist SS hold -20.0 ps; mbist FF hold -30.9 ps

It failed as well on the layout of commit 93f09a5, before ``bist_mode``
took the margin.

.. code-block:: text

   violators:       3  worst     -3.0 ps  bist_mode -> tile
   flat: FAIL, 1 mode and corner sides miss: shift FF hold -3.0 ps

2.3 Correction
--------------

The flat session of this record loaded both corners and read each
parasitics file with ``-corner``, which kept the wires of the last slice
copy alone. The 87 ps difference and the flat figures of this section
come from that session and are withdrawn. Tile clock arrival gives the
cause, the corrected script and its figures.

3 IR drop with the slices at their own power
============================================

3.1 Finding
-----------

Run 3 of the tile (commit 1ed824b) passed every check but ir. It was the
first run in which the slice's own run had judged the GDS that the tile
merged, so each slice counted at 26.2 mW in place of its Liberty view's
leakage.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 404 s
           fail drop/VDD: 6.9389 % (at most 2.5), 48.6 mV at g_slice[0].u_slice (81.438, 470.532)
           fail drop/VSS: 6.6417 % (at most 2.5), 46.5 mV at g_slice[0].u_slice (81.432, 470.148)
   SIGNOFF FAIL tile (not signed off): 28 passed; failed: ir

The tile draws 215 mW on 0.081 mm2, about 2.7 W/mm2. The M8 and M9
straps were 1.6 um wide on a 20 um pitch a net, which at 0.4 ohm a square
gives each layer about 5 ohm a square as a mesh, and the highest currents
of the solution (up to 12 mA) ran in M8 beside the pads. The analysis also
takes each slice's current as entering at the middle of each of its nine
M6 pins, where the nearest M7 straps stood 3 and 8 um away. That stretch
of M6 carried about 10 mV of the drop.

3.2 Fix
-------

M8 and M9 carry no signals, so each now holds straps of 1.8 um in VDD and
VSS pairs every 6 um, short of the 2 um widest that the rules allow. The
M7 straps were moved so that one pair crosses the middle of every slice.
The pad model is unchanged (10 um pads on a 40 um grid), and each pad now
feeds every strap of its net whose centre line runs under it. The steps,
judged with ``signoff run signoff/tile.toml --only levels,power,ir``, are
given in the following table.

================================  ===========  ===========
Grid                              VDD drop     VSS drop
================================  ===========  ===========
Run 3                             6.94%        6.64%
M8 and M9 every 6 um              3.60%        3.03%
And an M7 pair over the middle    2.13%        2.30%
================================  ===========  ===========

4 Sign-off
==========

The slice's run 5 (commit e50ed53) judged the slice GDS that the tile
merges, and the tile's run 4 (commit 1a0e403) judged the tile with each
slice counted at that run's power. Both ran from clean checkouts of their
commits, the tile's with ``--record``, which wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  slack        63 of 63 items passed, 153 s
           setup/func/SS  0.05282 ns, scan_in[62] to g_slice[4].u_slice/scan_in[6]
           hold/func/FF   0.007862 ns, reg_wdata[3] to u_spine.u_register_port.hold_wdata_q[3]$_DFFE_PP_/D
   PASS  ir           2 of 2 items passed, 345 s
           drop/VDD  2.1294 % (at most 2.5), 14.9 mV at g_slice[0].u_slice (81.438, 470.532)
           drop/VSS  2.2999 % (at most 2.5), 16.1 mV at g_slice[0].u_slice (81.432, 470.148)
   PASS  drc          3 of 3 items passed, 1032 s
           note: the deck ran on 170 of the die's 850 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 575 s
           note: survivor 26 (all): rtl/credit_return.sv:56: g_slice[5].u_slice.reset stuck at 0 ...
   SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, rebuilt, record

The scan input margin costs setup. The worst setup path of func and mbist
is now ``scan_in[62]`` into slice 4 at +52.8 ps, against +63.1 ps in run 3.
The main figures before and after are given in the following table.

============================  ==============  ==============
Figure                        Run 3           Run 4
============================  ==============  ==============
Setup WNS, SS (ps)            +63.1           +52.8
Hold WNS, FF (ps)             +8.7            +7.9
IR drop, VDD / VSS            6.94% / 6.64%   2.13% / 2.30%
Flat hold, FF (ps)            +1.1            +1.1
Power (mW)                    214.6           213.5
Cell area, tile level (um2)   1,433.5         1,018.4
============================  ==============  ==============

The deck ran on a sample of 170 windows of 850, as sign-off chooses, and
its markers in the 16 rules that stock blocks break were not judged.

5 Release run
=============

``make signoff`` was run in a clean clone of commit df5f6b3, which built
both levels from nothing to GDS. Both sign-off runs wrote their reports
into the default folders, and the tile's run then found no slice report
where its configuration reads it.

.. code-block:: text

   ERROR power        0 of 1 items passed, 202 s
           error run: macro.report: there is no file build/slice/signoff/report.json
   tile: SIGNOFF FAIL tile (not signed off): 27 passed; failed: power, ir, levels, record

The same run's tile scan shift bench stopped in the linker with a bus
error while both sign-off runs and a CI run shared the machine. The
slice's run now writes into ``build/slice/signoff``. ``make signoff`` was
run again in the same clone at commit 183d81e, and every stage of the
build was kept, because none of its inputs had changed.

.. code-block:: text

   slice: SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   tile: SIGNOFF PASS tile: 31 passed; not applicable: frozen, antenna, rebuilt
   SCAN SHIFT PASS tile: 113 chains, 762 cycles
   flat: PASS, setup and hold met in every mode at SS and FF
   signoff: 8 passed, 0 failed

The tile's figures equalled run 4's, and its record check passed against
``runs/signoff.csv``. The bench's mutants gave 30 of 30 and 19 of 20 at the
slice and 29 of 30 and 20 of 20 at the tile.

6 Open and unchecked
====================

- Flat hold at FF keeps 1.1 ps at ``row_credit[2]`` into slice 2. The
  same 87 ps difference applies at every input into a slice, and only the
  scan inputs carry the extra margin.
- The tile's IR drop counts each slice as nine point loads at the middle
  of its pins, and its M7 straps were placed for that. No flat analysis
  with the slices' own cells and grid was run.
- In one build of this session the repair also padded endpoints that met
  hold narrowly, with about 7,800 delay cells at the tile level, and setup
  fell to +21.6 ps at global route. The final build has 1,103 hold
  buffers and 11,618 cells at the tile level, against the 12,000
  estimated. The count swings with small changes ahead of the repair.
