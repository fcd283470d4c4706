..
   =====================================================================
   plan.rst             Tupungato-WSI design, floorplan and clocking
   =====================================================================

######################################
Tupungato-WSI design specification
######################################

1 Design
========

Tupungato-WSI is the weight-streaming ingress tile of the wafer-scale
training engine. It terminates eight edge links on its west edge, checks
the CRC of each flit, stamps a sequence number for its stream, stages it,
and sends it on one of eight fabric rows on its east edge. Each link runs
at one flit a cycle, which is 2.25 Tb/s of payload for the tile at the
1.1 GHz grade (section 2.4) and 2 Tb/s at 1.0 GHz.
The tile is built in ASAP7. Its ports, registers and the outcome of
requests that meet are given in the Tupungato-WSI interface specification,
and this document gives the design behind them.

1.1 Levels
----------

The tile has two levels. The slice is a hardened partition placed eight
times. The tile top holds the eight slices and the spine, whose logic is
placed flat at the top level. The levels are given in the following table.

===========  ==========  ============  ==========================================
Level        Module      Sign-off      Contents
===========  ==========  ============  ==========================================
Slice        wsi_slice   slice         One link, its staging buffer and one row
Tile top     wsi_tile    tile          Eight slices, the spine and port buffers
Spine        wsi_spine   (in tile)     Release merge, memory test, register port
===========  ==========  ============  ==========================================

1.2 Units
---------

The units of both levels are given in the following table. Macros, clock
gates and synchronizers are each reached only through their wrapper.

====================  =======  ================================================
Unit                  Level    Function
====================  =======  ================================================
link_receiver         slice    Link input register at the west pins
crc_checker           slice    CRC-32 of the payload in two stages
sequence_stamper      slice    Stream counters, drop decision, write register
staging_buffer        slice    Pointers, occupancy count and read rule
staging_ram           slice    Wrapper of one fakeregfile_128x64 macro
memory_collar         slice    Test multiplexers, read register, compare
elastic_buffer        slice    EB_DEPTH entries between the macros and row
output_station        slice    First and second output stations
credit_return         slice    Pending link credits, one pulse a cycle
slice_registers       slice    Register decode and read data
clock_gate            slice    Wrapper of ICGx1_ASAP7_75t_R
backpressure_merge    spine    Row counts, group map and release registers
bist_controller       spine    March C- sequence for all 40 macros
register_port         spine    cfg_clk side of the register handshake
register_bridge       spine    core_clk side, drives the csr bus
spine_registers       spine    Group map and status registers
synchronizer          spine    Two-flop synchronizer wrapper
reset_synchronizer    spine    Reset synchronizer wrapper
====================  =======  ================================================

2 Clocks and modes
==================

2.1 Clocks
----------

The clocks are given in the following table. The two clocks are
asynchronous, and only the register handshake crosses between them.

==========  ==================  ==================  ===========================
Clock       func, mbist         shift               Drives
==========  ==================  ==================  ===========================
core_clk    909 ps (1.1 GHz)    10,000 ps           Slices, spine, all macros
cfg_clk     10,000 ps           10,000 ps           cfg side of register port
==========  ==================  ==================  ===========================

From release 1.4 core_clk runs at the 1.1 GHz grade. The 1.0 GHz parts
run the same layouts at 1,000 ps (section 2.4).

2.2 Modes
---------

Each timing mode holds the static inputs at the values in the following
table. The static inputs change only while the core domain is in reset.

=======  ===========  =========  =========  ==================================
Mode     scan_enable  scan_mode  bist_mode  Use
=======  ===========  =========  =========  ==================================
func     0            0          0          Link and row traffic
mbist    0            0          1          March C- test of all 40 macros
shift    1            1          0          Scan shift, both clocks in phase
=======  ===========  =========  =========  ==================================

2.3 Timing conditions
---------------------

Setup is met at the slow corner and hold at the fast corner, under the
conditions in the following table.

======================  ===================================================
Condition               Value
======================  ===================================================
Setup corner            SS, 0.63 V, 100 C
Hold corner             FF
Uncertainty             30 ps setup, 8 ps hold
Derates                 5% early and late on cells and nets
Macro derate            10% on fakeregfile_128x64, which has a typical view only
======================  ===================================================

2.4 Speed grades
----------------

The design is closed at core_clk's 909 ps (1.1 GHz) in func and mbist,
and the same layouts serve the 1.0 GHz parts at 1,000 ps. The
constraints take the period from one variable, ``CORE_PERIOD_PS``, a
Tcl or environment variable that is 909 where it is not given. The two
grades differ in what the following table gives; the uncertainty, the
derates, the corners, the tile's link, row and register budgets in ns
and the shift mode are the same at both.

===============================  =====================  =====================
Item                             1.1 GHz grade          1.0 GHz grade
===============================  =====================  =====================
core_clk in func and mbist       909 ps                 1,000 ps
Test port budgets (40%)          364 ps                 400 ps
Slice's spine-facing budgets     Section 11.1           Section 11.1
Bounds of the register           909 ps                 1,000 ps
handshake and the chain links
Slice logic power, bound         11.66 mW               10.6 mW
Whole tile logic power, bound    97.35 mW               88.5 mW
===============================  =====================  =====================

The logic power bounds keep release 1.3's energy a cycle: 1.1 times the
1.0 GHz bounds. The macros count 3 mW each at both grades, so the slice
draws about 26.6 mW at the 1.1 GHz grade against 25.5 mW, and the
static drop scales with it (section 10.4).

Synthesis runs with the constraints of the 1.0 GHz grade, which give
release 1.3's netlists byte for byte. The spares' metal-only drills name
cells of those netlists, and the equivalence and netlist figures carry
over. The layout stages, the views and sign-off work at 909 ps, and the
layout closes the shorter period: at 909 ps release 1.3's layouts missed
only on the announce wire, the scan outputs and the chain's two links
between the clocks (Baseline of the 1.1 GHz grade record).

3 Slice pipeline
================

3.1 Stages
----------

A slice accepts one flit a cycle. Its stages are given in the following
table, counted in clock edges from the edge that samples the link pins.

====  ===================================================  ==================
Edge  Stage                                                Unit
====  ===================================================  ==================
1     Link input register at the west pins                 link_receiver
2     CRC partial sums of the payload                      crc_checker
3     CRC combine and compare, header decode               crc_checker
4     Drop or accept, stream counter update, write         sequence_stamper
      register
5     Macros sample the write                              staging_buffer
6     Macros sample the read, announce register loads      staging_buffer
7     Read register beside the macros, spine's release     memory_collar
      register loads
8     First output station, loaded on release              output_station
9     Second output station at the east pins               output_station
====  ===================================================  ==================

A flit that meets an empty staging buffer and a group with credit
therefore reaches the east pins nine cycles after the west pins, three
cycles inside the 12-cycle bound. ``link_valid`` is taken at edge 1 only
while ``link_ready`` is high.

3.2 CRC check
-------------

The CRC-32 of the 256-bit payload is too deep for one cycle at the slow
corner. Because the CRC is linear in the payload bits, edge 2 registers
partial sums over groups of payload bits, and edge 3 combines them and
compares the result with the CRC field. The header is decoded at edge 3
for the stamper.

3.3 Stamping and drops
----------------------

Each slice holds a 16-bit counter for each of the 16 streams. At edge 4
the counter of the flit's stream is read, the flit's sequence field is
replaced by that value, and the counter is written back incremented. This
is done for each flit, dropped or accepted. A drop therefore leaves a gap
of one in its stream's numbers, which the receiver can see. Because flits
of one stream can arrive back to back, the incremented value is forwarded
to the next flit in the same cycle.

A flit whose CRC fails is not written to the staging buffer. It increments
``DROP_COUNT``, which saturates, and asks ``credit_return`` for one link
credit. A register write that meets a stamp or a drop at one edge wins, as
the Tupungato-WSI interface specification, section 4.3, states.

3.4 Staging buffer and macros
-----------------------------

The staging buffer holds 128 flits in five macros written and read in
parallel, macro k holding flit bits 64k+63:64k. The macro's figures are
given in the following table.

====================  ===================================================
Item                  Value
====================  ===================================================
Macro                 fakeregfile_128x64, 1R1W, 128 x 64
Size                  8.36 x 33.6 um, pins on the west edge on M4
Count                 5 a slice, 40 in the tile
Clocks                rclk and wclk, both on core_clk
Read access           218 ps (typical view, an estimate at SS)
Setup and hold        50 ps on each input pin (typical view)
Write mask            Tied to all ones
====================  ===================================================

The write and read pointers are 7 bits. An occupancy count from 0 to 128
decides reads, because equal pointers mean either an empty or a full
buffer. A flit counts from the edge at which the macros sample its write,
so it can be read at the next edge and an empty buffer costs no cycle.

The same address is not read and written at one edge. The pointers are
equal only when the buffer is empty or full. An empty buffer issues no
read, and a full one receives no write, because a flit that would find no
entry is discarded at edge 4 as an overrun (section 3.5).

The kit's simulation model of this macro has a single port and ORs each
write into memory, and it cannot stand in for the macro. The project's
model is written from the macro's LEF and Liberty pins. Its read data is
registered on ``rclk``, and it returns unknown data for a read and a write
of one address at one edge, or for an unknown enable or address.

3.5 Overrun decision
--------------------

