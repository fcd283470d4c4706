..
   =====================================================================
   size-by-unit.rst     Cell counts by unit and by layout class
   =====================================================================

##################################
Cell counts by unit and by class
##################################

1 Run
=====

The slice placed at 0.71 of its estimated 24,000 cells with the flop
count of the plan, so the cells were counted by RTL unit and by what the
layout added, to correct the planned size in section 12 of the design
specification. The run was made at commit 59efe6c and repeated at
commit 7deb5b8 with the same output, with the following commands.

.. code-block:: text

   make unit-sizes
   make layout-cells

``unit-sizes`` synthesizes each level again with every module border
kept (RTL of commit c8f13a6, ``EB_DEPTH`` 6) into ``build/units/``,
which no stage reads. The flow's netlists were left as they were, and
their input hashes still matched afterwards. ``layout-cells`` compared
each level's ``1_synth.v`` with its ``6_final.def``. Every stage hash of
the build matched the inputs of commit b6788bd. The slice's hashes also
match the current commit, and the tile's clock stage hash differs only
because commit fc1b2ca renamed that stage's script.

2 Counts by unit
================

The report's totals are given in the following table, against the flat
netlists of the flow.

=========================  ===========  ========  ===========  ========
Figure                     Slice, kept  Slice     Tile, kept   Tile
=========================  ===========  ========  ===========  ========
Standard cells             12,407       11,453    1,923        1,907
Flops                      4,849        4,801     356          356
Clock gates                36           36        0            0
Inverters                  3,040        2,495     485          484
Buffers and ties           326          16        16           3
Other logic                4,156        4,105     1,066        1,064
=========================  ===========  ========  ===========  ========

The kept borders cost the slice 954 cells. The 48 extra flops are the
incoming sequence field in the link register and the two CRC stage
registers, which the flat build removes, and 304 of the buffers carry
flit bits straight through the stamper. The largest units are these
lines of the report:

.. code-block:: text

   buffer                       elastic_buffer          3293    1936      6        35        2    1314      0
   checking                     crc_checker             2887     787      2       827        0    1271      0
   stamper                      sequence_stamper        1555     290     16       355      304     590      0
   u_spine/u_backpressure_merge backpressure_merge       917     136      0       232        0     549      0

3 Cells added by the layout
===========================

The cells added to each level's synthesized netlist are given in the
following table.

==================================  ========  ==========
Class                               Slice     Tile level
==================================  ========  ==========
Synthesized cells                   11,453    1,907
Port buffers                        +759      +5,471
Clock tree                          +205      +78
Hold buffers                        +3,873    +1,103
Repair buffers                      +514      +3,057
Repair logic                        +8        +116
Tie cells                           +319      +2
Scan lockup latches                 0         +1
Synthesized cells removed           -42       -117
Placed cells                        17,089    11,618
==================================  ========  ==========

Both totals agree with the ``placed cells`` line of the last stage's log.
The whole tile is 8 x 17,089 + 11,618 = 148,330 cells. The slice's hold
buffers end at these pins:

.. code-block:: text

   Hold buffers ending at scan input               1917
   Hold buffers ending at flop data input          1066
   Hold buffers ending at logic                     695
   Hold buffers ending at several kinds             164
   Hold buffers ending at macro or block pin         31

4 Checks and what was not run
=============================

Both reports were seen to fail on bad inputs. The unit count failed on
totals that disagreed with synthesis (``netlist reads 12412 cells and
4849 flops, synthesis reported 12412 and 4801``), on a netlist with an
unparsed statement, and on a missing top module. The layout count failed
on a cut DEF (``0 components read, 105534 declared``), on an added cell
of no known class (``1 added cells of no known class, such as
mystery1697``), on a log whose placed count differed, and on a log
without that line.

No layout was run with the borders kept, so the counts by unit are
synthesized counts only. The hold buffers ending at logic were not traced
further by the report. A one-off trace found that most of them drive
the collar multiplexers in front of the macro pins, but it is not part
of the project. The count at ``EB_DEPTH`` 4 was not repeated, and the
figure of 460 cells an entry rests on the trial synthesis. Sign-off was
not run, since no layout changed.
