..
   =====================================================================
   protocol_models.rst  Tupungato-WSI link and release protocol models
   =====================================================================

##################################
Tupungato-WSI protocol models
##################################

1 Models
========

The link flow control and the group release are checked by two Murphi
models. The message model follows every flit and credit between the link
partner, the slice, the spine and the row, in any order of arrival. The
cycle model follows one slice and its row clock edge by clock edge, with
the registers and counts of the Tupungato-WSI design specification,
sections 4.2 to 4.4. Both are sized at the smallest point at which
requests collide. The models are listed in the following table.

====================  ==========================================  ==============
Model                 Contents                                    Time base
====================  ==========================================  ==============
link_messages.m       Two links whose rows share one group, with  Messages in
                      flits, drops, link credits, announces,      any order
                      releases, row credits and GROUP_MAP writes
release_pipeline.m    One slice from the link partner to its row  Clock edges
                      and the spine's counts for that row
====================  ==========================================  ==============

``make model`` runs ``formal/run_models.sh``. The script generates each
verifier with rumur, compiles it with ``-O2 -mcx16``, and runs it with two
threads in ``build/formal``. A run fails if it does not end within 300 s.
The script also runs each seeded fault of section 6 and fails if the fault
is not caught with its expected message, so that a property that can no
longer fail is noticed. Its last line counts the passed and failed runs,
and it exits non-zero on any miss.

2 Message model
===============

2.1 Agents and messages
-----------------------

Each link partner sends flits against its credits, and each flit may
carry a bad CRC. A slice is in reset until a rule takes it out, and the
link partner and the row wait for that before they send a flit or grant
a credit. A GROUP_MAP write can move the two rows between one shared
group and a group each, until a last write settles the map. A link
partner can also go idle for good. Every message and the state in which
its receiver reports an error are given in the following table.

================  ===============  ======================================
Message           Path             Error at the receiver
================  ===============  ======================================
Flit              Link to slice    Slice in reset, or staging full
Link credit       Slice to link    Sender already holds every credit
Announce          Slice to spine   Announced count at 7
Release           Spine to slice   No flit read and unreleased
Flit              Slice to row     No credit granted for it
Row credit        Row to spine     Slice in reset, or count at its limit
================  ===============  ======================================

A drop returns its link credit at once. A staging read moves the flit to
the read side, which stands for the read register and the elastic buffer
together, returns its credit and sends an announce. The spine releases a
group when every row mapped to it has a credit. Each row of the group
with an announced flit then spends one credit and one announce, and the
slice sends the head of its read side to the row.

2.2 Checks
----------