The slice discards a flit sent without credit, as the Tupungato-WSI
interface specification, section 2.4, defines. The decision
is taken at edge 4, with the drop, the counter update and the write
register, because those act one edge before the macros sample the write.
It reads only registered state. At edge 4 the write register holds the
write that the macros sample at that same edge, so the flit finds no
entry when

    occupancy = 128, or occupancy = 127 and the write register is set.

A read at edge 4 or 5 is not counted. It would free an entry only through
``merge_release``, which must stay out of this decision and out of the
macros' write enable so that neither the write nor the read cycle is
stretched. A sender that keeps to its credits cannot reach the condition.
Its flits between the west pins and the macros, together with the
occupancy, never exceed 128, since a credit leaves the slice only after
the read that freed its entry.

The condition masks the valid bit that the stamper receives from the CRC
stage. The flit therefore neither writes nor drops, leaves
``DROP_COUNT`` and its stream's counter as they were, and asks for no
credit. The same condition, with the valid bit, sets the ``OVERRUN`` flag
in ``slice_registers``. The flag's next state is

    OVERRUN' = not reset and (overrun or (OVERRUN and not clear)),

where ``clear`` is a registered write request to ``STATUS`` with data bit
17 high, so an overrun and a clear at one edge leave the flag set. The
slice registers ``csr_valid`` at the edge that samples it, and the clear
acts at the next edge, when the flag would also take an overrun decided
there. A ``STATUS`` read loads the read data register at that same next
edge, from the flag as it stands before the edge, so a read and an
overrun at one edge return the old value at the slice's pins.

The decision adds one flop and a few gates to the slice. The flag is
clocked from the ungated ``core_clk`` tree of the register block, since
no clock gate's enable covers every change of it. Release 1.1 added the
decision as an ECO on the 1.0 layout, and from release 1.2 it is part of
the RTL and of every build.

4 Credits and release
=====================

4.1 Link credits
----------------

The link sender holds 128 credits once the core domain has left reset. The
slice returns a credit for each flit whose read the macros sample and for
each dropped flit. Both can happen in one cycle, and ``credit_return``
therefore counts pending credits and sends at most one ``link_credit``
pulse a cycle. The pending count cannot exceed 128, since no more credits
exist.

4.2 Release
-----------

Release is decided in the spine. For each row r, ``backpressure_merge``
keeps a credit count and a count of flits announced and not yet released.
The announce register of a slice loads at the edge at which the macros
sample a read. The east register of a slice samples each ``row_credit``
pulse and forwards it as ``merge_credit``.

``GROUP_MAP`` assigns each row to one of eight broadcast groups. In each
cycle, group g is released when every row mapped to it has a credit,
counting a ``merge_credit`` pulse of the same cycle. Each row of a
released group whose announced count, including a ``merge_announce``
pulse of the same cycle, is not zero gets ``merge_release`` high from the
next edge, and both of its counts decrement. A row without credit holds
its whole group, and a row without a flit holds nobody. The decision uses
the pulses of the same cycle, because a spine that counts them a cycle
before deciding loses rate at depth 2 (Tupungato-WSI design review, row
R7). Nothing is released in memory test mode.

4.3 Read rule and elastic buffer
--------------------------------

Let O be the number of flits whose read the macros have sampled and that
are not yet in the first output station, and P be 1 when ``merge_release``
pops a flit at the coming edge. The macros sample a read at an edge only
when the occupancy is above zero and O - P + 1 is at most ``EB_DEPTH``. O
therefore never exceeds ``EB_DEPTH``. The read enable depends on
``merge_release`` within the cycle and is a short combinational path
from the slice pin to the macros' ``ren_in`` pins.

On a release, the first output station loads from the head of the elastic
buffer, or straight from the read register when the buffer is empty. A
flit in the read register that is not popped at the next edge moves into
the elastic buffer. The steady state at depth 2 is given in
the following table for a flit A and the flit B behind it.

====  ======================================================================
Edge  Event
====  ======================================================================
k     Macros sample A's read and the announce register loads, O = 1
k+1   Spine releases A, A is in the read register, B is sampled, O = 2
k+2   A enters the first station from the read register, C is sampled, O = 2
====  ======================================================================

Two flits are outstanding in steady state, so depth 2 sustains one flit a
cycle. Deeper buffers absorb the credit stalls of a group.
``EB_DEPTH`` is a parameter of the slice, accepted from 2 to 6 and planned
at 4. It is chosen for size, as section 12 describes, and is set at 6.

4.4 Row credit loop
-------------------

The spine starts with no credit for any row, and each row grants its
buffer space by pulses once ``row_ready`` is high. The loop of one credit
is given in the following table, where t is the number of cycles the row
adds between sampling a flit and driving its credit pulse.

=========  =================================================================
Edge       Event
=========  =================================================================
k          Spine release register loads and spends the row's credit
k+1        First output station loads
k+2        Second output station loads, the flit is on the east pins
k+3        The row samples the flit
k+4+t      The slice's east register samples the returned credit
k+5+t      The spine's decision can spend the credit again
=========  =================================================================

A credit therefore returns 5 + t cycles after it is spent. Four of these
cycles are tile registers (the release register, two output stations and
the east register) and one is the row's input register. A row must grant
at least 5 + t credits to receive one flit a cycle, and with four credits
and t = 0 it receives four flits in five cycles.

4.5 Count widths
----------------

The widths of the spine's counts are given in the following table.

=================  =====  ====================================================
Count              Bits   Bound
=================  =====  ====================================================
Row credits        8      A row holds at most 255 credits granted and unused
Announced flits    3      At most EB_DEPTH, which is at most 6
=================  =====  ====================================================

A flit is announced at the edge at which its read is sampled, and it
leaves the announced count at its release, one edge before it leaves O.
The announced count of a row is therefore at most O, which is at most
``EB_DEPTH``. Three bits hold up to 7 and serve at each accepted
depth.

5 Spine
=======

The spine holds the release merge of section 4.2, the memory test
controller, the register port and the reset synchronizers. Its logic is
placed flat in the strip between slices 3 and 4.

5.1 Memory test controller
--------------------------

``bist_controller`` runs March C- on all 40 macros in parallel, only in
memory test mode and only when no test is running. ``bist_start`` passes
a two-flop synchronizer and its rising edge starts the test. The
controller drives one registered broadcast bus (``bist_run``,
``bist_write``, ``bist_read``, ``bist_addr``, ``bist_data``,
``bist_check``, ``bist_expect``) to all slices, which register it at their
pins. ``bist_run`` rising clears the collars' fail flags.

Each read and each write takes a cycle of its own, and both operations on
an address finish before the next address is read. The elements of the
test are given in the following table, for the 128 addresses.

=======  =========  ===========  ========
Element  Order      Operations   Cycles
=======  =========  ===========  ========
M0       either     w0           128
M1       up         r0, w1       256
M2       up         r1, w0       256
M3       down       r0, w1       256
M4       down       r1, w0       256
M5       either     r0           128
Total                            1,280
=======  =========  ===========  ========

Within an element an address is read at one edge and written at the next,
and the next address is read at the edge after. At the change from M2 to
M3, address 127 is written at one edge and read at the next. No address is
therefore read and written at one edge, and no idle cycle is needed. The
write to an address and the read of its neighbour take separate edges, so
a coupling fault between adjacent addresses is read after the aggressor's
write.

Each collar compares the read data with a 64-bit copy of ``bist_expect``
when ``bist_check`` accompanies the read, and a mismatch sets its sticky
fail flag. The flag reaches the slice's ``bist_fail`` pin at most 8 cycles
after the read is issued at the slice pins. The controller waits 16 cycles
after its last operation before it registers ``bist_done``. The planned
count from the sampled rising edge of ``bist_start`` to ``bist_done`` is
given in the following table.

==================================  ======
Step                                Cycles
==================================  ======
Synchronizer and edge detection     3
Operations                          1,280
Wait for the last compare           16
bist_done register                  1
Total (limit 3,000)                 1,300
==================================  ======

With a solid background (``bist_data`` copied to all 64 bits) the test
finds stuck, transition and address faults and coupling between
addresses, but not coupling between bits of one word.

5.2 Register port and bridge
----------------------------

The register port is split at the clock crossing. ``register_port`` is
the ``cfg_clk`` side and ``register_bridge`` the ``core_clk`` side. They
exchange two levels, a request level and an acknowledge level, each
through a two-flop synchronizer. The address, write data and read data
cross as held data, qualified by the synchronized levels. The steps of
one access are given in the following table.

====  ===========  ==============================================================
Step  Side         Action
====  ===========  ==============================================================
1     cfg          With ``reg_req`` high and the acknowledge level low, capture
                   ``reg_write``, ``reg_addr`` and ``reg_wdata``, raise the
                   request level
2     core         Decode ``reg_addr`` bits 15:12 and perform the access on a
                   slice's csr bus, on ``spine_registers`` or on nothing
3     core         Load the read data register, raise the acknowledge level
4     cfg          Capture the read data into ``reg_rdata``, raise ``reg_ack``,
                   lower the request level
5     core         Lower the acknowledge level when the request level is low
6     cfg          Lower ``reg_ack`` when ``reg_req`` and the acknowledge level
                   are low
====  ===========  ==============================================================

A slice access is a one-cycle ``csr_valid`` with ``csr_write``,
``csr_addr`` (``reg_addr`` bits 11:2) and ``csr_wdata``, and completes on
the slice's registered ``csr_ready``. An access takes about five
``cfg_clk`` cycles from ``reg_req`` to ``reg_ack``, inside the 8 cycles
of the Tupungato-WSI interface specification, section 4.1.

