..
   =====================================================================
   design_review.rst    Tupungato-WSI review findings and their tests
   =====================================================================

##############################
Tupungato-WSI design review
##############################

1 Review
========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
two levels and the corners, the clock and power plans, and the design's
own hazards. Only faults that could be shown with a failing case were
kept. Rows R1 to R18 come from that review. Rows S1 to S4 come from a
second review of the plan, and the design now takes them up as well. The
fixes are part of the Tupungato-WSI design specification and the
Tupungato-WSI interface specification.

1.1 Severity
------------

The grades of severity are given in the following table.

===========  ================================================================
Severity     Meaning
===========  ================================================================
Serious      Data is lost or corrupted, a port hangs, or a limit is missed
Minor        A corner case or a loose interface that testing would have met
Not changed  The case was examined and the plan stands, for the reason given
===========  ================================================================

1.2 Findings
------------

The findings are given in the following table. The last column names the
run of the tile testbench, the script or the flow run that covers each
one.

====  ================================  ========  ==================================  ======================
Row   Failing case                      Severity  Fix, or reason for none             Covered by
====  ================================  ========  ==================================  ======================
R1    A row held without credit for     Serious   An occupancy count from 0 to 128    backpressure
      about 130 cycles under full                 decides reads.
      traffic fills all 128 entries.
      The 7-bit pointers then look
      equal, no read is issued and the
      link hangs.
R2    Rows 0 and 1 are in one group     Serious   A group is released on credit       groups, make model
      and link 1 is idle. A release               alone, and each of its rows with
      that waited for a flit in each              an announced flit sends it.
      row stopped link 0 for good.
R3    The kit's macro model has one     Serious   The project's model is written      memory_test,
      port and ORs each write into                from the LEF and Liberty pins,      macro_faults, fault
                                                                                      macro_stuck_bit
      memory. March C- fails, and                 with unknown data on a read and a
      staged flits are corrupted once             write of one address at one edge.
      the addresses wrap.
R4    Sign-off counts each macro at     Serious   A run-time copy of the macro's      Slice power report:
      about 8.5 mW, the Liberty's 5.5             view without power groups, for the  15.1 mW of macros
      mW plus the 3 mW assumed.                   typical corner only.                (release 1.0)
R5    Single feed points 40 um apart    Serious   Shares of 0.5% for the slice and    Tile IR check, 2.28%
      drop about 2.8% at 2.6 W/mm2,               2.5% for the tile, and 10 um pads   (release 1.0)
      over a tile share of 2.25%.                 on a 40 um grid that feed several
                                                  points.
R6    A core reset near an acknowledge  Serious   The read data register has no       core_reset
      clears the read data while the              reset, and a request whose
      acknowledge is in its                       acknowledge was not sent is
      synchronizer, and the read                  performed after the reset.
      returns zero.
R7    At depth 2 a spine that counts    Serious   The spine decides on the same       eb_depth_check.sh,
      announces a cycle before                    cycle's announce and credit, and a  make model
      deciding, or a read rule that               script runs the workload at each
      ignores the present pop, gives              depth from 2 to 6.
      666 flits in 1,000 cycles. The
      planned depth of 4 hides it.
R8    With ``reg_req`` still high       Minor     The requester holds ``reg_req``     cfg_reset
      after a cfg reset, the port                 low during a cfg reset.
      repeats a write.
R9    Overlapped March C- read and      Minor     Operations are sequential (S3),     memory_test
      wrote address 127 at one edge at            and ``bist_done`` waits 16 cycles
      the change of order, and                    after the last operation.
      ``bist_done`` could rise before
      the last compare.
R10   At depth 6 a slice has about      Minor     One chain length is chosen from     Chain report after
      4,840 flops, 605 a chain over               the measured flop counts once       stitching, scan shift
      eight chains. A spine of 420 to             ``EB_DEPTH`` is set.                simulation
      700 flops cannot match 525-flop
      chains within 10%.
R11   A slice that loads 128 credits    Minor     The sender starts with 128          All runs, make model
      by pulses at reset gives the                credits, and credits return only
      sender 256, and a staged flit is            for flits read or dropped.
      overwritten.
R12   The slice had no test-mode input  Minor     ``bist_mode`` reaches each slice    memory_test
      and took link traffic during the            as a registered bit, and the slice
      memory test.                                then ignores the link and the row
                                                  credits.
R13   The row credit loop was not       Minor     A row grants at least five credits  backpressure,
      sized. A row with four credits              plus its turnaround, with 8-bit     workload, make model
      receives 800 flits in 1,000                 credit counts and 3-bit announced
      cycles.                                     counts.
