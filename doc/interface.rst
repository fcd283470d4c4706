..
   =====================================================================
   interface.rst        Tupungato-WSI ports, registers and outcomes
   =====================================================================

##########################################
Tupungato-WSI interface specification
##########################################

1 Tile
======

The tile (``wsi_tile``) terminates eight edge links on its west edge and
drives eight fabric rows on its east edge. Link and row s belong to slice s.
Every core port is synchronous to ``core_clk`` (1.0 GHz) and the register
port is synchronous to ``cfg_clk`` (100 MHz). The two clocks are
asynchronous. Vectors of the eight links and rows are packed, so slice s
occupies bits 320s+319:320s of a flit vector and bit s of a one-bit vector.

1.1 Tile ports
--------------

The tile ports are listed in the following table.

=================  ====  =====  =========  ==============================================
Port               Dir   Width  Clock      Function
=================  ====  =====  =========  ==============================================
core_clk           in    1      --         Core clock
core_rst_n         in    1      async      Core domain reset, active low
cfg_clk            in    1      --         Register port clock
cfg_rst_n          in    1      async      Register port reset, active low
link_flit          in    2560   core_clk   West link flits
link_valid         in    8      core_clk   A flit is on link_flit in this cycle
link_credit        out   8      core_clk   One pulse returns one link credit
link_ready         out   8      core_clk   The slice accepts flits
row_flit           out   2560   core_clk   East row flits
row_valid          out   8      core_clk   A flit is on row_flit in this cycle
row_credit         in    8      core_clk   One pulse grants one row credit
row_ready          out   8      core_clk   The slice accepts row credits
reg_req            in    1      cfg_clk    Four-phase request
reg_write          in    1      cfg_clk    Write (1) or read (0)
reg_addr           in    16     cfg_clk    Byte address
reg_wdata          in    32     cfg_clk    Write data
reg_ack            out   1      cfg_clk    Four-phase acknowledge
reg_rdata          out   32     cfg_clk    Read data, valid while reg_ack is high
bist_mode          in    1      static     Memory test mode
bist_start         in    1      async      Starts the memory test on a rising edge
bist_done          out   1      core_clk   The memory test has finished
bist_fail          out   1      core_clk   Some macro failed the memory test
scan_enable        in    1      static     Scan shift enable
scan_mode          in    1      static     Scan test mode
scan_in            in    C      core_clk   Scan chain inputs, one a chain
scan_out           out   C      core_clk   Scan chain outputs, one a chain
=================  ====  =====  =========  ==============================================

C is the number of scan chains, given in the plan. Static inputs hold
one value in each timing mode and change only while the core domain is in
reset.

1.2 Flit format
---------------

A flit is 320 bits wide. Its fields are given in the following table.

==========  ============  ==================================================
Bits        Field         Handling in the tile
==========  ============  ==================================================
255:0       payload       Carried unchanged
287:256     crc           CRC-32 of the payload, carried unchanged
303:288     sequence      Replaced by the stream's sequence number
307:304     stream        Stream ID, carried unchanged
311:308     type          Carried unchanged
319:312     reserved      Carried unchanged
==========  ============  ==================================================

The CRC is CRC-32 as in IEEE 802.3, computed as zlib computes it over the
32 payload bytes, byte 0 being payload bits 7:0. The all-zero payload
has the CRC ``0x190A55AD``. The header is not covered by the CRC.

2 Link interface
================

2.1 Transfer and credits
------------------------

A flit is transferred in each cycle in which ``link_valid[s]`` is high at
the rising edge of ``core_clk``. The sender holds 128 credits once the
core domain has left reset and spends one for each flit it sends. It must
never send without a credit. A flit sent without credit that finds no
staging entry is discarded and flagged, as section 2.4 gives.

The slice returns one credit for each flit whose staging read the macros
sample and for each flit it drops. Returns that fall in one cycle are
queued, so ``link_credit[s]`` pulses high for one cycle for each credit,
at most one a cycle, possibly in consecutive cycles. With no earlier
credit queued, ``link_credit[s]`` rises at the second edge after the edge
at which the macros sample the read or the drop is decided, so a flit on
the west pins in cycle t that meets an empty staging buffer returns its
credit in cycle t + 8, or t + 6 if it is dropped. No credit is returned
for any other reason. In particular, reset loads no credit into the sender
by pulses.

2.2 Ready
---------

``link_ready[s]`` is a registered output. It is low while the slice's
logic is in reset or the tile is in memory test mode, and high otherwise.
The sender must hold ``link_valid[s]`` low until it has sampled
``link_ready[s]`` high. A flit offered while ``link_ready[s]`` is low is
ignored and returns no credit. ``link_ready[s]`` rises at most 6 cycles
after ``core_rst_n`` is sampled high.