The bridge's read data register has no reset. Its acknowledge level is
not cleared by a core reset either. During the reset it falls only when
the synchronized request level is low, and otherwise it follows the
handshake. The bridge's pending flag and the held request have no reset,
and the bridge captures a request during a core reset as at any other
time. The reset only withdraws an access that was issued, and the held
request is issued again once the reset ends. With this scheme an
acknowledge already sent survives a core reset with the data read before
it, a request not yet acknowledged is performed after the reset, and a
request made during the reset is held and performed after it, also when
a cfg reset withdraws its request level before the core reset ends. A
core reset that cleared the read data while the acknowledge is in its
synchronizer would return zero for a read (Tupungato-WSI design review,
row R6).

A request whose level falls before it completes has been cut by a cfg
reset. It is still performed, and its completion raises no acknowledge
since its level has fallen. Until it completes the bridge holds its
acknowledge level high, so the port, which accepts a request only while
the synchronized acknowledge level is low, takes no new request before
the held one is performed. That level reaches the port's synchronizer
about 5 ns after the cfg reset clears the request level, and the port
accepts nothing for at least the two ``cfg_clk`` cycles of the shortest
cfg reset and two more after it.

Since the pending flag has no reset, it must be cleared at power-up in
another way. The bridge takes ``cfg_rst_n`` through a synchronizer of
its own and counts 15 ``core_clk`` cycles from its release. A held
request that has not been issued is discarded when the core reset ends
before that count is complete, as it does when both resets are released
together at power-up. A request that a cfg reset cut earlier in a core
reset is kept, since its count is complete by the time the core reset
ends. When the discard comes while the cfg reset is still to clear the
port's request level, that level stands for a few more cycles, and the
bridge captures no request until it has fallen. A new request cannot
reach the bridge within the count, since the port accepts one no sooner
than the third ``cfg_clk`` edge after the release, about 22
``core_clk`` cycles at 909 ps. The bounds that follow for the requester
are given in the Tupungato-WSI interface specification, section 6.

5.3 Ready outputs
-----------------

Each slice drives ``link_ready`` and ``row_ready`` from registers. They
are low while the slice's logic is in reset or in memory test mode and
high otherwise, and the slice ignores ``link_valid`` and ``row_credit``
while they are low. Without them a partner cannot tell when the internal
reset has ended, and a flit or credit sent in the first cycles after
``core_rst_n`` rises is lost.

6 Resets and mode changes
=========================

6.1 Reset distribution
----------------------

``core_rst_n`` and ``cfg_rst_n`` each pass a ``reset_synchronizer`` of two
flops that assert asynchronously and release on the clock. The core flops
use synchronous reset because no ASAP7 scan flop has an asynchronous one,
and ``core_clk`` must therefore run during a core reset. Data-path
registers carry no reset, and control registers do.

The synchronized core reset reaches each slice through one spine register
for that slice and the slice's pin register, and it reaches the spine's
logic through the same number of stages. All core logic therefore leaves
reset at one edge. The release sequence is given in the following table.

====  ===================================================================
Edge  Event
====  ===================================================================
1     The first synchronizer stage samples ``core_rst_n`` high
2     The second stage releases the synchronized reset
3     The spine's register for each slice releases
4     The slice's pin register releases ``core_rst``, spine logic released
5     ``link_ready`` and ``row_ready`` load high
====  ===================================================================

The ready outputs are high in the cycle after edge 5, four cycles after
``core_rst_n`` is sampled high, inside the bound of 6 cycles.

The synchronizer asserts its output as soon as ``core_rst_n`` falls, and
the two register stages behind it pass the reset on at the next two
edges. The slice outputs are therefore low from the third rising edge of
``core_clk`` after ``core_rst_n`` falls.

6.2 Mode changes
----------------

``bist_mode`` changes only while the core domain is in reset. The spine
registers it once for each slice, and the slice registers it again at its
pin. In memory test mode a slice ignores ``link_valid`` and
``row_credit``, returns no credit, holds its ready outputs low and loses
its staged flits, and the spine releases nothing. The tile returns to
functional operation through a core reset with ``bist_mode`` low.
``scan_mode`` high connects both reset pins to the logic around their
synchronizers.

7 Test
======

7.1 Scan chains
---------------

All core and ``cfg_clk`` flops are scanned except the reset synchronizer
flops, which reset asynchronously, and the first stage of each other
synchronizer. Scan flops are swapped in after the floorplan, and the
chains are stitched by location after a first global placement. ASAP7's
scan flop has only an inverting output, and a chain can therefore invert
its data.

A chain stays within one slice or within the spine, holds at most 600
flops, and is within 10% of the length of the longest chain in the tile.
One chain length L is chosen from the measured flop counts of the slice
and the spine once ``EB_DEPTH`` is set. The slice then has ceil(F_slice /
L) chains and the spine ceil(F_spine / L), and L is moved until all chains
meet the 10% rule. The planned counts are given in the following table.
They are replaced by the measured ones at RTL freeze, together with
``SLICE_CHAINS`` and ``SPINE_CHAINS`` in the shared package.

===========  ============  ============  ==============  ============
EB_DEPTH     Slice flops   Slice chains  Chain length    Tile chains
===========  ============  ============  ==============  ============
2            3,560         10            356             81
4            4,200         12            350             97
6 (set)      4,840         14            346             113
===========  ============  ============  ==============  ============

The spine is planned at about 350 flops in one chain, which sets L near
350 for the whole tile. The shared package holds the counts for
``EB_DEPTH`` 6, 14 chains a slice and one in the spine.

The ``cfg_clk`` flops sit at the end of a spine chain behind a lockup latch
(DLLx1_ASAP7_75t_R), because the trees of the two clocks are not balanced
to each other. In shift both clocks run at 100 MHz in phase.

7.2 Clock gates
---------------

Clock gates are ICGx1_ASAP7_75t_R cells behind the ``clock_gate`` wrapper.
The test enable of each is on ``scan_enable``, which makes the gate pass
the clock during shift. The gated groups are given in the following table.

==========================  ===========================================
Gated group                 Enable
==========================  ===========================================
CRC stage registers         A valid flit in the stage
Stream counters             An update of the counter
Read register               A read sampled by the macros
Elastic buffer entries      A load of the entry, one gate an entry
Output stations             A load of the station
Collar test logic           Memory test mode
==========================  ===========================================

8 Floorplan
===========

8.1 Slice outline
-----------------

The slice is a slab of about 3:1, wide from west to east, and its outline
is fixed at RTL freeze for 53% utilization of cells and macros over its
core. The planned derivation is given in the following table. The cell
area is replaced by the area of the first scan netlist at RTL freeze, and
the outline is then fixed.

=============================  ===============  ===========================
Item                           Value            Basis
=============================  ===============  ===========================
Scan flops                     1,764 um2        4,840 x 1.35 x 0.27 um
Other cells                    1,655 um2        19,160 x 0.32 x 0.27 um
Macros                         1,405 um2        5 x 8.36 x 33.6 um
Cells and macros               4,824 um2
Core at 53%                    9,102 um2        4,824 / 0.53
Core height                    55.08 um         sqrt(9,102 / 3), 204 rows
Core width                     165.24 um        9,102 / 55.08, 3,060 sites
Utilization                    53.0%            4,824 / (165.24 x 55.08)
Outline width                  167.0 um         Core and 2 x 0.864 um
Outline height                 57.2 um          Core and 2 x 1.08 um
=============================  ===============  ===========================

The mean width of 0.32 um for the logic cells, hold buffers included, is
an estimate for a mix of gates, XOR trees and buffers at the 0.27 um row
height. The core is inset from the outline by 0.864 um on the west and
east and by four rows on the north and south, which keeps the pins and
their buffers clear of the edge. Positions below are given from the
core's south-west corner.

8.2 Slice placement
-------------------

The data flow runs west to east. In its upright orientation the slice's
south edge faces the spine. The regions of the slice are given in the
following table. They guide placement and are not fences.

======================  ================  ==================================
Region                  x (um)            Contents
======================  ================  ==================================
West band               0 to 30           Link register, CRC, stamper
Macro row               30 to 102         Five macros and their channels
South band              30 to 102         Flit path past the macros, y below
                                          20.4 um
East band               102 to 165        Elastic buffer, output stations
======================  ================  ==================================

The five macros stand upright in flit column order, westmost first, flush
with the north edge of the core, with their pins facing west. Each macro
follows its 6 um channel, a slot of 14.36 um, and five slots fill x 30 to
about 102 um. A channel contains the macro's collar, write register, read
register and about five hold buffers for each macro input, about 100 um2
of cells in all. The 1 um keep-out around each macro leaves 134 um2 of
rows in a channel, which these cells fill to about three quarters, so the
compare logic can spill into the south band. Flush placement leaves no
thin strip of rows between a macro and the core edge, where rows would get
no tap cell. The macros are 33.6 um tall and leave a south band of
20.4 um. Because the macros block M1 to M4 only, the flit also crosses the
macro row on M5 and M6.

Mirroring the slice about the x axis (MX) keeps the pins of each macro on
the west, facing its channel.

