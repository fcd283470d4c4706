..
   =====================================================================
   integration.rst      Tupungato-WSI notes for chip integration
   =====================================================================

########################################
Tupungato-WSI integration notes
########################################

1 Block
=======

Tupungato-WSI is the weight-streaming ingress tile of the wafer-scale
training engine. It takes eight edge links on its west edge and drives
eight fabric rows on its east edge, at one 320-bit flit a cycle on each
link. The wafer holds 12 tiles, one for each reticle row along its west
edge. The block is built in ASAP7 for 1.0 GHz at the slow corner and
contains eight copies of a hardened slice, the spine logic and 40 staging
macros. Its main figures are given in the following table.

=======================  ====================================================
Item                     Value
=======================  ====================================================
Top module               wsi_tile
Hardened partition       wsi_slice, placed eight times (four mirrored)
Macros                   40 x fakeregfile_128x64
Outline                  162.864 x 496.8 um, fixed at RTL freeze (standard);
                         145.584 x 496.8 um (narrow outline, from release
                         1.5, section 9.2)
Routing layers           M1 to M7, with M8 and M9 for power
Supplies                 VDD and VSS
Cells                    135,323 over both levels (release 1.1)
=======================  ====================================================

Ports, registers and the outcome of requests that meet are given in the
Tupungato-WSI interface specification. The design, floorplan and clocking
are given in the Tupungato-WSI design specification.

2 Views
=======

The hand-off of each level is built by ``make handoff`` after ``make
signoff``, into ``build/handoff/slice`` and ``build/handoff/tile``, with a
``SHA256SUMS`` file in each folder; ``make narrow-handoff`` after ``make
narrow`` writes the narrow outline's into ``build/narrow/handoff``. Both
hold the same items, given in the following table. TOP is ``wsi_slice``
or ``wsi_tile``; the two outlines share these cell names, so one library
holds only one of them.

==============  =========================  ====================================  ================================
Item            File                       Made by                               Assumes
==============  =========================  ====================================  ================================
Layout          TOP.gds                    GDS merge of the ECO stage's DEF      Staging macros as black boxes
Abstract        TOP.lef                    Abstract of the final database        Obstruction over M1 to M6
                                                                                 (slice) or the whole core (tile)
Timing          TOP_SS.lib, TOP_TT.lib,    One session a corner on the final     No driving cell on the inputs,
                TOP_FF.lib                 database and its extraction           macros typical with 10% derate
Netlist         TOP.v                      The ECO stage, without taps and       Slices as instances (tile)
                                           fillers
Parasitics      TOP.spef                   Extraction of the ECO stage           One set of rules for SS and FF
Constraints     TOP_func.sdc,              The level's constraints with the      Port budgets from the mean
                TOP_shift.sdc,             mode fixed                            register arrival
                TOP_mbist.sdc
Pin order       TOP_pins.csv               Pins of the final DEF by side and     Upright placement
                                           position
Test map        test_map.csv,              Final netlists and DEFs of both       Tile coordinates, slices as
                scan_map.csv,              levels                                placed
                test_map.rst,
                scan_chains.csv
Spares          TOP_spares.csv             Spare cells and their ties in the     Level's own coordinates
                                           final DEF, with kind and cluster
==============  =========================  ====================================  ================================

Each timing view is written in a session with one corner alone, because
a view written with several corners loaded takes the slow clock-to-output
at the fast corner and hides hold misses. The views are written from the
constraints without their ``set_driving_cell`` lines, because the view
would count the clock port's driver into every arc. The staging macro has
only a typical view, so paths through it carry a 10% derate at each
corner, and figures resting on it are estimates. The staging macros have
no layout in the kit, and both GDS files hold them as black boxes of
their LEF outline and pins.