2.3 Checking and stamping
-------------------------

The slice checks the payload CRC of every flit. A flit whose CRC field
differs from the CRC of its payload is dropped. A drop increments the
slice's ``DROP_COUNT`` register, which saturates at ``0xFFFFFFFF``, and
returns one link credit.

Each slice holds a 16-bit sequence counter for each of the 16 stream IDs.
Every flit, dropped or accepted, advances the counter of its stream by one,
wrapping from 65,535 to 0. An accepted flit carries the counter's value
from before its own increment in its sequence field. The first flit of a
stream after reset therefore carries 0, and a dropped flit leaves a gap of
one in its stream's numbers, which the receiver can detect.

2.4 Overrun
-----------

A flit is an overrun when it reaches the drop decision while the staging
buffer has no entry for it, that is, with the staging occupancy at 128, or
at 127 with a staging write in flight. The decision is taken from
registered state at the edge that decides the drop, one edge before the
staging write, so a staging read at that edge or at the write edge does
not make room for the flit. An overrun flit is discarded whatever its CRC.
It is not written to the macros, is not counted in ``DROP_COUNT``, does
not advance its stream's sequence counter and returns no credit. It sets
``OVERRUN``, bit 17 of the slice's ``STATUS`` register, which stays set
until a core reset or a write of ``STATUS`` with bit 17 high.

A sender that keeps to its credits never causes an overrun, at any timing
of reads and releases. Its flits in the slice never outnumber the staging
entries, because a credit is returned only after the staging read that
freed the entry has been sampled.

Because an overrun flit does not advance its stream's counter, the flits
that follow it carry consecutive numbers, and ``OVERRUN`` is the only trace
of the loss. The sender must treat a set ``OVERRUN`` as a lost flit of
unknown stream and recover as after a core reset.

Release 1.0 of the tile did not decide overruns. There, a flit sent
without credit was written over the oldest staged flit, it was credited
when read, and no register showed it. Section 4.2 gives the register
difference. Releases 1.1 and later decide overruns.

3 Row interface
===============

3.1 Transfer and credits
------------------------

A flit is delivered in each cycle in which ``row_valid[s]`` is high.
``row_flit[s]`` is undefined while ``row_valid[s]`` is low. The row must
accept every delivered flit and cannot stall the tile except by
withholding credits.

One pulse of ``row_credit[s]`` grants one credit. The spine starts with no
credit for any row. After ``row_ready[s]`` rises, the row grants its
buffer space as pulses. The spine counts up to 255 credits for a row, and
a row must never hold more than 255 granted and unused. The credit loop
from a release, through the output stations and the row, and back through
``row_credit`` to the spine takes four cycles inside the tile. A row must
therefore grant at least five credits, plus its own turnaround in cycles,
to receive one flit a cycle.

``row_ready[s]`` is registered and follows the same rule as
``link_ready[s]``. A ``row_credit`` pulse while ``row_ready[s]`` is low is
ignored.

3.2 Order and latency
---------------------

The flits of one link leave on the row of the same slice, in the order in
which they arrived, less the dropped ones. A flit that is on the west
pins in cycle t and meets an empty staging buffer and a group with credit
is on the east pins in cycle t + 9. Without backpressure a flit is on the
east pins within 12 cycles. Each slice sustains one flit a cycle when
every row has credit.

3.3 Broadcast groups
--------------------

The spine maps each row to one of eight broadcast groups with the
``GROUP_MAP`` register. In each cycle a group is released only when every
row mapped to it has at least one credit. Each row of a released group
that has a flit waiting sends it, and the flits of one release leave on
the east pins in the same cycle. A row out of credit therefore holds every
row of its group, and a row with no flit waiting holds nobody. Rows of one
group can carry different payloads in one release, since each link is
independent and dropped flits are not replaced.

4 Register port
===============

4.1 Handshake
-------------

The register port uses a four-phase handshake on ``cfg_clk``.

1. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``, only while ``reg_ack`` is low. It holds them until
   ``reg_ack`` rises.
2. The tile performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high. For a write it
   reads zero.
3. The requester lowers ``reg_req``, and the tile then lowers
   ``reg_ack``.

While the core domain is out of reset, ``reg_ack`` rises at most 8
``cfg_clk`` cycles after ``reg_req`` is sampled high. ``reg_ack`` falls at
most 8 ``cfg_clk`` cycles after ``reg_req`` is sampled low.

4.2 Address map
---------------

Address bits 15:12 select the target: 0 to 7 select slice 0 to 7 and 8
selects the spine. Bits 11:2 select a 32-bit register and bits 1:0 are
ignored. An access to targets 9 to 15, or to an offset with no register,
completes with read data zero and has no effect. Bits of a register that
the tables below do not name read as zero and ignore writes.

