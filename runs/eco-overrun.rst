..
   =====================================================================
   eco-overrun.rst      Credit overrun ECO on the released layouts
   =====================================================================

##########################
Credit overrun ECO
##########################

1 Change
========

Release 1.0 wrote a flit sent without credit over the oldest staged flit
and left no trace of it. Release 1.1 discards such a flit and sets
``OVERRUN``, bit 17 of the slice's ``STATUS`` register, as the
Tupungato-WSI interface specification, section 2.4, gives. The decision
is taken at the stamper's edge from the staging occupancy and the write
register (Tupungato-WSI design specification, section 3.5).

The RTL change is ``eco/overrun/rtl.patch``: a ``full`` output of the
staging buffer, the valid bit of the stamper masked by it, and the flag
with its clear and read in ``slice_registers``. The 1.0 sources and
stages are untouched, and make applies the patch to a copy under
``build/overrun/src``. The layout change is ``eco/overrun/slice.tcl``,
applied to the released slice database by the slice's functional ECO
stage (``flow/slice/functional_eco.tcl``). The tile's functional ECO
stage (``flow/tile/functional_eco.tcl``) then judges the released tile
with the changed slice's views.

The released slice was rebuilt by the 1.0 stages before the change, and
``make release-1.0-match`` found its GDS and netlist, and the tile's,
equal byte for byte to the SHA256 sums of the Release 1.0 record.

2 Cells added
=============

The change file finds every cell and net from a register's RTL name,
taps each input from the copy of that register's output nearest to the
new gate, and gives each new cell a start point between the registers
it reads. The stage then locks every start cell, takes the fillers out,
places the new cells in the nearest free sites, puts back every filler
that no new cell covers and fills the gaps that remain. The 16 cells
added are given in the following table, with the lower left corner of
each as placed.

========================================  ======================  ======================
Cell                                      Master                  Place (um)
========================================  ======================  ======================
overrun_occupancy_low                     OR5x1_ASAP7_75t_L       39.096, 10.260
overrun_occupancy_high                    OR3x1_ASAP7_75t_L       39.474, 9.990
overrun_full_gate                         OA21x2_ASAP7_75t_L      39.096, 9.990
overrun_decision                          NOR2x1_ASAP7_75t_L      39.474, 10.800
overrun_arrive                            OR2x2_ASAP7_75t_L       38.664, 10.800
overrun_address_upper_a                   AND5x1_ASAP7_75t_L      31.644, 3.240
overrun_address_upper_b                   AND4x1_ASAP7_75t_L      32.670, 3.240
overrun_address_upper                     NAND2x1_ASAP7_75t_L     31.374, 2.430
overrun_status_word                       OR2x2_ASAP7_75t_L       31.590, 3.510
overrun_clear_request                     NOR3x1_ASAP7_75t_L      32.130, 2.700
overrun_clear_gate                        AND2x2_ASAP7_75t_L      32.994, 1.620
overrun_flag_hold                         NOR2x1_ASAP7_75t_L      33.264, 2.160
overrun_flag_update                       OA21x2_ASAP7_75t_L      33.318, 1.620
registers.overrun_flag$_SDFF_PP0_         SDFHx1_ASAP7_75t_R      33.696, 1.620
overrun_read_gate                         NOR3x1_ASAP7_75t_L      32.400, 2.430
overrun_read_data                         OR2x2_ASAP7_75t_L       32.670, 1.620
========================================  ======================  ======================

The first five cells sit between the occupancy count and the CRC stage's
valid register, and the rest beside the register block near the slice's
south edge. The flag took the leaf ``clknet_leaf_23_core_clk`` of the
ungated tree, from the register block flop nearest to it, and the scan
enable net of that flop. It joined scan chain 3 between
``stamper.drop_count[25]`` and ``stamper.drop_count[29]``, which hang on
the same leaf, so the chain grew from 343 to 344 flops and the slice's
chains span 342 to 344. Both loads of the valid register other than its
scan successor moved to the masked valid. 70 fillers were taken out and
no start cell moved. The picture shows the new cells in red over the
slice's GDS, in the window from (28, 0) to (44, 13) um
(``make eco-picture``).