The port budgets are part of the constraints. Each input and output
delay counts from the mean clock arrival at the level's registers. The
tile's budgets are given in section 5.2, and the slice's, as the tile
places it, in the Tupungato-WSI design specification (Port budgets). The
test map gives each macro with its collar, their places, the collar's
greatest distance from the macro, its fail flag address and the chains
of its collar flops. The chain report gives each scan chain with its
ports, length, clocks and lockup latches, and the scan map the RTL units
that each chain passes.

3 Pins
======

3.1 Sides
---------

The pin sides are given in the following table. The north and south
edges have no pins.

========  ============================================================
Edge      Pins
========  ============================================================
West      Link pins of slices 0 to 7 from north to south, each group
          within the height of its slice
West      Register, scan, BIST, clock and reset pins, in the 24 um of
          edge at the spine between slices 3 and 4
East      Row pins of slices 0 to 7 from north to south, each group
          within the height of its slice
========  ============================================================

3.2 Order
---------

Link and row pins are on M4. Each faces the slice pin it feeds, so within
the height of a slice they follow the slice's pin order, which the
mirrored slices reverse. The order of one slice's link group is given in
the following table, and its row group is ordered the same way.

==========  ==============================================================
Slices      Order from north to south
==========  ==============================================================
0 to 3      link_flit bits 320s to 320s+319, link_valid[s],
            link_credit[s], link_ready[s]
4 to 7      link_ready[s], link_credit[s], link_valid[s], link_flit bits
            320s+319 down to 320s
==========  ==============================================================

The pins at the spine alternate between M4 and M6. From north to south
they are the scan pairs of slices 0 to 3, the register port, the clock
and reset pins, the bist pins, ``scan_enable`` and ``scan_mode``, the
spine's scan pair and the scan pairs of slices 4 to 7. The pin list of
the hand-off gives the position and layer of each pin as routed.

4 Clocks and resets
===================

4.1 Clocks
----------

The clocks are given in the following table. They are asynchronous to
each other.

==========  ============  ================  =================================
Clock       func, mbist   shift             Notes
==========  ============  ================  =================================
core_clk    1.1 GHz       100 MHz           909 ps; 1.0 GHz parts 1,000 ps
cfg_clk     100 MHz       100 MHz           In phase with core_clk in shift
==========  ============  ================  =================================

``core_clk`` must run during a core reset. From release 1.4 the tile is
closed at 909 ps (1.1 GHz), and the same layouts serve 1.0 GHz parts at
1,000 ps (section 9.3).

``core_clk`` enters at the spine on the west edge. The tile's tree brings
the spine's registers and all eight slices to one mean arrival at SS and
at FF, from which the port budgets of section 5.2 count. Flat timing
holds the means of the nine groups within 15 ps of one another, and the
release 1.6 build reads 14.2 ps at SS and 12.6 ps at FF (narrow outline 11.6 and 12.0 ps). The mean arrival is 388.4 ps
after the tile's clock pin at SS (release 1.6; narrow outline 382.8 ps),
and the tile's timing views give its clock latency at each corner.

4.2 Sequencing
--------------

The core flops use synchronous reset, so ``core_clk`` must run whenever
``core_rst_n`` is low. The sequences that the chip can apply are given in
the following table.

=================  ===================================================
Sequence           Steps
=================  ===================================================
Power-up           Assert both resets with both clocks running for at
                   least 16 core_clk cycles. Release them together,
                   core_rst_n less than 11 core_clk cycles after
                   cfg_rst_n or before it, and wait for link_ready and
                   row_ready before any link or row traffic.
Core reset alone   Assert core_rst_n for at least 16 core_clk cycles
                   and reset the link partners and rows with it,
                   because their credits are lost. All staged flits are
                   discarded. After the release, wait for link_ready
                   and row_ready.
cfg reset alone    Hold reg_req low while cfg_rst_n is asserted. A
                   request in flight is performed once and its
                   acknowledge is discarded. Core traffic continues.
Memory test entry  Assert core_rst_n, set bist_mode high, release the
                   reset, wait 6 core_clk cycles, then raise bist_start
                   for at least 3 core_clk cycles. link_ready and
                   row_ready stay low.