The registers of each slice are given in the following table, at offsets
from ``0x1000 * s``.

=================  ======  ====  ========  ===========================================
Register           Offset  Bits  Reset     Function
=================  ======  ====  ========  ===========================================
DROP_COUNT         0x000   31:0  0         Flits dropped for a CRC failure, saturating
STATUS             0x004   7:0   0         Staging occupancy, 0 to 128, read only
                           11:8  0         Elastic buffer entries in use, read only
                           16    --        Memory test mode, read only
                           17    0         OVERRUN, set by an overrun (section 2.4),
                                           cleared by writing 1
SEQ[n], n 0 to 15  0x040   15:0  0         Sequence counter of stream n, at 0x040 + 4n
=================  ======  ====  ========  ===========================================

A write of ``STATUS`` clears ``OVERRUN`` where bit 17 of the write data is
high and changes nothing else. In release 1.0, ``STATUS`` is read only and
bit 17 reads as zero.

The spine's registers are given in the following table, at offsets from
``0x8000``.

=================  ======  ====  ========  ===========================================
Register           Offset  Bits  Reset     Function
=================  ======  ====  ========  ===========================================
GROUP_MAP          0x000   23:0  0xFAC688  Group of row r in bits 3r+2:3r
BIST_STATUS (RO)   0x004   0     0         Memory test done
                           1     0         Some macro failed
                           2     0         Memory test running
BIST_FAIL[s] (RO)  0x020   4:0   0         Fail flags of slice s's macros 0 to 4, at 0x020 + 4s
ROW_STATE[r] (RO)  0x040   7:0   0         Row r's credit count, at 0x040 + 4r
                           10:8  0         Row r's flits announced and not released
=================  ======  ====  ========  ===========================================

4.3 Meeting requests
--------------------

The outcome wherever two requests meet on one register or resource is
given in the following table.

=============================================  ==============================================
Meeting                                        Outcome
=============================================  ==============================================
SEQ[n] write and a flit of stream n at         The write wins. The flit carries the old
the same edge                                  value, its increment is discarded, and the
                                               stream's next flit carries the written value.
DROP_COUNT write and a drop at the same edge   The write wins and the increment is
                                               discarded.
A register read and an update of that          Either order. The read returns the value from
register at the same edge                      before or after the update.
GROUP_MAP write and a release decision at      The decision at that edge uses the old map.
the same edge                                  Every later decision uses the new one.
GROUP_MAP change during traffic                Counts and waiting flits are kept. No flit is
                                               lost or repeated.
A flit read and a drop in one cycle            Both credits are returned, one a cycle.
An overrun and a staging read at the same      The overrun flit is discarded. The decision
edge                                           is taken before the read frees an entry, and
                                               with the buffer full the write pointer equals
                                               the read pointer. The read, its flit and its
                                               credit proceed as usual.
An overrun flit whose CRC also fails           It is discarded as an overrun. It is not
                                               counted in DROP_COUNT and returns no credit,
                                               and OVERRUN is set.
An overrun and a STATUS write with bit 17      The overrun wins and OVERRUN is set, so the
high at the same edge                          overrun is not lost.
A STATUS read and an overrun at the same edge  Either order. The read returns bit 17 from
                                               before or after the overrun, and every later
                                               read returns 1 until OVERRUN is cleared.
bist_start while a memory test runs            Ignored. The running test completes.
bist_start outside memory test mode            Ignored.
=============================================  ==============================================

5 Memory test
=============

``bist_mode`` selects memory test mode. It may change only while the core
domain is in reset. In memory test mode every slice ignores
``link_valid`` and ``row_credit``, holds ``link_ready`` and ``row_ready``
low, returns no credit and loses its staged flits. A core reset with
``bist_mode`` low returns the tile to functional operation.

``bist_start`` is asynchronous and is synchronized inside the tile. It
must stay high for at least 3 ``core_clk`` cycles, and low for at least 3
between starts. ``bist_start`` must not rise during a core reset or in the
6 ``core_clk`` cycles after ``core_rst_n`` rises. Its rising edge starts a
March C- test on all 40 macros in parallel. Each read and each write takes
a cycle of its own, and both operations on an address finish before the
next address is read. The test clears ``bist_done`` and ``bist_fail`` at
its start. ``bist_done`` rises after the last comparison has reached the
fail flags, at most 3,000 cycles after the first rising edge of
``core_clk`` at which ``bist_start`` is high, and stays high until the
next start or a core reset. ``bist_fail`` is valid while ``bist_done`` is
high and is the OR of the 40 fail flags, which ``BIST_FAIL[s]`` gives by
macro.

6 Resets
========