.. image:: eco-overrun.png
   :width: 600

3 Nets rerouted
===============

The stage cleared the wires of the 44 nets whose pins changed (the 16
new nets, the register outputs and buffered copies that gained a load,
the clock leaf, the scan enable net, the read data register's old input
and the two scan nets) and routed them again by an incremental global
route and a detailed route, which left no marker. The router also moved
the wires of two neighbours whose pins did not change, ``_06361_`` and
``_06364_``, so the sign-off's count of rerouted nets is 46. Its own
options give no way to hold other wires in place.

4 Timing before and after
=========================

The worst slacks of the slice by mode and corner, as sign-off read them,
are given in the following table, in ps. Before is the 1.0 slice's own
run and after the run of ``slice-overrun``, both from the release 1.1
build of commit 0bc4c2b (runs/release-1.1.rst). An earlier version of
this table gave func and mbist setup at TT and FF as +291.5 to +291.3
and +321.2 to +320.8 ps, which are not the sign-off reports' figures;
the table now holds the reports'. The ECO stage found no mode below its floors (setup
5 ps, hold 3 ps), so nothing was repaired.

======  ======  ============  ============  ============  ============
Mode    Corner  Setup before  Setup after   Hold before   Hold after
======  ======  ============  ============  ============  ============
func    SS      +159.0        +120.1        +38.2         +39.0
func    TT      +249.0        +249.2        +22.0         +21.9
func    FF      +285.1        +285.5        +11.8         +11.6
mbist   SS      +159.0        +120.1        +38.2         +39.0
mbist   TT      +249.0        +249.2        +22.0         +21.9
mbist   FF      +285.1        +285.5        +11.8         +11.6
shift   SS      +5,559.0      +5,559.5      +38.2         +39.0
shift   TT      +5,691.5      +5,691.3      +22.0         +21.9
shift   FF      +5,749.6      +5,749.1      +11.8         +11.6
======  ======  ============  ============  ============  ============

The new worst setup path in func and mbist at SS runs from
``staging.occupancy[4]`` through ``overrun_occupancy_low``,
``overrun_full_gate``, ``overrun_decision`` and ``overrun_arrive`` into
the increment of the saturating drop counter, which ends at
``stamper.drop_count[14]`` with 120.1 ps to spare. The write enable of
the macros is not on it: the mask acts ahead of the write register.

The timing views of the changed slice hold the same 3,036 tables as
release 1.0's. The minimum period of core_clk grew from 833.9 to 888.5
ps at SS, from the new path above, and the largest entry of any port's
table moved by at most 3.2 ps at SS (``link_ready`` from core_clk), 1.9
ps at TT and 1.7 ps at FF (the hold constraint of ``csr_wdata[28]``),
as ``make view-changes-overrun`` reads them on the same build.

The tile needed no repair. Its worst slacks on its own extraction with
the changed slice's views are the release's in every mode and corner
(func SS setup +45.2 ps, FF hold +9.2 ps, as the stage reads them), and
its DEF and netlist are the release's byte for byte (``make
tile-unchanged``). Flat timing of both levels on the changed build
passed at SS and FF, with func setup +44.1 ps at SS and hold +7.0 ps at
FF, against +44.9 ps and +7.3 ps on release 1.0, and the mean arrival
spread stayed at 8.4 ps at SS and 10.5 ps at FF.

5 Checks of the change
======================

``slice-overrun`` proved the ECO netlist equal to the patched RTL's
synthesis in every register, clock and macro input (equiv), and to the
patched RTL itself (rtl, with 127 of 15,500 compare points on random
cycles as in release 1.0). Its frozen check found no change of
placement, pins, pin order or outline, and counted 16 cells added, none
removed, resized or moved. Scan shift passed through all 14 slice chains
and all 113 tile chains of the changed build.

The tile's frozen check cannot run: the command refuses a start that
equals the final layout, which is the result expected of an unchanged
tile. It stands open in ``signoff/pending`` as a fault of the command,
and ``make tile-unchanged`` compares the DEF and netlist in its place.
That comparison was seen to fail on a copy of the DEF with one comment
line added.

Sign-off figures of the release run are given in the Release 1.1 record.