Memory test exit   Assert core_rst_n, set bist_mode low and release the
                   reset. Functional traffic starts once the ready
                   outputs rise.
=================  ===================================================

The ready outputs rise at most 6 cycles after ``core_rst_n`` is sampled
high. The minimum of 16 cycles for a core reset alone is a recommendation
of these notes, taken from the power-up rule of the interface
specification.

5 Link and row partners
=======================

5.1 Rules
---------

The partners must follow the rules in the following table, which the
tile does not check.

===================  =====================================================
Partner              Rule
===================  =====================================================
Link sender          Holds link_valid low until it samples link_ready
                     high, then starts with 128 credits and sends one
                     flit for each credit
Link sender          Adds one credit for each cycle with link_credit high
Row                  Grants credits by row_credit pulses once row_ready is
                     high, at least five plus its turnaround in cycles
                     for full rate
Row                  Holds at most 255 credits granted and unused
Row                  Accepts every flit delivered with row_valid high
===================  =====================================================

A flit sent without credit can overwrite a staged flit, and a row that
grants fewer credits than its loop needs receives fewer than one flit a
cycle. The Tupungato-WSI interface specification, sections 2 and 3,
gives the full rules.

5.2 Port timing
---------------

The port budgets of the tile count from the mean clock arrival at its
registers and are given in the following table as the time outside the
tile. The chip's wiring to the partners must fit in these budgets.

============================================  =========  ========  =======
Ports                                         Direction  Clock     Outside
============================================  =========  ========  =======
link_flit, link_valid                         in         core_clk  400 ps
link_credit, link_ready                       out        core_clk  450 ps
row_credit                                    in         core_clk  500 ps
row_flit, row_valid, row_ready                out        core_clk  550 ps
bist_mode, scan_enable, scan_mode, scan_in    in         core_clk  364 ps
bist_done, bist_fail, scan_out                out        core_clk  364 ps
reg_req, reg_write, reg_addr, reg_wdata       in         cfg_clk   4 ns
reg_ack, reg_rdata                            out        cfg_clk   4 ns
============================================  =========  ========  =======

The row budget of 550 ps leaves room for the first hop, which crosses a
reticle stitch. ``bist_start``, ``core_rst_n`` and ``cfg_rst_n`` are
asynchronous and pass synchronizers inside the tile. The test ports get
40% of core_clk's period: 364 ps at 909 ps and 400 ps at 1,000 ps. In
scan shift each core_clk port has 4 ns outside. Each port is timed with a BUFx4_ASAP7_75t_R
driver and a 5 fF load.

The tile's own timing takes that mean over the spine's registers, with
the slices as timing views, and flat timing takes it over the registers
of both levels. The two means lie within the spread above, so a
chip-level check against the tile's timing views reads the port budgets
as flat timing does. Flat hold at the core_clk inputs is at least
+8.5 ps at FF, at ``link_flit[2463]`` into slice 7, and +15.5 ps at
``row_credit`` (release 1.2; release 1.1 read +7.0 and +13.3 ps).

6 Register port
===============

The register port is a four-phase handshake on ``cfg_clk``. The requester
drives ``reg_write``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req``
only while ``reg_ack`` is low, and holds them until ``reg_ack`` rises. It
then lowers ``reg_req``, and the tile lowers ``reg_ack``. Read data is
valid on ``reg_rdata`` while ``reg_ack`` is high. While the core domain is
out of reset, ``reg_ack`` rises at most 8 ``cfg_clk`` cycles after
``reg_req`` is sampled high. The address map and register fields are in
the Tupungato-WSI interface specification, section 4.

7 Test
======

7.1 Scan
--------

In scan shift, ``scan_enable`` and ``scan_mode`` are high and both clocks
run at 100 MHz in phase. Each chain shifts from ``scan_in[c]`` to
``scan_out[c]`` on the rising edge of ``core_clk``, and all clock gates
pass the clock. ``scan_mode`` high connects both reset pins to the
logic around their synchronizers. The planned chains are given in the
following table. The measured counts replace them at RTL freeze.