From release 1.4 the registers of ``merge_announce`` and
``merge_credit``, with the inverter between each and its pin, stand in
the two rows along the south edge, ending at the pin's x. They are put
there after the first placement, so that the chains are stitched through
them where they stand, and held through the timing-driven placement. The
tile's announce path then starts at the pin, and the wire inside the
slice moves to the register's input, where the slice's own paths have
room at 909 ps. Release 1.3 placed the announce register 52 um west of
its pin.

8.3 Slice pins
--------------

Link and row pins sit in bit order on M4 alone, because a mirrored copy at
the tile can keep the pins of one horizontal layer on its track grid but
not those of both M4 and M6. The other pins sit on the south edge on M5,
with the merge pins towards the east near the output stations, the scan
pins at the west end and ``core_clk`` at the middle. The north edge has no
pins. The pin counts against the tracks of each edge of the core are given
in the following table, at the track pitch of 0.048 um on M4 and M5.

======  ======  ======  ========  =======  ====================
Edge    Length  Layer   Tracks    Pins     Use of the tracks
======  ======  ======  ========  =======  ====================
West    55 um   M4      1,147     323      28%
East    55 um   M4      1,147     323      28%
South   165 um  M5      3,442     130      3.8%
======  ======  ======  ========  =======  ====================

The west edge holds ``link_flit`` (320), ``link_valid``, ``link_credit``
and ``link_ready``, and the east edge the matching row pins. The south edge
holds the merge pins (3), the csr bus (77), the bist pins (19),
``core_clk``, ``core_rst``, ``scan_enable`` and 28 scan pins at 14
chains.

8.4 Tile outline
----------------

The tile is a column with the spine across its middle. Slices 0 to 3 are
placed upright from the north edge down to the spine, and slices 4 to 7
mirrored (MX) below it. The slices' pin edges then face the spine, and
slice order runs north to south on both edges. The outline is derived in
the following table from the planned slice outline, and it follows the
frozen slice outline by the same sums.

=========================  ======  ========================================
Item                       um      Basis
=========================  ======  ========================================
West and east margins      12.1    2 x 6.048, the tile's port buffers
Slice width                167.0   Section 8.1
Tile width                 179.1
Slices                     457.9   8 x 57.24
Channels between slices    64.8    6 x 10.8 (40 rows each)
Spine strip                23.8    23.76 (88 rows), between slices 3 and 4
Core inset                 2.2     2 x 1.08, north and south
Tile height                548.6
=========================  ======  ========================================

The channels are 10.8 um wide, inside the limit of 12 um. Each holds the
south-edge pin escapes of one slice, the repeaters of the spine buses that
cross it and the clock trunk buffers. The channel nearest the spine
carries the most, about 400 buffers (an estimate), which fill under 3% of
its area. The width is therefore set by the pin escapes rather than by
cells.

The spine strip lies directly between the pin edges of slices 3 and 4. Its
logic is fenced in the strip, 1 um clear of the slices, and holds about
4,000 cells at under 20% utilization. The strip's height is set by the
tile's west-edge pins at the spine, and the free rows take the buffers of
the release and csr fanout. The port buffers fill about 10% of the 6 um
margins.

8.5 Tile pins
-------------

Link pins sit on the west edge and row pins on the east edge on M4, each
facing the slice pin it feeds, so the bit order follows each copy. The
register, scan, BIST, clock and reset pins sit on the west edge at the
spine on M4 and M6. The counts are given in the following table, with
C = 113 chains at ``EB_DEPTH`` 6.

=================  ======  ========  ==============  ======  ==================
Group              Edge    Length    Tracks          Pins    Use of the tracks
=================  ======  ========  ==============  ======  ==================
Link, each slice   West    55 um     1,147           323     28%
Row, each slice    East    55 um     1,147           323     28%
Spine              West    23.76 um  495 + 371       319     37%
=================  ======  ========  ==============  ======  ==================

The spine's 319 pins are the register port (83), the four bist pins,
``scan_enable``, ``scan_mode``, the four clock and reset pins and 2C scan
pins. Spine buses reach the farther slices on M7 over the nearer ones.

9 Clock tree
============

``core_clk`` enters at the spine on the west edge. A trunk runs from the
root in the middle of the spine strip to the clock pin at the middle of
each slice's pin edge, on M7 over the nearer slices. The root, the leg
buffers beside it and their pads are members of the spine's fence, so
they stay in the spine. A leg that crosses two or three slices has one
repeater, in the channel nearest halfway to its slice's pin, and the
other legs have none. The trunk legs are given in the following table,
measured from the middle of the spine strip.

=====================  ========
Slices                 Leg (um)
=====================  ========
3 and 4                12
2 and 5                73
1 and 6                135
0 and 7                197
=====================  ========

Each slice leg and the leg of the spine's tree carry pad buffers that
bring the mean register arrival of the spine and of every slice to one
value at SS and at FF. A slice's arrival is its pin's arrival plus the
slice's mean register latency at that corner, which is written beside
its timing views. The legs to the near slices are mostly pads and those
to the far slices mostly wire, and the two scale apart between the
corners, so the pads are chosen from three threshold flavours to suit
both. The target is the earliest pair of arrivals at SS and FF that
leaves every group within 4 ps, since each ps of arrival is charged the
5% derate at every boundary and port, so the latest leg takes no pad.
From release 1.4 the target search counts a group without pads as able
to take no delay or at least one pad's 12 ps, never a delay between:
at 909 ps it had set its target where the outer legs 0 and 7 needed
about 7 ps, and the pad that each then took left the arrivals 17 ps
apart at FF.
The clock stage sets the pads on placement estimates and the ECO stage
again on the extracted layout. The registers on both sides of a slice
boundary then see the same mean arrival, within 15 ps, and the port
budgets of section 11 count from it.

The slice's tree is built from BUFx8 to BUFx24 cells in clusters of 30
sinks. The macros' ``rclk`` and ``wclk`` pins hang on the slice's
register tree, not on a separate macro tree, which would clock them well
before the flops around them. Each macro has a buffer of its own, fed
from the level of the tree that brings its pins nearest 30 ps ahead of
the mean arrival at FF (about 55 ps at SS). The macro inputs need 50 ps
of hold, which this lead covers, while the writes and the read enable
keep over 200 ps of setup at SS and the read into the read register
gains the same time. ``cfg_clk`` has a separate small tree in the
spine.

10 Power grid and IR drop
=========================

10.1 Grid
---------

The grid layers of both levels are given in the following table.

=======  ===========  =======================================================
Level    Layers       Use
=======  ===========  =======================================================
Slice    M1, M2       Rails along the rows
Slice    M5           Straps, and straps over each macro joined to its M4
                      supply stripes
Slice    M6           Straps, which are the slice's supply pins
Tile     M7           Straps joined to the slices' M6 pins and the spine grid
Tile     M8, M9       Straps over the whole die
=======  ===========  =======================================================

M8 and M9 carry no signals. Each holds straps of 1.8 um, in VDD and VSS
pairs every 6 um, which is close to the widest strap that the rules allow
(2 um). The M7 straps are 0.544 um wide, in pairs every 10.8 um, and one
pair crosses the middle of each slice, because the tile's drop analysis
takes a slice's supply current as entering at the middle of its pins.

The tile's supply is modelled as area-array pads of 10 um, VDD and VSS
alternating on a 40 um grid. Each pad feeds the grid at the points where
the M9 straps of its net run under it.

10.2 IR-drop shares
-------------------

The static drop limit is 3% of the supply on each rail. A cell in a slice
sees the drop from the pads to the slice's M6 pins plus the drop inside
the slice. The two levels therefore share the limit as given in the
following table, at the typical supply of 0.7 V at which the drop is
judged.

=======  ======  ========  ==============================================
Level    Share   Drop      Path
=======  ======  ========  ==============================================
Slice    0.5%    3.5 mV    From the slice's M6 pins to its cells
Tile     2.5%    17.5 mV   From the pads to the slice pins and spine cells
Total    3.0%    21 mV
=======  ======  ========  ==============================================

The drop inside a slice is expected near 0.2%. At the planned density of
about 2.6 W/mm2, single feed points 40 um apart were estimated at about
2.8%, over the tile's share, which is why each pad feeds several points
(Tupungato-WSI design review, row R5). With 1.6 um straps every 20 um on
M8 and M9, the routed tile dropped 6.9%, and the straps above were sized
from that run (Tile sign-off, section 3).

10.3 Macro power
----------------

Each macro is counted at 3 mW, which gives 15 mW of macro power in a slice
and 120 mW in the tile. The macro's Liberty view carries internal power of
1.345 pJ a clock edge on two clocks and its leakage, about 5.5 mW at 1
GHz, which sign-off would add to the 3 mW. The sign-off configuration
therefore names a copy of the view without its power groups, which a
project script writes at run time. The copy is for the typical corner
only, as the original is. Timing and its 10% derate are then unchanged.

10.4 Power at the 1.1 GHz grade
-------------------------------

The logic's dynamic power follows the clock, while each macro counts
3 mW at both grades. On release 1.3's layouts at 909 ps the slice drew
26.56 mW, of which 11.49 mW logic, and dropped 0.471% on VDD, at the
north row above the macro columns (Baseline of the 1.1 GHz grade
record). The tile's run counts each slice at its own power, so its drop
grows with the slices' by about 4%, to about 2.33% against the 2.5%
share. The slice's M6 pins and the tile's straps stay, so the LEFs do
not change, and the release run measures both drops against their
shares.

