..
   =====================================================================
   grade-baseline.rst   Release 1.3's layouts timed at 909 ps
   =====================================================================

###########################################
Baseline of the 1.1 GHz grade (release 1.3)
###########################################

This record times release 1.3's layouts with core_clk at 909 ps, before
any change for the 1.1 GHz grade. It gives the failing endpoints by
class of path, the worst path of each class split into its stages, and
the power and static drop that the grade's clock implies.

1 How it was run
================

The layouts were built from commit dfd9682 (release 1.3's last commit)
with ``make views-slice gds-tile`` at 8 threads. Both GDS files equal
release 1.3's hand-off byte for byte (SHA256 ``cdac95f5...`` for the
slice and ``59e67a8c...`` for the tile, as in the Release 1.3 record,
section 6).

They were timed by ``scripts/timing_classes.tcl`` of commit d0716e5 in
the router's timer, one session for each level and mode, at SS with the
extracted parasitics of each final layout and the tree built. The
constraints are release 1.3's with only the period changed:
``constraints/wsi_*.sdc`` of commit d0716e5, whose core_clk period comes
from ``CORE_PERIOD_PS``, run with ``CORE_PERIOD_PS=909``. The budgets,
the uncertainty of 30 ps, the derates and every exception are release
1.3's. The tile reads the slice's views of that build. The worst path of
every endpoint was sorted into classes and each class's worst path split
by ``scripts/timing_classes.py``, whose output is committed beside this
record as ``grade-baseline-classes.csv`` (written by that script, not by
hand).

The stage split counts, in ps:

- launch: the clock's latency from its source to the startpoint's clock
  pin, or to the reference register of a port's budget;
- start: the startpoint's own arc, a register's clock-to-output or, at
  the tile, a slice's arc from its clock pin to its output pin, which
  holds the slice's clock tree; for an input port, its budget;
- logic: cell arcs other than buffers, inverters and delay cells;
- wire: every net arc and every buffer, inverter and delay cell;
- capture: the clock's latency to the endpoint's clock pin (zero at an
  output port).

2 Failing endpoints by class
============================

No slice endpoint fails at 909 ps. The slice classes are given in the
following table, the same in func and mbist except for the memory test,
which mbist widens to the collars' paths.

=================  =========  =======  ====  ======  =====  =====  ====  =======
Slice class        Endpoints  Failing  TNS   Worst   Launch Start  Logic Wire
                   func/mbist          ps    ps      ps     ps     ps    ps
=================  =========  =======  ====  ======  =====  =====  ====  =======
Slice internal     9,592 /    0        0     +79.0   205.5  136.5  482.1 108.5
                   5,813
Slice ports        793 / 783  0        0     +60.0   207.0  102.7  0.0   86.8
Scan outputs       14         0        0     +134.1  214.2  84.0   0.0   224.2
Memory test, func  18         0        0     +199.7  211.3  133.2  0.0   112.4
Memory test, mbist 3,807      0        0     +126.9  206.7  351.4  181.8 85.9
=================  =========  =======  ====  ======  =====  =====  ====  =======

The worst slice paths are ``receiver.flit[224]`` into
``checking.partial[110]`` (internal, capture 170.3 ps),
``second_station.valid`` to ``row_valid`` (ports, against the 600 ps
budget), ``collar.ram_write_data[39]`` of column 2 to ``scan_out[4]``,
and in mbist ``merge_release`` into the ``ren_in`` pin of column 0's
macro.

The tile classes are given in the following table. Func and mbist give
the same figures but for the announce class (mbist -23.8 ps of TNS and
-11.4 ps worst).

==================================  =========  =======  ======  ======  =====  =====  =====  =====  =======
Tile class                          Endpoints  Failing  TNS ps  Worst   Launch Start  Logic  Wire   Capture
==================================  =========  =======  ======  ======  =====  =====  =====  =====  =======
Paths between the two clocks        91         2        -923.7  -796.2  370.0  410.0  0.0    20.0   70.9
Scan outputs                        113        38       -870.2  -40.8   155.4  513.1  0.0    182.5  0.0
Announce and credit into the merge  112        4        -22.4   -10.9   157.6  373.3  192.3  477.1  320.4
Release out of the spine            8          0        0       +63.0   374.8  92.7   0.0    260.3  136.0
Register port and bridge            765        0        0       +6.1    165.3  452.8  283.4  289.8  324.7
Memory test                         151        0        0       +37.2   156.7  443.2  273.2  286.2  323.7
Other slice ports                   5,160      0        0       +23.8   372.5  412.6  0.0    251.2  136.0
Tile ports                          16         0        0       +813.8  0.0    2.7    55.6   93.8   0.0
Tile internal                       154        0        0       +628.2  369.2  95.9   61.9   50.4   320.9
==================================  =========  =======  ======  ======  =====  =====  =====  =====  =======