The invariants are the conservation of link credits (sender, link,
staging and returning credits add up to the initial count), the
conservation of row credits (row, returning credits, spine count and
releases add up to the row's buffer space), and that the read side holds
exactly the flits announced and not yet released. Each flit carries a tag
that the sender counts for accepted flits only, and both the staging
write and the row check that tags arrive in sequence. Deadlock is checked
as a state in which no rule is enabled. A drained tile, with both links
idle, every credit back and the map settled, is given a rule of its own
that does nothing. Because links can stop and the map can settle, a flit
that is stuck while other traffic moves also leads to a state with no
rule enabled.

2.3 Size
--------

The sizes of the message model are given in the following table.

=================  =====  ================================================
Constant           Value  Reason
=================  =====  ================================================
LINKS              2      Two rows in one group
LINK_CREDITS       2      A drop and a read can both return a credit
EB_DEPTH           2      Two flits announced and not released
ROW_CREDITS        1      A row runs out of credit after one flit
TAGS               2      Each channel is first in, first out by design
=================  =====  ================================================

The links are a scalarset, so states that differ only by swapping the two
links are explored once.

3 Cycle model
=============

3.1 Registers
-------------

Each rule firing is one clock edge, and its parameters are the inputs of
that cycle. These are the link flit (none, good or bad), the row's credit
grant, whether the other row of the group has a credit, and a GROUP_MAP
write. The registers and counts that the model holds are given in the
following table.

======================  =======================================================
State                   Loads at an edge
======================  =======================================================
Link register           The flit on the link, standing for edges 1 to 4
Staging occupancy       Plus a good flit of the link register, less a read
Pending link credits    Plus a read and a drop, less one pulse
link_credit             High when pending credits were above zero
Macros' read sample     Set when the read rule allows a read
Announce register       With the macros' read sample
Read register           The macros' read sample
Elastic buffer          The read register when it is not popped straight away
First output station    On a release, from the elastic buffer or read register
Second output station   The first output station (the east pins)
Row credit              The row's grant, at the edge that samples row_valid
East register           The row credit (``merge_credit``)
Spine credit count      Plus ``merge_credit``, less a release
Announced count         Plus the announce register, less a release
Release register        The decision on both counts and both pulses
======================  =======================================================

The read rule is that of the design specification, section 4.3. With O
the flits sampled and not yet in the first output station, and P the
release register, a read is sampled when the occupancy is above zero and
O - P + 1 is at most EB_DEPTH.

3.2 Rate check
--------------

The rate is checked as an invariant. A ghost count records the cycles
since the row last held back a credit it could grant, or the other row of
a shared group was out of credit. Once that count reaches 6, every cycle
in which the staging buffer holds a flit must sample a read. Each read is
announced at once and, with credit, released at the next edge, so a read
in every such cycle gives one flit a cycle at the row. A cover shows that the check is reached with the read
register and the macros' read sample both full.

3.3 Checks
----------

The errors are an elastic buffer overflow, a release that finds no flit
in the elastic buffer or the read register, a release without credit,
an announced count beyond 7, and a staging or link credit overflow. The
invariants are the conservation of link and row credits, and the match
between the flits on the read side and the spine's announced count. The
row checks the tag of every flit it samples. A liveness property requires
that from every reachable state a state with every flit delivered and
every link credit back can be reached. Deadlock detection by stuck states
is off in this model, because the clock always ticks.

3.4 Size
--------

The sizes of the cycle model are given in the following table.

=================  =====  ================================================
Constant           Value  Reason
=================  =====  ================================================
EB_DEPTH           2      The depth with no slack (also run at 6)
LINK_CREDITS       5      Enough staged flits to read in every cycle
ROW_CREDITS        5      The least that sustains one flit a cycle
ANNOUNCE_MAX       7      The 3-bit announced count
TAGS               4      Four flits in order between link and row
SETTLE             6      Longer than the five-cycle row credit loop
=================  =====  ================================================

4 Results
=========

The runs of ``make model`` are given in the following table, with two
threads each.

===========================  ==========  ========  ===========================
Run                          States      Time (s)  Result
===========================  ==========  ========  ===========================
link_messages                3,626,124   44        Pass
release_pipeline (depth 2)   176,032     22        Pass
release_pipeline (depth 6)   461,152     69        Pass
===========================  ==========  ========  ===========================

Both models pass. The read rule keeps the elastic buffer within its
depth, a release always finds its flit, and depth 2 sustains one flit a
cycle with five row credits. A depth of 4 was also run once by hand and
passed with 318,592 states in 42 s. The whole script takes about two and
a half minutes.

5 Decisions
===========

The choices made in writing the models are given in the following table.

==============================================  ==============================
Decision                                        Reason
==============================================  ==============================
Edges 1 to 4 are one link register, and a drop  They hold no control state
returns its credit from there                   and only lengthen the link
                                                credit loop
A flit counts in the staging occupancy from     As the design specification,
the edge that writes it, and may be read at     section 3.4, states
the next edge
The macros sample a read whenever the read      No other throttle is stated
rule allows one
The link partner spends a returned credit at    It samples ``link_credit`` at
the edge after the pulse                        an edge
The row grants at most one credit a cycle,      A row register loaded at the
from a register loaded at the edge that         edge that samples the flit,
samples ``row_valid``, and may hold any         which is t = 0 in the design
credit back                                     specification, section 4.4
In the cycle model the other row of the group   The spine sees that row only
is one bit, chosen freely each cycle            through that bit, so every
                                                real partner is covered
In the message model the east register, the     They forward without a
pending credit counter and the output           decision, and the cycle model
stations are folded into the messages           holds them
Pulses in flight are counts                     A pulse carries no data
The rate is required only after 6 cycles        A credit granted late takes
without a held-back credit                      up to five cycles to reach
                                                the spine's decision
Deadlock in the message model is a state with   The verifier's liveness pass
no rule enabled, and links go idle for good     was far too slow at millions
                                                of states
==============================================  ==============================

6 Counterexamples
=================

Each model holds a constant FAULT, 0 for the design as specified, which
switches in one of the faults below. Each fault is caught within a few
seconds, and the test of the tile testbench that covers it is given in
the following table.

===================  ============================  ==============================  ================================
Model and FAULT      Fault                         Trace                           Testbench case
===================  ============================  ==============================  ================================
link_messages 1      Group released when any row   Row 0 has a credit and row 1 a  ``groups``, row 3 starved. Row 2
                     of its mask has credit        flit without one. The release   receives nothing, and the row
                                                   spends a credit that row 1      model fails on any flit beyond
                                                   does not have                   the credits it granted
link_messages 2      Group released only when      Link 1 sends one flit and goes  ``groups``, rows 0 and 1 in one
                     every row has a flit          idle. The flit of link 0 then   group with link 1 idle. Row 0
                                                   waits for good, a deadlock      delivers 300 flits in 300 cycles
link_messages 3      Slice loads the sender's      Two pulses are in flight to a   Every run. The link model fails
                     credits by pulses as it       sender that holds both          on a credit beyond the flits
                     leaves reset                  credits, so credit              sent, from the first cycle after
                                                   conservation fails at once      reset
release_pipeline 1   Spine decides on its          With three flits staged, the    The depth script's workload at
                     registered counts, a cycle    third waits a cycle at depth 2  ``EB_DEPTH`` 2, with 1,000 flits
                     late                                                          in 1,000 cycles
release_pipeline 2   Read rule ignores the pop of  As for fault 1                  As for fault 1
                     the present edge
release_pipeline 3   Read rule counts elastic      The row grants nothing, three   The depth script's backpressure
                     buffer entries only           flits are read back to back     run at ``EB_DEPTH`` 2. STATUS
                                                   and the third overflows the     shows 2 entries with row 0 held,
                                                   buffer                          and every flit leaves in order
release_pipeline 4   Row grants 4 credits instead  The rate is lost once the       ``backpressure``, row credit
                     of 5                          credits first run out           sizing. Row 0 with 4 credits
                                                                                   delivers 800 flits in 1,000
                                                                                   cycles
===================  ============================  ==============================  ================================

7 What the models leave out
===========================

The models leave out the flit data, the CRC check and the stamped
sequence numbers, the register port and every register meeting other
than GROUP_MAP writes, reset in mid-traffic, memory test mode, and more
than two rows or groups. The message model starts every link and row in
reset and checks the wait for the ready outputs, but the cycle model
starts after reset. The link credits are 2 and 5, not 128, and the
staging buffer is as deep as the credits. The cycle model holds one slice
in full and its group partner as one bit, so the spine's decision for the
partner row is not modelled there. Order in the message model is checked
with two tag values, which finds a swap or loss of neighbouring flits.
Depths 3, 4 and 5 are not run by the script.

8 Notes for the specification
=============================

The models agree with the design specification, sections 4.2 to 4.5. The
read rule needs no other guard, the announced count never exceeds
EB_DEPTH, and with the row of section 4.4 at t = 0, five credits give one
flit a cycle and four do not. A spine that decides a cycle late loses
rate at depth 3 as well when its credit count is also late, because the
credit loop grows to six cycles. At depth 3 with six row credits it
passes. The testbench's backpressure run prints "turnaround 1" for a row
that the design specification counts as t = 0.