R14   ``core_rst`` fans out to about    Minor     ``core_rst`` is registered at the   Flat timing of both
      4,200 resets with no budget, and            slice pin with 400 ps outside, and  levels (release 1.0)
      a combinational ``csr_ready``               the csr outputs are registered.
      would be a 0.8 ns feedthrough.
R15   The stamped value, and a          Minor     The counter's value before the      registers
      register write meeting a stamp,             increment is stamped, and each
      a drop or a release, had no                 meeting has a stated outcome.
      stated outcome.
R16   Each macro input needs about      Minor     They are counted in the slice's     Hold buffers by class,
      five hold buffers at the fast               planned cells and placed in the     767 on macro inputs,
      corner, about 2,000 a slice.                macro channels.                     and FF hold (release
                                                                                      1.0)
R17   The cell ceilings of 48,000 and   Not       The counts are estimates that       Placed count against
      24,000 were read as three times   changed   synthesis settings alone move by    the estimate,
      the planned sizes.                          half, and the ceilings stay at      check_targets.py
                                                  twice each estimate.
R18   ``EB_DEPTH`` is chosen for size   Not       The requirements name the depth as  eb_depth_check.sh
      rather than for function.         changed   the parameter that moves size, and
                                                  full rate holds at each depth from
                                                  2 to 6.
S1    A dropped flit left no gap in     Serious   Every flit, dropped or accepted,    crc
      its stream's numbers, and the               advances its stream counter.
      receiver could not see the loss.
S2    Flits and credits sent just       Serious   Registered ``link_ready`` and       core_reset,
      after a core reset ended were               ``row_ready`` outputs, low while    xprop_check.sh
      lost, because the partners could            the slice is in reset or in memory
      not tell when the internal reset            test mode.
      had ended.
S3    Overlapped March C- reads and     Serious   Each operation takes a cycle of     macro_faults, with
      writes missed coupling faults               its own, and both operations on an  rising and falling
      between adjacent addresses.                 address finish before the next      coupling faults
                                                  read.
S4    A register write meeting a stamp  Minor     The write wins. The flit keeps the  registers
      of its stream had no defined                old value and its increment is
      outcome.                                    discarded.
====  ================================  ========  ==================================  ======================

1.3 Status
----------

The names in the last column are runs of the tile testbench (selected by
``+test=NAME``), scripts, the protocol models (``make model``), the
planted fault of the sign-off configuration, or sign-off runs recorded
under ``runs/``. ``scripts/eb_depth_check.sh`` runs the workload at each
depth from 2 to 6, ``scripts/xprop_check.sh`` is a four-state simulation in which
no control output may be unknown after reset, the chain report and scan
shift simulation are ``make scan-chains scan-shift``, and
``scripts/check_targets.py`` gives the placed cell counts against the
estimates. Every run and check named here passed on the build of release
1.6 (commit 2f2b6e6), in its own ``make signoff`` or in the bench and CI
run of that commit, and the protocol models in ``make model``.

2 Review of the credit overrun change
=====================================

Release 1.1 adds the overrun rule of the Tupungato-WSI interface
specification, section 2.4. The finding that asked for it is row C1. The
change request and the released design were then reviewed in the same
way as the plan, for ordinary operation, limits and mode changes, and the
budgets. Rows E1 to E4 come from that review and were fixed in the
request before any work on it. Scan balance, placement room and the
setup slack of the write enable were read and found sufficient.

The findings are given in the following table. The names in the last
column are cases of ``tests/cases/overrun``, which the testbench's
``overrun`` run reads, or the checks and runs of release 1.1.

====  ================================  ========  ==================================  ======================
Row   Failing case                      Severity  Fix, or reason for none             Covered by
====  ================================  ========  ==================================  ======================
C1    A link partner that sends         Serious   A flit that finds no staging entry  failing, overrun_crc,
      without a credit overwrites a               is discarded, uncounted and         status_write_one,
      staged flit in release 1.0, and             uncredited, and sets OVERRUN,       status_write_zero,
      nothing in the tile shows it. A             STATUS bit 17, which is written     status_other_bits,
      wafer has 96 edge links, so one             one to clear.                       status_core_reset
      faulty partner corrupts staged
      weights silently.
E1    Holding ``row_credit`` low does   Serious   The failing case spends every       failing,
      not stop reads. The slice reads             credit, counted from link_credit    compliant_128,
      up to ``EB_DEPTH`` flits into               pulses, and sends one more. The     compliant_limit
      its read register and elastic               overrun is decided from staging
      buffer and returns their                    occupancy, never from a count of
      credits, so a sender of 128                 flits sent.
      flits and one more is compliant
      and must not be flagged.