The worst path of each tile class:

- Between the clocks: ``scan_in[112]`` into
  ``u_spine.u_register_port.hold_wdata_q[30]/SI``, launched on core_clk
  and captured on cfg_clk, whose nearest edges lie 1 ps apart at 909 ps.
  The other failing endpoint is ``scan_lockup_0`` into
  ``u_bist_controller.address_q[2]/SI`` at -127.4 ps. The other 89 paths
  between the clocks are the register handshake's, each under its bound.
- Scan outputs: slice 7's ``scan_out[4]`` to ``scan_out[102]``.
- Announce: slice 0's ``merge_announce`` into
  ``u_backpressure_merge.credit_count_q[5]``. The wire column is the
  buffered wire from the pin at (134.2, 445.0) um to the merge at about
  (31.8, 250.3) um; the logic column is the release decision.
- Release: ``merge_release_q[0]`` to slice 0's ``merge_release`` pin.
- Register port and bridge: slice 4's ``bist_fail[4]`` into
  ``u_register_bridge.read_data_q[4]``, the status read.
- Memory test: slice 5's ``bist_fail[4]`` into
  ``u_bist_controller.fail_q``.
- Other slice ports: ``scan_in[10]`` into slice 0's ``scan_in[10]``.

The router's timer reads output ports more harshly than sign-off. At
1,000 ps the same session gives ``scan_out[102]`` +50.2 ps, where the
release 1.3 sign-off run gave +86.8 ps, and the announce path +80.1 ps
against +84.5 ps. The scan output class above is therefore about 37 ps
worse than sign-off would read it. The reason lies in how each tool
takes the mean clock arrival of the port budgets, and was not traced
further.

3 Power and static drop at the grade's clock
============================================

The slice's sign-off ``power`` and ``ir`` checks were run on the
baseline slice with the bench's and the constraints' core_clk at 909 ps
(``signoff run signoff/slice.toml --only power,ir``, with the design
file's period at 0.909 ns in a scratch copy of commit dfd9682). They
gave 26.56 mW, of which 15.07 mW are the macros at the specified 3 mW
and 11.49 mW logic, and a drop of 0.471% on VDD (3.30 mV at (48.9,
48.3) um, in the north row above the macro columns, about 2.6 um north
of the last M6 strap pair) and 0.340% on VSS. The prediction of the
grade's request, 26.6 mW and about 0.45%, holds for the power; the drop
came out 0.02 points higher, with 0.03 points left to the slice's 0.5%
share.

The same run of the tile did not count the slices: a partial sign-off
run of the slice leaves no power that the tile's check takes for the
slice, so the tile read 4.29 mW and 0.46%, which stand for the tile
level's own cells alone. The tile's drop at the grade is therefore the
prediction, about 2.33% against its 2.5% share (2.24% at release 1.3
times the slices' 26.56 over 25.51 mW), and the release run measures
it. Where the tile's drop peaks at the grade is read from that run's
voltage map (Release 1.4 record).

4 What the baseline points to
=============================

- The two links of the spine's chain between the clocks fail by far and
  none of the layout levers reaches them: they need a bound of their
  own in func and mbist.
- The announce class misses by 10.9 ps. Its wire column (477.1 ps for
  about 300 um) is the largest share, then the slice's 373.3 ps from its
  clock pin, in which the register sits 52 um west of its pin.
- The scan output class misses by 40.8 ps in this timer, about -4 ps in
  sign-off's reading, with release 1.3's 400 ps budget. The grade's
  40% of the period, 364 ps, gives it 36 ps back.
- The slice keeps at least +60 ps at 909 ps. Its spine-facing budgets
  no longer split the period as the paths do: the spine side of the
  announce and status paths takes more than the 600 and 400 ps that the
  slice gives it, while the slice keeps +71.5 and +199.7 ps.