Both resets are asserted together at power-up, with both clocks running,
for at least 16 ``core_clk`` cycles. They are also released together:
``core_rst_n`` rises before ``cfg_rst_n`` or less than 11 ``core_clk``
cycles after it, so that the tile discards any register request that it
holds from before power-up.

``core_rst_n`` is asserted asynchronously and released through a
synchronizer. It must stay low for at least 4 ``core_clk`` cycles with the
clock running, since the core registers reset synchronously. All core
logic leaves reset on one edge. A core reset alone
has these effects:

- Every flit in the tile is discarded. Sequence counters, drop counters,
  ``OVERRUN``, credit counts, the group map and the memory test status
  return to their reset values.
- ``link_credit``, ``link_ready``, ``row_valid``, ``row_ready``,
  ``bist_done`` and ``bist_fail`` are low from the third rising edge of
  ``core_clk`` after ``core_rst_n`` falls until the logic leaves reset,
  since the reset reaches every core register through the synchronizer
  and two register stages.
- ``link_valid`` and ``row_credit`` are ignored until the ready outputs
  rise. The link partners and the rows must be reset with the core domain,
  since their credits are lost.
- A register request whose acknowledge has been sent to the ``cfg_clk``
  side completes with the data read before the reset. A request whose
  acknowledge was not sent is performed after the reset ends. A request
  made during the reset is held and completes after it ends. A write
  performed before the reset is undone by it.
- A held request is performed once after the reset even where a cfg
  reset cuts it during the core reset, if ``cfg_rst_n`` rises at least 16
  ``core_clk`` cycles before ``core_rst_n``. If ``cfg_rst_n`` rises less
  than 11 cycles before ``core_rst_n``, or after it, the held request is
  discarded, as at power-up, also where it was in flight at that cfg
  reset. Between these bounds either outcome can occur.

``cfg_rst_n`` resets only the ``cfg_clk`` side of the register port. It
must stay low for at least 2 ``cfg_clk`` cycles, and the requester must
hold ``reg_req`` low while it is asserted. ``reg_ack`` is low from the
first rising edge of ``cfg_clk`` after ``cfg_rst_n`` falls. The port
samples ``reg_req`` from the third rising edge of ``cfg_clk`` after
``cfg_rst_n`` rises, and a request is in flight once the port has
accepted it. A request in flight is performed once and its acknowledge
is discarded, unless the discard above applies. While the core side
still holds such a request, the port accepts no new request, so a new
request waits until the held one has been performed or discarded. The
core domain and its traffic are not affected.

7 Scan
======

In functional and memory test modes ``scan_enable`` and ``scan_mode`` are
low. In scan shift both are high, both clocks run at 100 MHz in phase, and
each chain shifts from ``scan_in[c]`` to ``scan_out[c]`` on the rising
edge of ``core_clk``. ``scan_mode`` high connects both reset pins straight
to the logic, around their synchronizers. Every clock gate passes the
clock while ``scan_enable`` is high. Chain membership and lengths are
given in the plan.

8 Slice
=======

The slice (``wsi_slice``) is a hardened partition placed eight times. Its
link and row ports are those of the tile for one slice, and it adds the
interfaces to the spine given in the following table.

=================  ====  =====  ======================================================
Port               Dir   Width  Function
=================  ====  =====  ======================================================
core_rst           in    1      Synchronous core reset, registered at the pin
merge_announce     out   1      Registered. A staging read is sampled at this edge
merge_credit       out   1      Registered. A row credit pulse, one cycle after the pin
merge_release      in    1      The spine releases this row's next flit
csr_valid          in    1      One-cycle register request
csr_write          in    1      Write (1) or read (0)
csr_addr           in    10     Register word, reg_addr bits 11:2
csr_wdata          in    32     Write data
csr_ready          out   1      Registered. High for one cycle, the second cycle
                                 after the one with csr_valid, with csr_rdata valid
                                 in that cycle
csr_rdata          out   32     Registered. Read data, zero for a write
bist_mode          in    1      Registered memory test mode
bist_run           in    1      The memory test owns the macros
bist_write         in    1      Write bist_data to bist_addr
bist_read          in    1      Read bist_addr
bist_addr          in    7      Macro address
bist_data          in    1      Write background, copied to all 64 bits
bist_check         in    1      Compare the read data issued in this cycle
bist_expect        in    1      Expected background of that read
bist_fail          out   5      Sticky fail flag of each macro
scan_enable        in    1      Scan shift enable
scan_in            in    K      Scan chain inputs
scan_out           out   K      Scan chain outputs
=================  ====  =====  ======================================================

The spine holds at most one ``csr_`` request outstanding to a slice and
waits for ``csr_ready`` before the next. ``merge_release`` is high for one
cycle for each flit to be sent, and only for a flit that has been
announced and not yet released. The slice does not check this.