E2    An overrun decided at the         Serious   The overrun is decided at the drop  overrun_read,
      staging write is too late. With             decision's edge from registered     overrun_crc
      the buffer full and a read at               state (occupancy 128, or 127 with
      the same edge, a failing flit               a write in flight), and masks the
      without credit is counted and               valid bit of the stamper. An
      credited, and a good one is                 overrun meeting a read is
      written into the entry the read             discarded. ``merge_release`` and
      frees, so the sender ends with              the new gates stay out of the
      129 credits.                                macros' write enable.
E3    Most slice flops hang behind      Minor     The flag is clocked from a leaf of  equiv and rtl of
      clock gates. A flag on the                  the ungated tree of the register    slice-overrun,
      nearest leaf could set only when            block, found by query.              status_write_one,
      that gate opens, and equivalence                                                overrun_clear
      would fail.
E4    The first request changed the     Minor     The 1.0 RTL and scripts stay as     make signoff of
      RTL in place and rebuilt the                they are. The change is a patch     release 1.1, with
      start layout from a committed               applied to a copy, the layout ECO   slice-overrun and
      netlist, against the rule for               is a change file on the released    tile-overrun and
      ECOs.                                       database, and each level has its    release-1.0-match
                                                  own sign-off configuration with a
                                                  [frozen] table. No netlist is
                                                  committed.
====  ================================  ========  ==================================  ======================

The meeting rows of the interface specification, section 4.3, are
covered by overrun_read (an overrun and a staging read at one edge),
overrun_crc (an overrun flit that fails its CRC), overrun_clear (an
overrun and a clear at one edge) and overrun_status_read (a STATUS read
and an overrun at one edge).

On the release 1.1 build of commit 0bc4c2b (the Release 1.1 record
under ``runs/``), the bench's overrun run passed every case of
``tests/cases/overrun`` in both ECO configurations, on the RTL and on
the synthesized and final netlists (gatesim), equiv and rtl of
``slice-overrun`` passed, and ``release-1.0-match`` passed. For E4, the
``[frozen]`` check of ``slice-overrun`` passed, and that of
``tile-overrun`` was refused by the sign-off command on a start equal to
the final layout; it stays on ``signoff/pending``, with ``make
tile-unchanged`` passing in its place.

3 Review of the power and area recovery
=======================================

Release 1.2 folds the overrun rule into the RTL and lays out both levels
again on the same outlines, pins and macro places, with a clock and a
hold repair that need fewer buffers. The request for it was reviewed in
the same way before it was filed, hunting steps that break when carried
out as written. Rows F1 to F5 come from that review and were fixed in the
request.

The findings are given in the following table. The last column names
the run of release 1.2 that covers each one. The recovery record and the
Release 1.2 record are under ``runs/``.

====  ================================  ========  ==================================  ======================
Row   Failing case                      Severity  Fix, or reason for none             Covered by
====  ================================  ========  ==================================  ======================
F1    Clocking the west pin registers   Minor     The lever is judged on the slice's  Recovery record,
      early moves their hold buffers              total hold buffers. The pin         sections 3 and 5
      onto the plain copy into                    registers stay at the mean, and
      ``sum_flit``, which has +4.6 to             ``row_credit``'s register is left
      +20.6 ps of hold at FF, and an              alone. Only the macros are
      offset on ``row_credit``'s                  clocked off the mean, each listed
      register costs the                          with its offset and the slack on
      ``merge_credit`` output's hold.             both sides.
F2    The record check would fail the   Minor     Both levels were run with           make signoff of
      clean release run: taking out               ``--record`` on the final layouts   release 1.2
      the hold buffers moves cell                 and ``runs/signoff.csv`` was
      area and power by more than 2%,             committed before the release run.
      and the file held release 1.0's
      slice setup.
F3    Landing the fold alone breaks CI  Minor     The first commit removes every      CI on commit 95b9600
      and ``make signoff``: the                   ECO and release 1.0 step and
      overrun steps apply patches                 points the hand-off at the full
      that ``patch -N`` then skips                builds.
      with exit status 1.
F4    The slice's sign-off bench would  Minor     ``designs/slice.json`` runs the     coverage and mutants
      lose the overrun run, so no                 overrun cases as ``design.json``    of ``slice`` in the
      slice run sets ``OVERRUN`` and              does.                               release run
      a mutant that ties the decision
      to 0 survives.