The first slice layout at 909 ps dropped 0.73% on VDD, at the north end
of the channel between macro columns 0 and 1. Beside a macro's keep-out
the VDD strap of an M5 pair can stop at the south band, cut by the macro
grid, so the rows of a channel east of its last full-height VDD strap
are fed along the M1 and M2 rails alone, and the rows north of the last
M6 VDD strap lie at the far end of that path, where the macro's clock
buffer and the collar logic sat. The floorplan keeps those rows free of
cells from half a pitch east of that strap to the row-end tap cells:
x 48.606 to 49.950 um in the channel of column 1 and a strip of 0.59 um
in that of column 0, each from y 47.52 um to the core's top.

11 Timing budgets
=================

11.1 Port budgets
-----------------

The slice's port budgets count from the mean clock arrival at the
registers and are given in the following table as the delay outside the
slice, for each speed grade. For the link and row ports, each budget is
the tile's port delay plus 50 ps for the tile's port buffer and the wire
across the 6 um margin, at both grades, since the tile's own budgets are
the world's outside it. The other ports face the spine, whose part of
each path is the outside budget. Test ports get 40% of the period. Flat
timing of both levels confirms the sums.

======================================  =======  =======  ==================================
Slice port                              909 ps   1,000    Made up of
                                                 ps
======================================  =======  =======  ==================================
link_flit, link_valid (in)              450 ps   450 ps   Tile input delay 400 ps, tile 50 ps
link_credit, link_ready (out)           500 ps   500 ps   Tile output delay 450 ps, tile 50 ps
row_flit, row_valid, row_ready (out)    600 ps   600 ps   Tile output delay 550 ps, tile 50 ps
row_credit (in)                         550 ps   550 ps   Tile input delay 500 ps, tile 50 ps
merge_release (in)                      400 ps   350 ps   Spine register and wire
merge_announce, merge_credit (out)      670 ps   600 ps   Wire, release decision and setup
csr\_ and bist\_ inputs                 400 ps   400 ps   Spine register and wire
csr\_ and bist\_ outputs                590 ps   400 ps   Wire, status read and spine register
core_rst (in)                           400 ps   400 ps   Spine register and wire
scan_enable, scan_in (in), scan_out     364 ps   400 ps   40% of the period
(out)
======================================  =======  =======  ==================================

The 1,000 ps set is release 1.3's. The 909 ps set was derived on release
1.3's layouts timed at 909 ps (Baseline of the 1.1 GHz grade record).
For each spine-facing crossing, the slice's part U is the period less
the budget, the 30 ps uncertainty and the slice's slack, and the whole
path's slack Z is the tile's. The new outside budget is the period less
30 ps, U and half of Z, rounded down to 10 ps, so that the two levels
share the path's slack:

- ``merge_release``: U = 443.7 ps, Z = +63.0 ps, so 403.8 ps and 400 ps.
- ``merge_announce`` and ``merge_credit``: U = 207.5 ps, Z = -10.9 ps,
  so 676.9 ps and 670 ps. The slice then had +1.5 ps, which the
  announce register beside its pin (section 8) brings to about +72 ps.
- ``bist_fail`` and the csr outputs: U = 279.3 ps for ``bist_fail``,
  Z = +6.1 ps, so 596.7 ps and 590 ps. ``csr_rdata`` and ``csr_ready``
  had more slack on both sides and take the same budget.
- The csr, bist and ``core_rst`` inputs had positive slack on both sides
  (at least +19.4 ps at the tile and +90.2 ps at the slice) and keep
  400 ps.

The sign-off configuration of the slice lists the smaller budget of the
two grades for each port, which the constraints of both reach.

``core_rst`` is registered at the slice pin and fanned out from there to
about 4,800 synchronous resets. ``csr_ready`` and ``csr_rdata`` come from
registers, and no csr path passes through a slice.

11.2 Critical paths
-------------------

The paths that set the slice and spine budgets are given in the following
table. Figures resting on the macro's typical-only view are estimates.

==============  ===================================================================
Path            Content
==============  ===================================================================
Release         Spine release register, up to 216 um of repeated wire, then about
                321 enables a slice through the output stations' clock gates, in
                one cycle to about 2,600 enables in the tile
Announce        Slice register at the south edge, wire to the spine, the release
                decision and the release register
Read enable     ``merge_release`` at the slice pin, the read rule, and the ``ren_in``
                pins of five macros with 55 ps of setup (estimate)
Macro read      218 ps of access, 240 ps with the 10% derate (estimate), and the
                channel wire into the read register, with no logic between
Macro inputs    50 ps of hold at each corner (estimate), about five hold buffers
                on each input
==============  ===================================================================

The read enable has 620 ps inside the slice after the 350 ps outside and
30 ps of uncertainty at 1,000 ps, and 479 ps after the 400 ps outside at
909 ps. The macro read path leaves about 650 ps of slack at 1,000 ps
(estimate). Release and announce must close at the slow corner with scan
flops, clock gates, the derates and the setup uncertainty.

At the tile, the announce and credit wires from the slices' pins to the
merge are built by the repair from the platform's full-size buffers. The
tile bars the ``xp`` cells from setup and slew repair at every stage, as
the slice does, and frees the R-flavour delay cells for hold repair
alone. In release 1.3 only the tile's placement barred them, and its
later repair built slice 0's 300 um announce wire partly from SL delay
cells, 477 ps of wire and repeaters at 909 ps.

11.3 Paths between the clocks
-----------------------------

core_clk and cfg_clk are asynchronous. At 1,000 ps ten core_clk periods
fill one cfg_clk period, so the timer's edges between them lined up; at
909 ps they share no edge within reach, and every path between them
needs a bound of its own. Each is given in the following table with its
reason. Each bound is set with ``set_max_delay -ignore_clock_latency``
and ``set_false_path -hold``, and is one core_clk period of the grade.

============================  ===========  =====================================
Path                          Modes        Reason for the bound
============================  ===========  =====================================
bist_start, core_rst_n and    all          Asynchronous inputs into
cfg_rst_n                                  synchronizers
Request and acknowledge       all          Level into a two-flop synchronizer:
levels of the register                     arriving within a cycle, it is seen
handshake                                  at the next edge and acted on two
                                           edges later
Held request, read data       all          Sampled only behind the other side's
                                           synchronized level, at least a cycle
                                           after it settles
scan_in into the spine        func, mbist  scan_enable is low, so the SI pin is
chain's first cfg_clk flop                 not loaded; the bound holds the link
                                           to a functional wire's length
Lockup latch into the first   func, mbist  As above
core_clk flop of the chain
============================  ===========  =====================================

In shift both clocks run at 10 ns in phase, and the chain's two links
are timed as they are. The two chain bounds are the only exceptions of
some modes alone; the constraints list them in ``mode_exceptions``, and
the layout stages, which read several modes in one session, take them
back before reading the next mode.

12 Sizes
========

The requirements estimate a slice at about 24,000 cells as placed, the
tile level at about 12,000 and the whole tile at about 204,000. The slice
has the estimated number of flops, so its function is complete, but it
places at 0.57 of the estimated cells. The plan is therefore corrected to
the counts below, and nothing is added or removed to meet a size. Counts
are of standard cells, without macros, slice blocks, taps and fillers.

The counts come from two reports. ``make unit-sizes`` at commit 59efe6c
synthesizes each level a second time with every module border kept and
counts the cells of each RTL unit (RTL of commit c8f13a6, ``EB_DEPTH``
6). ``make layout-cells`` compares each level's synthesized netlist with
its final layout, in the build of commit 51970ce for release 1.0 and of
commit 61b617a for release 1.2.

12.1 Estimate and corrected plan
--------------------------------

The estimate and the corrected plan are given in the following table.
The corrected figures are rounded to the hundred, and sections 12.2 to
12.4 give the counts behind them. Release 1.2 took out most of the hold
buffers (section 9 and the Power and area recovery record), so the plan
is corrected by the buffers taken out. No function was cut and nothing
was added to meet a size.

================================  ========  =========  ===========================
Quantity                          Estimate  Corrected  Basis of the correction
================================  ========  =========  ===========================
Slice cells as placed             24,000    13,800     11,488 synthesized, 2,301
                                                       added by the layout
Slice flops at EB_DEPTH 6         4,840     4,802      Synthesized slice
One elastic buffer entry          700       460        Synthesized slice at depth
                                                       4 against depth 6
Slice hold buffers                2,000     400        Final slice layout
Spine cells                       4,000     1,900      Synthesized tile level
Spine flops                       350       356        Synthesized tile level
Tile port buffers                 5,200     5,500      Final tile layout
Tile repeaters, trunk and repair  2,800     3,100      Final tile layout
Tile hold buffers                 none      100        Final tile layout
Tile level cells                  12,000    10,500     1,907 synthesized, 8,590
                                                       added by the layout
Whole tile                        204,000   120,900    8 x 13,800 + 10,500
================================  ========  =========  ===========================

The release 1.2 build measures 13,789 cells a slice, 10,497 at the tile
level and 120,809 for the whole tile. Release 1.1 measured 15,467,
11,587 and 135,323, of which 2,098 a slice and 817 at the tile level were
hold buffers.

From release 1.3 each level also carries spare cells (section 15), which
serve no function and are counted apart. The planned sizes do not change
for them. The design's cells and the spares of the release 1.3 build are
given in the following table.

