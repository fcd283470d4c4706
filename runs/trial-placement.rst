..
   =====================================================================
   trial-placement.rst  First synthesis and placement of both levels
   =====================================================================

#################################
Trial synthesis and placement
#################################

1 Run
=====

The whole RTL was synthesized at full size and placed at both levels at
1.0 GHz, first with the planned elastic buffer depth of 4 and twelve scan
chains a slice. The runs were made with ``make synth-slice place-slice
synth-tile place-tile timing-slice timing-tile`` from commits 2a27c06 to
309fe77. Setup was timed at SS with the constraints' 5% derates, scan
flops and clock gates, on placement parasitics and ideal clocks.

2 Size and the elastic buffer depth
===================================

The counts at the first synthesis and as placed are given in the
following table.

=================================  ==========  ==========  ==========
Figure                             Depth 4     Depth 6     Planned
=================================  ==========  ==========  ==========
Slice cells, synthesized           10,546      11,458      --
Slice flops                        4,140       4,801       4,200
Slice cells, placed                12,071      12,972      24,000
Tile level cells, placed           --          9,705       12,000
Spine flops                        356         356         --
=================================  ==========  ==========  ==========

The placed slice came in at half the planned 24,000 cells, so the depth
was set to the top of its accepted range, 6, which brings the slice
nearest its planned size (commit c8f13a6). No logic was added to reach a
size. The slice at depth 6 placed at 12,972 cells and after routing at
17,089, of which 3,875 are hold buffers. The spine holds 349 scanned
flops, so a chain length near 343 was chosen: fourteen chains a slice and
one spine chain, 342 to 349 flops a chain over the tile (2% apart).

3 Placed timing
===============

The slice met timing at its first placement. Its worst paths by group
are given in the following table, from ``build/slice/reports/timing_func.rpt``
at depth 6.

==================================  ===========
Path group                          Slack (ps)
==================================  ===========
Any endpoint                        +121.3
merge_release to read address       +121.3
Read enable to the macros' ren_in   +218
Announce register to its pin        +144
merge_release to station gates      +493
Macro read to the read register     +675
==================================  ===========

The tile missed at its first placement. The report lines were these.

.. code-block:: text

   timing: func   setup WNS    -79.1 ps  TNS     -178.3 ps  hold WNS     24.1 ps
   path: slice_inputs      -31.3 ps  u_spine.u_register_bridge.addr_q[9]$_DFFE_PP_/QN -> g_slice[6].u_slice/csr_addr[9]

The worst endpoint was ``scan_out[13]``, from slice 1's scan output pin
to the tile's pins at the spine, about 125 um away and held to 400 ps in
the functional mode. The spine logic had first spread into the margins
and channels (-621 ps), which a fence over all of the spine's cells
cured (-8 ps). The last misses were long unrepaired wires, so the tile's
placement stage now repairs setup with a 20 ps margin after global
placement (commit 309fe77).

==================  ==============  ==============
Tile, SS            Before          After
==================  ==============  ==============
func WNS (ps)       -79.1           +80
func TNS (ps)       -178.3          0
mbist WNS (ps)      -79.1           +80
==================  ==============  ==============

The same run stitched the spine chain with its cfg_clk flops first, then
the lockup latch and the core_clk flops, because the chain had ended on a
cfg_clk flop while the scan output's delay is on core_clk, which the
crossings check failed (commit fb4e1af).

4 Not checked
=============

The tile's timing at placement rests on a slice view written from the
placed slice with ideal clocks, so it was an estimate. Hold and routing
were not judged at this stage.