F5    The README would name the shared  Minor     The README names the release        README
      lock to explain the old                     commits, and a rebuild is checked
      releases' bench.                            against its record's SHA256SUMS.
====  ================================  ========  ==================================  ======================


4 Review of the spare cells and metal-only stage
================================================

Release 1.3 lays out both levels again with spare cells, on the same
RTL, outlines, pins, macro places, grid and clock plan, and adds a
metal-only ECO stage proven by one drill on each level. The request for
it was reviewed in the same way before it was filed. Rows G1 to G5 come
from that review and were fixed in the request.

The findings are given in the following table. The last column names
the run of release 1.3 that covers each one. The Spare cells and drills record and
the Release 1.3 record are under ``runs/``.

====  ================================  ========  ==================================  ======================
Row   Failing case                      Severity  Fix, or reason for none             Covered by
====  ================================  ========  ==================================  ======================
G1    The chain scripts count every     Minor     Both scripts leave cells named as   CI's floorplan check
      scan flop as a chain member, so             spares out of chain membership,     and scan-shift of the
      one spare flop off the chains               report them on a line of their      release run
      fails the floorplan check and               own, and stop on a spare that is
      stops the chain report, the                 on a chain.
      scan shift, the test map and
      the hand-off's chain list.
G2    A tied-off spare flop is an       Minor     Each spare flop hangs on the        ``constrained`` and
      unclocked register and fails                ungated tree of its own clock,      power of the release
      ``constrained``, and the power              and the headroom is stated for      run, whole-tile logic
      headroom was given as the                   the whole tile (0.96 mW), shared    power in its record
      slice's 0.14 mW, while the                  by the slices and the tile level.
      whole-tile bound leaves 0.12 mW
      a slice.
G3    The 30 um bound cannot be met:    Minor     The channels between macro          floorplan-check's
      collar registers at the north               columns have clusters of their      distance lines on the
      ends of the macro channels are              own, and the spine's spares join    final layouts
      32 and 41 um from the bands,                the spine's group.
      and spares outside the spine's
      group are pushed out of its
      fence.
G4    A drill that cannot close was     Minor     A drill that misses leaves one      Verdict lines of the
      to stay pending while every                 miss in ``make signoff``, and the   release run
      configuration passed under the              README and the release record say
      release bars, where nothing may             that the release is not signed off
      be open.                                    in full.
G5    The slice drill left two          Minor     ``CRC_SEEN`` sets on exactly the    The ``crc_seen`` run
      guesses: whether an overrun                 drops that ``DROP_COUNT`` counts,   on the drilled
      flit with a bad CRC sets                    and a read at the setting edge      netlist in
      ``CRC_SEEN``, and what a read at            may return either value. Both are   ``slice-crc-seen``
      the setting edge returns.                   rows of the drill's meeting table.
====  ================================  ========  ==================================  ======================

5 Review of the 1.1 GHz speed grade
===================================

Release 1.4 closes both levels with core_clk at 909 ps in func and
mbist, on release 1.3's RTL, outlines, pins, spares and metal-only
stage. The request for it was reviewed in the same way before it was
filed, by a reviewer who timed nothing at 909 ps and worked from the
reports of release 1.3's build. Rows H1 to H7 come from that review. Six
were fixed in the request; H5 was shown wrong by a trial of the lock
check and changed nothing.

The findings are given in the following table. The last column names
the case or run of release 1.4 that covers each one. The Baseline of the
1.1 GHz grade record and the Release 1.4 record are under ``runs/``.

====  ================================  ========  ==================================  ======================
Row   Failing case                      Severity  Fix, or reason for none             Covered by
====  ================================  ========  ==================================  ======================
H1    The spine chain's two links       Serious   Every path between core_clk and     The baseline's class
      between the clocks had no bound:            cfg_clk in func and mbist has a     of paths between the
      at 909 ps the clocks share no               bound with its reason (design       clocks, and the
      edge within reach, so                       specification, section 11.3); the   release run's tile
      ``scan_in[112]`` into the first             chain's two links get one core_clk  timing in func and
      cfg_clk flop read about -759 ps             period in func and mbist, and       mbist
      and the lockup latch into the               shift times them as before.
      first core_clk flop about
      -23 ps.
H2    Moving the merge under the        Minor     The spare plan is kept, and a       floorplan-check's
      slices' pins would take its                 cluster may move with the logic     distance lines on the
      flops about 98 um from the                  that it serves. The merge was not   final layouts, and the
      spine's spare clusters, and the             moved: the announce class closed    announce class of the
      request moved the slice's                   with the repair's buffers and the   baseline beside its
      announce pin, which it keeps.               slice's register beside its pin.    release figure