==========  ============  ======  ====  ============  ===============
Level       Design cells  Spares  Ties  Hold buffers  Spares, share
==========  ============  ======  ====  ============  ===============
Slice       13,881        270     30    472           1.95%
Tile level  10,325        216     63    235           2.09%
Whole tile  121,373       2,376   303   4,011         1.96%
==========  ============  ======  ====  ============  ===============

12.2 Slice units
----------------

The cells of each slice unit, with every module border kept, are given
in the following table. Clock gate and macro wrappers are counted in the
unit that holds them. The last two rows reconcile the sum with the flat
netlist that the layout uses.

=============================  ======  =====  =====  =========  =======  =====
Unit                           Cells   Flops  Gates  Inverters  Buffers  Logic
=============================  ======  =====  =====  =========  =======  =====
link_receiver                  647     322    0      323        0        2
crc_checker                    2,887   787    2      827        0        1,271
sequence_stamper               1,555   290    16     355        304      590
staging_buffer                 172     40     0      60         0        72
memory_collar, five            2,117   725    10     690        5        687
elastic_buffer                 3,293   1,936  6      35         2        1,314
output_station, two            1,290   642    2      644        0        2
credit_return                  44      11     0      10         0        23
slice_registers                383     94     0      94         0        195
wsi_slice, own registers       19      2      0      2          15       0
Sum with borders kept          12,407  4,849  36     3,040      326      4,156
Shared in the flat netlist     -954    -48    0      -545       -310     -51
Synthesized slice              11,453  4,801  36     2,495      16       4,105
=============================  ======  =====  =====  =========  =======  =====

The kept borders cost 954 cells that the flat netlist does not have. The
48 flops are the incoming sequence field, 16 bits in each of the link
register and the two CRC stage registers, which the flat build removes
because the stamper overwrites that field. The stamper's 304 buffers
carry the unchanged flit bits from its input port to its output port. The
inverters follow the flops, which have only an inverted output, and the
flat build folds 545 of them into the logic that reads the flop.

12.3 Tile level units
---------------------

The cells of each unit of the tile level are given in the following
table, counted in the same way. The synchronizers are counted in the
units that hold them, the two reset synchronizers in ``wsi_spine``.

=============================  ======  =====  =====  =========  =======  =====
Unit                           Cells   Flops  Gates  Inverters  Buffers  Logic
=============================  ======  =====  =====  =========  =======  =====
backpressure_merge             917     136    0      232        0        549
bist_controller                149     23     0      37         3        86
register_port                  253     83     0      86         0        84
register_bridge                428     91     0      98         0        239
spine_registers                122     0      0      8          9        105
wsi_spine, own registers       54      23     0      24         4        3
Sum with borders kept          1,923   356    0      485        16       1,066
Shared in the flat netlist     -16     0      0      -1         -13      -2
Synthesized tile level         1,907   356    0      484        3        1,064
=============================  ======  =====  =====  =========  =======  =====

12.4 Cells added by the layout
------------------------------

The cells that the layout adds to each level's synthesized netlist are
given in the following table, by class, for release 1.2 and release 1.0,
whose layouts release 1.1 kept with 16 cells added to the slice. Scan
flops replace the synthesized flops one for one (4,802 in the slice and
349 at the tile level in release 1.2), and 899 and 703 cells are resized
or change threshold voltage, so neither changes the count. Taps (1,912
and 7,642) are not counted.

================================  =======  ==========  =======  ==========
Class                             Slice    Tile level  Slice    Tile level
                                  1.2      1.2         1.0      1.0
================================  =======  ==========  =======  ==========
Synthesized cells                 11,488   1,907       11,453   1,907
Port buffers                      +758     +5,467      +759     +5,459
Clock tree buffers                +194     +55         +188     +87
Hold buffers                      +391     +54         +2,098   +817
Repair buffers and repeaters      +734     +3,022      +701     +3,322
Logic rebuilt by timing repair    +32      +118        +18      +131
Tie cells                         +319     +2          +319     +2
Scan lockup latch                 0        +1          0        +1
Synthesized cells removed         -127     -129        -85      -139
Placed cells                      13,789   10,497      15,451   11,587
================================  =======  ==========  =======  ==========

The slice's tie cells hold the macros' write masks at one. In release
1.2, 358 of the slice's hold buffers lie in chains that end at a flop's
data input, 21 at a scan input and 12 at logic. Each ``link_flit`` input
has one, most of them delay cells. The tile level's clock tree buffers
include the trunk and its balancing pads.

12.5 Causes of the difference
-----------------------------

The flops match the plan, so the estimate was high in the cells around
them. At ``EB_DEPTH`` 4 the estimate leaves 19,200 cells for the units
other than the elastic buffer (24,000 less 2,000 hold buffers and four
entries of 700), which hold 2,920 flops, or 6.6 cells a flop. These
units hold 2,913 flops with their borders kept and take 9,114 cells,
3.1 a flop.

Most of the slice is plain flit registers. Of the 4,801 flops, 4,112
hold flit bits in the link register, the two CRC stages, the collars'
write and read registers, the six buffer entries and the two output
stations. Such a register needs one clock gate and at most one inverter
a bit, and no other logic, so an output station is 645 cells for 321
flops.

The CRC-32 of the 256-bit payload is the largest block of logic. Its
matrix has 3,976 terms, which a tree of two-input XOR gates with no
shared terms would build from about 3,940 gates. The checker has 1,082
XOR cells instead, because terms common to several CRC bits are built
once, and 593 of them are full adders whose sum serves as a three-input
XOR and whose carry is unused. With its stage registers the checker comes
to 2,887 cells.

The elastic buffer is 3,293 cells at depth 6. The trial synthesis
(Trial synthesis and placement, section 2) gave the slice 912 more cells
at depth 6 than at depth 4, so an entry costs about 460 cells with its
share of the head multiplexer, against 700 estimated. The hold buffers
came to 2,098 against 2,000 in release 1.0, and to 391 in release 1.2,
once the macros were clocked ahead of their write registers and the hold
repair took delay cells. At the tile level the spine synthesizes to
1,907 cells against 4,000, the port buffers and repair cells are near
the estimate, and the hold buffers, which it did not count, were 817 in
release 1.0 and 54 in release 1.2, for 10,497 cells.

``EB_DEPTH`` was to be set within 2 to 6 to bring the placed slice
nearest 24,000 cells. It is set at 6, the deepest accepted, and the
slice still places at 0.57 of the estimate. The outline and the chain
length follow from the measured area and flop counts. The sign-off cell
ceilings are 48,000 for the slice and 24,000 for the tile level, twice
each estimate, because synthesis settings alone can move a count by
half.

Flops and clock buffers are RVT and logic is LVT. SLVT is used on critical
paths only, at most 35% of the cells. RVT stays among the flavours,
because the port driver assumed at all ports is BUFx4_ASAP7_75t_R.

13 Verification
===============

The reference model and the self-checking tile testbench are written from
this specification and the interface specification. The bench's figures,
which the sign-off goals judge, are given in the following table.

====================  =========  ==============================================
Figure                Limit      Definition
====================  =========  ==============================================
flits_per_kcycle      >= 1,000   Fewest flits any slice delivers in 1,000
                                 consecutive cycles of the sustained workload
latency_cycles        <= 12      Longest west-to-east latency in that workload,
                                 with credit on all rows
bist_cycles           <= 3,000   From the sampled rising edge of bist_start to
                                 bist_done
====================  =========  ==============================================

Because the bench cannot override parameters, a project script runs the
workload at each ``EB_DEPTH`` from 2 to 6 and holds each depth to the
first two limits. The link and release rules are model-checked, and the covering
test of each review finding is given in the Tupungato-WSI design review.

The two drills of section 16 have a bench run each (``crc_seen`` and
``map_lock``), which the drills' patches add to copies of the bench and
the reference model. Each run fails on the released sources and passes
on the drilled ones. ``make drill-cases`` runs the slice drill's, since
the tile drill is not built on the present tile (section 16).

From release 1.1 the bench and the reference model also hold the
overrun rule of section 3.5. A twelfth run reads the case files of
``tests/cases/overrun``, each a sender that spends its credits, a
register access or a meeting of the interface specification, section
4.3, and checks the tile against the model cycle by cycle in each case.

14 RTL freeze
=============

The RTL was frozen at commit c8f13a6, with ``EB_DEPTH`` 6 and fourteen
scan chains a slice, and the outlines below were fixed from it. Release
1.1 left the frozen sources as they were. Its overrun change was a patch
under ``eco/overrun``, which make applied to a copy, and a change file
on the released slice layout. Later releases keep the outlines. The
drills of release 1.3 are patches under ``eco/crc-seen`` and
``eco/map-lock`` on copies of the sources. Later changes to the RTL
need a reason from a report, a review or a failing test, and the
register bridge of release 1.6 (section 5.2) is spine logic, placed at
the tile level, so it leaves the slice as it was. The measured outlines
are given in the following table.

===============  ===============  ===============  ===========  =====================================
Level            Die (um)         Core (um)        Area (um2)   Basis
===============  ===============  ===============  ===========  =====================================
Slice            150.768 x 50.76  149.04 x 48.6    7,653        53% of 2,078 um2 of synthesized
                                                                cells, 350 um2 of scan growth and
                                                                1,404.5 um2 of macros
Tile             162.864 x 496.8  --               80,911       eight slices, 10.8 um channels, a
                                                                23.76 um spine strip and the margins