=============  ==================  ==================  ====================
Chains         Owner               Flops a chain       Notes
=============  ==================  ==================  ====================
14s to 14s+13  Slice s             About 345           Within the slice
112            Spine               About 350           cfg_clk flops last,
                                                       behind a lockup latch
=============  ==================  ==================  ====================

A chain can invert its data, because the kit's scan flop has only an
inverting output. The test map of the hand-off gives the length and
polarity of each chain.

7.2 Memory test
---------------

The memory test runs March C- on all 40 macros in parallel and finishes
within 3,000 ``core_clk`` cycles of the first rising edge of
``core_clk`` at which ``bist_start`` is high, about 1,300 as planned. ``bist_done`` then stays high
until the next start or a core reset, and ``bist_fail`` is valid while
``bist_done`` is high. The map from fail flags to macros is given in the
following table.

=======================  ==================================================
Item                     Value
=======================  ==================================================
Fail flag                BIST_FAIL[s] bit k, at 0x8020 + 4s
Macro                    Column k of the staging buffer in slice s
Flit bits held           64k to 64k+63
Macro instance           g_slice[s].u_slice.staging.column[k].collar.ram.macro
Position in the slice    k-th macro from the west, in the macro row
=======================  ==================================================

8 Supply and IR drop
====================

The tile has the supply nets VDD and VSS, carried on M8 and M9 straps of
1.8 um over the whole die, in VDD and VSS pairs every 6 um. Its supply is modelled as area-array pads of 10 um, VDD and
VSS alternating on a 40 um grid, and each pad feeds the grid where the M9
straps of its net run under it. The chip must deliver the supply at these
pads. The static drop shares are given in the following table.

=======  ======  =================================================
Level    Share   Path
=======  ======  =================================================
Tile     2.5%    From the pads to the slice pins and spine cells
Slice    0.5%    From the slice's M6 pins to its cells
Total    3.0%    Of the supply on each rail
=======  ======  =================================================

Each macro is counted at 3 mW, 120 mW for the tile. In the sustained
workload the tile draws 208.1 mW, about 2.6 W/mm2, and its drop reads
2.07% on VDD and 2.24% on VSS (release 1.2; 2.11% and 2.28% in releases
1.0 and 1.1).

9 Changes
=========

9.1 Release 1.6
---------------

Release 1.6 changes the register bridge, so that a register request
captured during a core reset is held through it and performed once after
it, also when a cfg reset cuts it (Tupungato-WSI interface
specification, section 6). The bridge is spine logic at the tile level,
so the slices' hand-off is release 1.5's byte for byte in each outline,
and both tiles were laid out again. For the integrator it changes the
following.

- Resets: both resets are released together at power-up, ``core_rst_n``
  less than 11 ``core_clk`` cycles after ``cfg_rst_n`` or before it, so
  that the tile discards a request held from before power-up.
  ``cfg_rst_n`` stays low for at least 2 ``cfg_clk`` cycles. A request
  held through a core reset is performed if ``cfg_rst_n`` rises at least
  16 cycles before ``core_rst_n`` and discarded if less than 11.
- Register port: while the tile holds a request that a cfg reset cut,
  the port accepts no new request, which waits until the held one has
  been performed or discarded.
- ``bist_start`` must not rise during a core reset or in the 6
  ``core_clk`` cycles after ``core_rst_n`` rises (section 4.2).
- Tile views: new GDS, netlist, SPEF, timing views and spare list of
  each outline's tile. The tile's LEF, pin order and SDC files are
  release 1.5's.
- Timing: the same SDC files, budgets and grade. The tile's mean
  register arrival at SS is 388.4 ps (release 1.5: 370.5 ps), and the
  narrow tile's 403.8 ps (381.1 ps). The tile's worst setup path is
  slice 7's scan output at +31.6 ps; its hold is +8.9 ps, and the narrow
  tile's +3.7 ps. Power and drop are release 1.5's within 0.05 mW and
  0.01 points.