H3    One bar on every ``xp`` cell at   Minor     The tile bars the ``xp`` cells      The release run's
      every stage would take the hold             from setup and slew repair at       worst tile paths and
      repair's delay cells away and               every stage and frees the R         hold-buffer counts
      break the hold-buffer bounds.               delay cells for hold repair, as
                                                  the slice does.
H4    A design file with a 0.909 ns     Minor     The 1.0 GHz runs take a design      ``make timing-1ghz``
      target fails the 1.0 GHz run's              file that ``make timing-1ghz``      in the release run
      ``sdc`` check.                              writes with the 1.0 GHz clock,
                                                  and a variable for the period.
H5    A locked pending row of ``*``     None      Not taken: ``signoff lock`` on a    None needed
      was said to let no item stand.              copy of the project passed with
                                                  rows of both levels under the
                                                  locked ``*``.
H6    A drill that misses at 909 ps     Minor     A drill that cannot close           Verdict lines of the
      was to stay pending while both              metal-only stays pending, leaves    release run
      drills passed under the release             one miss in ``make signoff``, and
      bars.                                       the README says that the release
                                                  is not signed off in full.
H7    The hold figures of the bounds    Minor     The row names the levels and the    None needed
      table were labelled by corner.              corner.
====  ================================  ========  ==================================  ======================

6 Review of the narrow outline request
======================================

Release 1.5 adds a narrow outline beside the standard one, a derivative
at 60% slice utilization and the same height. The request for it was
reviewed before it was filed against the requirements, the plan, the
locked limits, the released project and release 1.4's placed slice. Rows
I1 to I6 come from that review. Five were fixed in the request and one,
I2, was taken in part.

The findings are given in the following table. The last column names
the case or run of release 1.5 that covers each one. The narrow trial
record and the Release 1.5 record are under ``runs/``.

====  ================================  ========  ==================================  ======================
Row   Failing case                      Severity  Fix, or reason for none             Covered by
====  ================================  ========  ==================================  ======================
I1    A byte-identical standard         Serious   Every value that differs between    The release run's
      outline and no typed                        the outlines stands in one table    standard hand-off
      coordinates cannot both hold:               with a row each (design             against release 1.4's
      deriving the standard's bands,              specification, section 17); the     SHA256SUMS
      spares and tile groups afresh               standard row keeps release 1.4's
      moves its macros and spares,                values. If the standard outline
      the repair renames cells and                did not rebuild byte for byte, it
      both drills stop on the names               would be signed off again, with
      they hold.                                  both drills, and reissued.
I2    The 60% outline has no message    Minor     Taken in part: the narrow outline   The floorplan check of
      of the requirements behind it,              is a derivative beside the          both outlines in the
      and the floorplan check holds               specified product, which stays at   release run, and its
      the slice to 53% within 4                   53%. The floorplan check holds      failure on each
      points, so the narrow slice at              each outline to its own             outline's placement
      about 62% fails it.                         utilization.                        under the other's
                                                                                      target (narrow trial
                                                                                      record, section 8)
I3    Setup by class could not be       Minor     The trial reads setup by class      The narrow trial
      read at placement:                          from ``make timing-slice            record, section 5
      ``make timing-classes`` needs               timing-tile`` on the placed
      the final database and SPEF.                databases; ``timing-classes``
                                                  serves the final figures.
I4    New locked files stop the         Minor     An earlier release is rebuilt       None in the project
      rebuild of earlier releases                 beside the lock as it stood at
      beside the lock: their commits              that release.
      hold no copies of the two
      narrow limits files.
I5    CI took 30 to 40 minutes          Minor     The depth check runs in ``make      CI's own time on the
      against the 20-minute aim, and              signoff`` alone. CI runs the        release commit
      the narrow outline as first                 narrow slice's placement, its
      asked would run the narrow                  early check and the floorplan
      slice to its final views in CI.             check on that DEF alone, and the
                                                  narrow tile's early check on its
                                                  synthesized netlist.
I6    The band widths needed placed     Minor     The bands are derived from          The narrow trial
      areas: the unit counts are                  release 1.4's placed areas at the   record, sections 3
      synthesized and from before the             placer's density of 0.65, and the   and 4
      hold recovery.                              macro row's place, the channel
                                                  width and the south rows were
                                                  weighed by trial.
====  ================================  ========  ==================================  ======================