===============  ===============  ===============  ===========  =====================================

The slice places at 54.7% and routes at 56.6% utilization in release
1.2 (57.8% in release 1.0, with 2,098 hold buffers), since the clock
tree, timing repair and hold buffers come after the outline is fixed.
Both outlines are smaller than the planned ones because the slice
measures about 13,800 cells as routed against the estimated 24,000.

15 Spare cells
==============

Both levels carry spare cells, so that a fix found after the base layers
are made can be made in the metal masks alone. The spares serve no
function of the release. Every size, cell count and hold buffer figure
counts them apart from the design's cells, and the planned sizes of
section 12 do not change for them.

15.1 Kinds
----------

The kinds are taken from the functions that each level's netlist already
uses, at drive strengths that the flow allows, so that a fix maps onto
its own kind of logic. The platform bars the ``xp`` cells, so a function
that the tile level uses only in an ``xp`` size (two-input NAND, AOI and
OAI) takes the smallest allowed size. The kinds are given in the
following table.

=========  =====================  ===========================================
Kind       Cell                   Use
=========  =====================  ===========================================
flop       SDFHx1_ASAP7_75t_R     Register on the ungated ``core_clk`` tree
cfgflop    SDFHx1_ASAP7_75t_R     Register on the ``cfg_clk`` tree, tile only
inv        INVx2_ASAP7_75t_R      Inverter, also the select's complement
buf        BUFx2_ASAP7_75t_R      Buffer or delay
nand2      NAND2x1_ASAP7_75t_R    Two-input NAND
nor2       NOR2x1_ASAP7_75t_R     Two-input NOR
aoi21      AOI21x1_ASAP7_75t_R    AND-OR-invert
oai21      OAI21x1_ASAP7_75t_R    OR-AND-invert
xor2       XOR2x2_ASAP7_75t_R     Two-input XOR
xnor2      XNOR2x2_ASAP7_75t_R    Two-input XNOR
select     AO221x1_ASAP7_75t_R    Two-way select with an inverter (the third
                                  term stays low), or a plain AND
=========  =====================  ===========================================

Every input of a spare is held low by a ``TIELOx1_ASAP7_75t_R`` tie cell
of its cluster, and every output is left open. The spares are
``dont_touch``, so no repair, resizing or scan stitching uses them. The
spare flops are the exception, because the tree builder must take their
clock pins onto its leaves. Each hangs on the ungated tree of its own
clock, since an unclocked register would fail the ``constrained`` check,
and none is on a scan chain. A spare is named
``spare_CLUSTER_KIND_INDEX`` and a tie cell ``spare_CLUSTER_tie_INDEX``.

15.2 Clusters and count
-----------------------

The spares stand in clusters, and a complete cluster holds every kind of
its level. The cluster contents are given in the following table.

=========================  ==========================================  =====  ====
Cluster                    Spares                                      Count  Ties
=========================  ==========================================  =====  ====
Slice                      flop 1, inv 3, buf 2, nand2 2, nor2 2,      18     2
                           aoi21 2, oai21 2, xor2 1, xnor2 1,
                           select 2
Spine                      as the slice, and cfgflop 1                 19     2
Channel group (tile)       inv 1, buf 1                                2      1
=========================  ==========================================  =====  ====

The count is about 2% of each level's cells. Release 1.2 placed 13,789
cells a slice and 10,497 at the tile level, so 2% is 276 and 210. The
slice has 15 clusters, or 270 spares (1.96%), and the tile level six
spine clusters and 51 channel groups, or 216 spares (2.06%). Both are
above the floor of 1.5%.

Each flop of a level lies within 30 um (Manhattan, centre to centre) of
every member of one complete cluster, and each standard cell within
40 um of a spare inverter and of a spare buffer. The places are given in
the following table (centres in um).

=====================  ======================================================
Level and area         Clusters
=====================  ======================================================
Slice, west band       c00 (9.0, 12.7), c01 (9.0, 38.1), c02 (27.0, 12.7),
                       c03 (27.0, 38.1)
Slice, under macros    c04 (44.0, 8.0), c05 (70.0, 8.0), c06 (96.0, 8.0)
Slice, macro channels  c07 (48.1, 36.0), c08 (62.4, 36.0), c09 (76.6, 36.0),
                       c10 (91.1, 36.0)
Slice, east band       c11 (114.0, 12.7), c12 (114.0, 38.1), c13 (138.0,
                       12.7), c14 (138.0, 38.1)
Spine registers        s0 to s2 at x 9, 23 and 37, 6 um below the spine's
                       middle, s3 to s5 at the same x, 6 um above it
Spine, east part       groups hs0 to hs2 at x 65, 105 and 145 on its middle
Slice channels         groups hCa to hCd at x 25, 65, 105 and 145 on the
                       middle of channel C (0 to 5 from the south)
Pin columns            groups w00 to w11 and e00 to e11 in the middle of the
                       west and east columns, at y 20 + 40 k
=====================  ======================================================

The collar registers at the north ends of the channels between macro
columns are about 32 um from the west band and 41 um from the east band,
so those channels have clusters of their own. At the tile level the
legalizer treats the spine's region as a fence for any cell outside its
group, so the spine's spares join that group, as the clock trunk's cells
do. The spine's clusters stand among its registers. Clusters further east
along the spine lengthened the spine's clock tree, to which every slice
leg is padded, and a first layout with three of them there put the
balance target at SS 27 ps later.

15.3 Placement and headroom
---------------------------

The spares are placed after the timing-driven global placement and
before the clock tree, each cluster as a block of rows around its place,
and the legalizer takes them from there. The spare flops spend part of
the headroom that the targets leave. A flop on the tree costs about
1.6 uW at the TT workload (Power and area recovery record, section 7),
so the slice's 15 cost about 0.024 mW of the 0.14 mW under the slice's
bound, and the whole tile's 126 core_clk spares about 0.2 mW of the
0.96 mW under the whole tile's bound (88.5 mW against
8 x 10.455 + 3.900). The 15 flops are 0.3% of the slice's registers and
join leaves that the tree builds anyway.

15.4 Metal-only fixes
---------------------

A fix is made by ``make metal-eco-slice METAL_ECO=FOLDER`` or
``metal-eco-tile``. The folder holds the RTL and bench patches and a
change file per level, which names each spare that it takes and wires it
to the released nets, found by the pins of the cells that drive them.
The stage stops if a cell is added, removed, moved, turned or resized. It
routes only the nets whose pins changed and holds every other wire, as
section 16 describes, and writes the DEF, GDS, netlist and views. Because
timing repair may swap the two inverters of a pair, which keeps their
names but not their polarity, every signal that a change file reads is
traced in the final netlist, and a register's output is preferred.

16 Metal-only drills
====================

Two drills prove the metal-only stage of section 15.4, one on each
level. Each is a real change with a test of its own, made on a copy of
the sources, and neither is function of any release. Each changes only
metal and via layers, adds, moves and removes no cell, and is signed
off against its level's released layout as the start of a frozen check.
The tile drill names cells of the tile laid out for releases 1.3 to 1.5
and is built on that layout alone, at commit 1c1f71a, since the tile of
release 1.6 was laid out again for the register bridge of section 5.2.
The slice drill is built on every release's slice.

16.1 CRC_SEEN
-------------

The slice drill adds ``STATUS`` bit 18, ``CRC_SEEN``, a flag of the CRC
drops that ``DROP_COUNT`` counts. Its next state is

    CRC_SEEN' = not reset and (drop or (CRC_SEEN and not clear)),

where ``drop`` is the stamper's decision to drop a flit for a CRC
failure, taken at the edge at which ``DROP_COUNT`` counts it, also once
``DROP_COUNT`` has saturated, and ``clear`` is a registered ``STATUS``
write with data bit 18 high, which acts as ``OVERRUN``'s clear does
(section 3.5). The flag is reset by a core reset and read in ``STATUS``
bit 18. The outcome where requests meet on it is given in the following
table.

=============================================  ==============================================
Meeting                                        Outcome
=============================================  ==============================================
An overrun flit whose CRC also fails           It is discarded as an overrun, is not counted
                                               in DROP_COUNT and does not set CRC_SEEN.
A counted drop and a STATUS write with bit     The drop wins and CRC_SEEN is set.
18 high at the same edge
A STATUS write with bit 18 low                 CRC_SEEN is kept.
A STATUS read and a counted drop at the        Either order. The read returns bit 18 from
same edge                                      before or after the drop, and every later
                                               read returns 1 until CRC_SEEN is cleared.
A counted drop with DROP_COUNT saturated       CRC_SEEN is set.
=============================================  ==============================================

The change takes twelve spares of cluster c02 beside the register block,
the flop among them, and forms the drop again from the CRC check's
register and the arrival term, as the drop register's own input is
routed on M5 and M6.

16.2 MAP_LOCK
-------------

The tile drill adds ``GROUP_MAP`` bit 31, ``MAP_LOCK``. A ``GROUP_MAP``
write with bit 31 high writes the map, as every unlocked write does, and
sets the lock. While the lock is set, every ``GROUP_MAP`` write is
ignored, the map and the lock stay as they are, and only a core reset
clears the lock and restores the reset map. A cfg_clk reset alone keeps
it. The lock reads back in ``GROUP_MAP`` bit 31. The change takes seven
spares of the spine clusters s3 and s4. The map's write enable already
holds the core reset, and the hold term of every map bit is the NOR of
the reset and that enable, so moving the enable's loads onto the enable
gated by the lock gates both terms of every bit.