- The tile's MAP_LOCK drill, which no release carries, is not built on
  the new tile.

9.2 Release 1.5
---------------

Release 1.5 adds the narrow outline beside the standard one. The
standard outline is release 1.4's layout: its hand-off equals release
1.4's byte for byte (Release 1.5 record), so nothing changes for an
integrator who takes it. The narrow outline is a derivative at 60% slice utilization and the same
height (Tupungato-WSI design specification, Narrow outline), from the
same RTL, netlists, constraints, grade and flow. For an integrator who
takes the narrow outline it changes the following against the standard
one.

- Cell names: the narrow views keep ``wsi_slice`` and ``wsi_tile``, so
  one library holds either the standard or the narrow views, not both.
- Die: the slice is 133.488 x 50.760 um (standard 150.768 x 50.760 um)
  and the tile 145.584 x 496.8 um (162.864 x 496.8 um). The tile keeps
  its height and its west edge; its east edge moves 17.28 um west.
- West edge: unchanged, pin for pin, at both levels. The tile's link,
  register, scan, BIST, clock and reset pins and the slice's link pins
  stand where they stood.
- East edge: every row pin stands at the same y on the new edge, 17.28 um
  further west, at both levels.
- South edge of the slice: the groups keep their order and their shares
  of the edge, so each pin moves west, by up to 15 um (merge pins at
  113.5 to 116.1 um against 128.2 to 131.1 um; design specification,
  Narrow outline, Pins). The tile has no pins on its north and south
  edges.
- Power and drop: in the sustained workload at 909 ps each narrow slice
  draws 26.64 mW, of which 11.57 mW logic, and the narrow tile 217.5 mW,
  with 96.88 mW of logic in all, as the standard outline does within
  0.02 mW. The narrow tile's drop reads 1.72% on VDD and 2.43% on VSS
  against its 2.5% share (standard 2.17% and 2.34%), and the narrow
  slice's 0.28% and 0.32% against 0.5% (standard 0.36% and 0.39%). The
  narrow tile's VSS drop peaks at slice 0's load point, (72.8, 470.1) um.
- Grid and pads: the pad model follows the same rule (10 um pads, VDD
  and VSS alternating on a 40 um grid starting half a pitch inside the
  die) and gives the same 4 x 12 pads, centres at x 20, 60, 100 and
  140 um. The narrow tile's M8 and M9 straps are 2.0 um wide with 1.0 um
  spacing (standard 1.8 and 1.2 um), on the same 6 um pitch.