16.3 Held layers
----------------

The changed nets route on M2 to M6 in the slice and below M7 at the
tile, so the layers above them keep every shape. ASAP7's cell pins lie
on M1, so every pin that a change connects takes a new VIA12, whose
enclosure is on M1, and M1 cannot be held. A released net that gains a
pin is routed again in full, so its old wires leave every layer that it
used. The held layers are V6 to M9 at the slice and V6 to M9 at the
tile. Release 1.3 routed the slice's changed nets below M5 and held V5
and M6 too; on the 909 ps layout the drill's ``crc_match`` net had been
routed on M6, so its rerouted wires left a VIA56 behind, and the slice
now routes on all of its signal layers.

17 Narrow outline
=================

The narrow outline is a derivative of the standard outline of sections
8.1 to 8.5, from the same RTL, netlists, constraints, grade and flow
scripts. The standard outline stays the product that the requirements
specify, at 53% utilization. The narrow outline is its own target at
60%, at the same height, and it changes nothing of the standard one.
Both are built by one flow. ``OUTLINE`` chooses the outline (standard
by default), and each outline builds in its own folder (``build/`` and
``build/narrow/``). Every value that differs between the outlines
stands in one table with a row per outline, ``flow/lib/outlines.tcl``,
which the flow scripts and the checks read.

17.1 Derivation
---------------

The narrow outline keeps the standard's core height and takes its width
from 60% of the same frozen areas. The derivation is given in the
following table, from the slice floorplan log.

=============================  ===============  ==============================
Item                           Value            Basis
=============================  ===============  ==============================
Synthesized cells              2,082.0 um2      The frozen netlist
Scan growth                    350.1 um2        Flops swapped for scan flops
Macros                         1,404.5 um2      5 x 8.36 x 33.6 um
Cells and macros               3,836.6 um2
Core height                    48.6 um          The frozen outline's, 53% at
                                                3:1, on the 2.16 um step
Core at 60%                    6,394 um2        3,836.6 / 0.60
Core width                     131.76 um        6,394 / 48.6 = 131.57, snapped
                                                up to the 0.432 um step
Slice die                      133.488 x        Core and 2 x 0.864 um; 1.08 um
                               50.760 um        north and south
Slice die area                 6,775.9 um2      Lock's goal 6,700 to 6,780
Tile die                       145.584 x        Slice and the two 6.048 um
                               496.8 um         port margins; height as the
                                                standard's
Tile die area                  72,326 um2       Lock's goal 71,580 to 72,330
=============================  ===============  ==============================

The tile keeps its height and its west edge, so each west-edge tile of
the wafer gives back 17.28 um of width and its west side does not
change. The east edge moves west with the die.

17.2 Table of outline values
----------------------------

The values that differ between the outlines are given in the following
table. The standard row is release 1.4's.

===================================  ===========================  ===========================
Value                                Standard                     Narrow
===================================  ===========================  ===========================
Utilization (core over the frozen    53%                          60%
netlist and macros)
Slice west band, core edge to the    30.0 um                      22.4 um
first macro channel
Slice macro channel                  6.0 um                       6.0 um
Slice spare clusters, west band      c00, c01 at x 9.0;           c00, c01 at x 7.0;
                                     c02, c03 at x 27.0           c02, c03 at x 20.0
Slice spare clusters, under the      c04, c05, c06 at x 44.0,     c04, c05, c06 at x 36.4,
macros (y 8.0)                       70.0, 96.0                   62.4, 88.4
Slice spare clusters, channels       c07 to c10 at x 48.1, 62.4,  c07 to c10 at x 40.5, 54.8,
(y 36.0)                             76.6, 91.1                   69.0, 83.5
Slice spare clusters, east band      c11, c12 at x 114.0;         c11, c12 at x 104.4;
                                     c13, c14 at x 138.0          c13, c14 at x 123.6
Tile spine spare groups (x)          65, 105, 145                 65, 105, 135
Tile channel spare groups (x)        25, 65, 105, 145             25, 65, 105, 135
Tile M8 and M9 straps, width and     1.8 and 1.2 um               2.0 and 1.0 um
spacing (pitch 6 um a pair)
===================================  ===========================  ===========================

The west band clusters stand at y 12.7 and 38.1 um in both outlines, as
do the east band's. The macro channel of 6.0 um holds each collar, its
write and read registers and its hold buffers in both outlines (section
8.2); the narrow outline keeps it, since a 5.4 um channel overflowed the
global route beside and over macro columns 3 and 4 (narrow trial
record, section 3).

17.3 Regions
------------

The bands of the narrow slice are derived from release 1.4's placed
slice, counted by cell centre: 758.5 um2 west of the macro row,
666.8 um2 within it and 1,166.3 um2 east of it. At the placer's density
of 0.65 over the 48.6 um core height, the west band needs at least
24.0 um and the east band 36.9 um; with the 67.8 um macro row that is
128.7 um of the 131.76 um core. The rows south of the macros hold about
276 um2 more at 0.65, so part of the east band's logic places there.
The regions are given in the following table, from the core's west
edge.

======================  ================  ==================================
Region                  x (um)            Contents
======================  ================  ==================================
West band               0 to 27.2         Link register, CRC, stamper
Macro row               27.2 to 95.0      Five macros and their channels
South band              27.2 to 95.0      Flit path past the macros, y below
                                          15.0 um
East band               95.0 to 131.8     Elastic buffer, output stations
======================  ================  ==================================

The macros stand at x 29.052, 43.308, 57.564, 72.252 and 86.508 um of
the die, each edge on an M5 track, flush with the north edge of the
core, with their pins facing west. The west band is 3.2 um over its
least width, and the east band 0.14 um under its least width at 0.65;
the placement shows the density that each band reaches (55.6% west,
51.2% in the macro row, 60.8% east, narrow trial record, section 4).
The macro row stands 2.2 um east of the place that gives both bands
their shares at 0.65, because there the rows south of macro column 2,
which carry the read data of columns 0 to 2 and the checked flit east
to the read selects under column 3, left two gcell edges over on M2.
The flit still crosses the macro row on M5 and M6, and the macros' pins
face west in both orientations. The channel corners follow the strap
positions as in the standard outline.

17.4 Pins
---------

The west edge is the standard's, pin for pin. The east-edge pins stand
at the same y on the new edge. The south-edge groups keep their order
and their places as shares of the die width (section 8.3), so they
stand along the shorter edge as given in the following table, centres
in um from the slice's west edge.

======================  ========================  ========================
Group                   Standard                  Narrow
======================  ========================  ========================
Scan pins               1.5 to 7.5                1.4 to 6.7
csr bus                 10.6 to 45.2              9.3 to 40.0
bist pins               49.7 to 67.8              44.0 to 60.1
``core_clk``            75.4                      66.7
``core_rst``            78.4                      69.4
Merge pins              128.2 to 131.1            113.5 to 116.1
======================  ========================  ========================

At the tile, the slices' merge pins thus stand about 15 um further west,
and the announce and release wires from the spine are shorter or as
long. The tile's link pins stay on its west edge, and its row pins move
west with the east edge, at the same y. The tile's register, scan,
BIST, clock and reset pins at the spine stay on the west edge.

17.5 Spine fence and channels
-----------------------------

The spine's fence spans the narrower core, 133.488 x 21.784 um
(2,907.9 um2 against the standard's 3,284.3 um2), and holds its logic
at about 12%. The channels stay 10.8 um, inside the limit of 12 um.

17.6 Pads and power plan
------------------------

The grid is that of section 10.1 on the narrower die, but for the tile's
M8 and M9 straps, which take the widest that the rules allow, 2.0 um
with 1.0 um spacing, on the same 6 um pitch. With the standard's 1.8 um
straps the narrow tile's first sign-off run read 2.516% static drop on
VSS at slice 0's load point (72.8, 470.1) um, over the tile's 2.5%
share: the slice's middle, where the analysis takes its current as
entering, stands 27 um from the nearest VSS pad column (x 100 um)
against the standard's 19 um, and the pad array ends at y 460 um, south
of slice 0's load. The wider straps read 2.43% there (Release 1.5
record). The pad model follows the same rule: pads of 10 um, VDD and VSS
alternating on a 40 um grid starting half a pitch inside the die, each
fed along its net's M9 straps. On the 145.584 um die the rule gives the
same 4 x 12 pads as on the standard's 162.864 um die, with centres at x
20, 60, 100 and 140 um, and the east column's straps inside the core
(``scripts/pad_sources.py`` prints the same feed points for both with
the same straps; with the narrow tile's straps the points under each pad
move 0.2 um west with the strap centres). The IR shares (section 10.2),
the 3 mW of each macro and the logic power bounds of release 1.4 stand.
A narrow slice holds the same logic at higher density, so its power and
drop are expected at the standard's; the Release 1.5 record gives them.

17.7 What stays
---------------

The RTL and synthesized netlists, the constraints and the grade, the
slice's budget table, the tile's locked budgets, the uncertainty,
derates and corners, pin sides and order, macro count and orientation,
the spare plan (count by kind, clusters, both reach bounds), the scan
plan and the channels are the standard's. No drill is built on the
narrow outline; it carries the same spares, and the metal-only stage
of section 16 applies to it unchanged, though no metal-only change was
run on it.