- Timing: the same SDC files, the same port budgets and the same grade;
  the mean register arrival and the timing views are the narrow layout's
  own (the tile's mean register arrival is 381.1 ps at SS, against the
  standard's 370.5 ps). Flat timing reads the means of the spine and the
  eight slices 15.4 ps apart at SS, over the 15 ps that the narrow
  outline is held to, and 11.0 ps apart at FF; setup and hold are met
  flat. The narrow outline is therefore not signed off in full (Release
  1.5 record, section 4.1).
- No metal-only change was run on the narrow outline. It carries the
  same spares, and the metal-only stage applies to it unchanged.

9.3 Release 1.4
---------------

Release 1.4 is the 1.1 GHz grade: both levels are closed with core_clk
at 909 ps in func and mbist, on release 1.3's RTL, netlists, outlines,
pins, pin order, macro places and spare plan (Tupungato-WSI design
specification, section 2.4). For the integrator it changes the
following.

- No pin, pin order, outline or obstruction changes at either level.
  Both LEF files and both pin files are release 1.3's byte for byte
  (Release 1.4 record).
- The clock: core_clk runs at 909 ps in func and mbist; shift stays at
  10 ns with cfg_clk in phase. The hand-off's SDC files are the 909 ps
  set. The 1,000 ps set for 1.0 GHz parts is written by reading the same
  files with the Tcl or environment variable ``CORE_PERIOD_PS`` set to
  1000 first, for example ``set CORE_PERIOD_PS 1000`` ahead of
  ``read_sdc``. A value other than 909 or 1000 stops the slice's file,
  which holds a budget set for each of these two grades.
- The port budgets: the link, row and register budgets are unchanged, in
  ns, at both grades. The test ports (``bist_*``, ``scan_*``) get 40% of
  the period, 364 ps at 909 ps. Inside the slice the spine-facing
  budgets differ by grade (specification, section 11.1), which concerns
  only a user of the slice's own views.
- The paths between core_clk and cfg_clk each have a bound of one
  core_clk period with its reason (specification, section 11.3). At
  909 ps the two clocks share no edge within reach, so a chip-level
  check that reads the tile's netlist needs these bounds; the hand-off's
  SDC files carry them.
- Power and drop: in the sustained workload at 909 ps each slice draws
  26.64 mW, of which 11.57 mW logic, and the tile 217.5 mW, with
  96.9 mW of logic in all against 87.5 mW at 1.0 GHz. The tile's drop
  reads 2.17% on VDD and 2.34% on VSS against its 2.5% share, and the
  slice's 0.36% and 0.39% against 0.5%. At 1.0 GHz the logic power falls
  with the clock, and the macros count 3 mW each at both grades.
- The GDS, netlists, SPEF and timing views are new. The tile's mean
  register arrival is 370.5 ps at SS, as sign-off measures it.

9.4 Release 1.3
---------------

Release 1.3 holds the function of release 1.2 and lays out both levels
again with spare cells, so that a later fix can be made in the metal
layers alone (Tupungato-WSI design specification, sections 15 and 16).
For the integrator it changes the following.

- No pin, pin order, outline, obstruction or supply changes at either
  level. Both LEF files, both pin files and every SDC of the hand-off
  are release 1.2's byte for byte (Release 1.3 record).
- The GDS files, netlists, SPEF files and timing views carry the spare
  cells: 270 in each slice and 216 at the tile level, 2,376 in all, with
  303 tie cells. Their inputs are tied low and their outputs open, and
  the spare flops hang on the ungated trees of core_clk and cfg_clk and
  are on no scan chain, so the chains, the test map and the scan map are
  unchanged in length. Each level's hand-off lists its spares in
  ``TOP_spares.csv``.
- The tile's mean register arrival moved from 392.4 to 367.1 ps at SS,
  as sign-off measures it, and the spread of the groups' means to
  10.3 ps at SS and 10.0 ps at FF. The slice's own mean register latency
  is 197.9 ps at SS (late arrival) and 114.0 ps at FF, as its latency
  files give, against 193.1 and 110.0 ps in release 1.2.
- A fix found after the base layers are made is made by the metal-only
  ECO stage (``make metal-eco-slice METAL_ECO=FOLDER`` or
  ``metal-eco-tile``). Its change file wires named spares to the
  released nets, the stage routes only the nets whose pins changed and
  holds every other wire, and the frozen check of its own sign-off
  configuration holds the base layers, pins, pin order and outline of
  the released layout. A slice changed so needs no new placement at the
  tile, but its views are new and the tile is judged with them again.
  The two drills of the release, which are not released, changed V1 to
  M5 of the slice and V1 to M6 of the tile.

9.5 Release 1.2
---------------

Release 1.2 holds the function of release 1.1, with the overrun rule now
in the RTL, and lays out both levels again with fewer hold buffers and a
shorter clock (Power and area recovery record). For the integrator it
changes the following.

- No pin, pin order, outline, obstruction or supply changes at either
  level. Both LEF files, both pin files and every SDC of the hand-off
  are release 1.1's byte for byte.
- The GDS files, netlists, SPEF files and timing views of both levels
  are new, and so are the test map and the chain report.
- The tile's mean register arrival fell from 523 to 392.4 ps at SS and
  from 287 to 210.0 ps at FF, as sign-off measures it. The slice's own mean register latency moved from 200.5 to
  193.1 ps at SS (late arrival) and from 109.5 to 110.0 ps at FF, as
  its latency files beside the views give.
- In the slice's timing views, ``make view-changes`` against release
  1.1's reads the largest change on the scan outputs' transition tables,
  up to 747 ps lower, since their drivers changed; the minimum period of
  core_clk moved from 888.5 to 841.6 ps at SS.
- The staging macros inside each slice are clocked 54 to 58 ps ahead of
  the mean register arrival at SS (26 to 30 ps at FF). This is inside
  the hardened slice and changes no port budget.

9.6 Release 1.1
---------------

Release 1.1 discards a flit that a link partner sends without credit
when the staging buffer has no entry for it, and flags it in
``OVERRUN``, bit 17 of each slice's ``STATUS`` register, as the
Tupungato-WSI interface specification, section 2.4, gives. For the
integrator it changes the following.

- No pin, pin order, outline, obstruction or supply changes at either
  level. The slice's LEF, the tile's LEF, DEF, netlist and SPEF, every
  SDC and both pin files are those of release 1.0 byte for byte.
- ``STATUS`` of each slice (0x004 + 0x1000 s) gains bit 17, written one
  to clear. Software that wrote ``STATUS`` before, which release 1.0
  ignored, now clears the flag when bit 17 of its data is high.
- The slice's GDS, netlist, SPEF and timing views are new. The slice
  gained 16 cells, one of them a register on scan chain 3, which is now
  344 flops long. The test map and chain report follow.
- In the slice's timing views, the largest entry of each port's table
  moved by at most 3.2 ps at SS, 1.9 ps at TT and 1.7 ps at FF, and the
  minimum period of core_clk grew from 833.9 to 888.5 ps at SS (``make
  view-changes-overrun``). The tile's flat timing moved from +44.9 to
  +44.1 ps of setup at SS and from +7.3 to +7.0 ps of hold at FF, and
  each mean clock arrival by at most 0.1 ps (runs/release-1.1.rst).

A partner that keeps to its credits sees no difference. A partner that
overruns loses that flit and stays one credit short until a core reset,
so the recovery is a core reset of the tile and its partners.

10 Status
=========

Each item of the hand-off is given in the following table with its
status on the build of release 1.4 (runs/release-1.4.rst), at 909 ps.

==========================================  ============  ===========================
Item                                        Status        Figure
==========================================  ============  ===========================
Testbench runs on the RTL                   Passed        12 runs, overrun among them
Overrun cases                               Passed        11 cases
Throughput and latency (workload)           Passed        1,000 flits, 9 cycles
Elastic buffer depths 2, 4 and 6            Passed        full rate at each
Four-state reset check                      Passed
Protocol models                             Passed        each fault caught
Slice layout                                Done          13,938 cells, 497 hold
                                                          buffers, 270 spares
Tile layout                                 Done          10,719 cells at the tile
                                                          level, 192 hold buffers,
                                                          216 spares
Equivalence of both levels to the RTL       Passed        equiv and rtl, sign-off
Routing of both levels                      Done          no marker
Sign-off of the slice                       SIGNOFF PASS  release bars
Sign-off of the tile                        SIGNOFF PASS  release bars
Drills of the metal-only stage              SIGNOFF PASS  release bars, frozen
Flat timing of both levels                  Passed        setup +64.2 ps SS, hold
                                                          +8.6 ps FF
Timing at 1,000 ps (1.0 GHz parts)          Passed        slice +190.4 ps, tile
                                                          +133.1 ps setup at SS
Static IR drop                              Passed        slice 0.39%, tile 2.34%
Scan shift through every chain              Passed        113 chains
Memory test on all 40 macros                Passed        1,299 cycles
Hand-off views (make handoff)               Built         SHA256SUMS in each folder
==========================================  ============  ===========================
