..
   =====================================================================
   release-1.0.rst      Release build of both levels
   =====================================================================

##########################
Release 1.0
##########################

1 Run
=====

Release 1.0 was built from a clean clone of commit 802c03d, with no build
folder, by ``make signoff`` and then ``make handoff`` in the same tree.
Both sign-off runs applied the release bars (``--release``), and their
record check compared the figures with ``runs/signoff.csv``, which slice
run 9 and tile run 6 had written at the same layout. Both GDS files of
the release build are byte for byte those of that earlier build, so the
tile level's 11,587 cells repeat from one clean build to the next.

The verdict lines are these.

.. code-block:: text

   slice: SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   tile: SIGNOFF PASS tile: 31 passed; not applicable: frozen, antenna, rebuilt
   flat: PASS at SS, setup and hold met in every mode and the arrivals within 15.0 ps
   flat: PASS at FF, setup and hold met in every mode and the arrivals within 15.0 ps
   scan_shift_check: every chain shifts
   eb_depth_check: every depth holds one flit a cycle within 12 cycles
   xprop_check: no control output unknown after reset
   signoff: 9 passed, 0 failed
   handoff exit 0 18 s

2 Wall times
============

The wall time of each step is given in the following table. The stages
ran at 8 threads and the sign-off runs at 8 cores on a machine of 15,
beside a CI run and further DRC draws for part of the time.

==========================================  ========
Step                                        Seconds
==========================================  ========
Synthesis, both levels, and views, total    230
of which slice floorplan, place, clock      1, 4, 15
of which slice route, ECO                   18, 4
of which tile floorplan, place, clock       1, 5, 92
of which tile route, ECO                    11, 56
Sign-off run of the slice                   405
Sign-off run of the tile                    1,103
Scan shift                                  98
Test map                                    9
Target checks                               9
Flat timing, both corners                   348
Four-state reset check                      1
Elastic buffer depths                       274
Floorplan check                             2
``make signoff``, total                     2,479
``make handoff``                            18
==========================================  ========

3 Main figures
==============

The figures of the release build are given in the following table.

============================  ==================  ==================
Figure                        Slice               Tile
============================  ==================  ==================
Setup WNS, SS                 +159.0 ps           +31.9 ps
Hold WNS, FF                  +11.8 ps            +8.7 ps
Static drop, VDD / VSS        0.49% / 0.33%       2.11% / 2.28%
Power, workload at TT         26.0 mW             211.9 mW
Cells as placed               15,451              11,587
Cell area (um2)               2,783.1             1,017.6
Mutants, all / control        100% / 95%          96.7% / 100%
Flat setup / hold                                 +44.9 ps SS / +7.3 ps FF
Flat arrival spread                               8.4 ps SS / 10.5 ps FF
============================  ==================  ==================

The worst tile setup path is ``scan_in[112]`` into the spine register
port's ``hold_wdata_q[30]`` SI pin. The worst slice setup path is
``csr_addr[7]`` into ``registers.sequence_write[4]``.

4 Hand-off
==========

The SHA256SUMS of the two hand-off folders are these.

.. code-block:: text

   build/handoff/slice
   489acbf04e328c8fd7455a885cc09d8b1911524fb3a6e348bb8bcb2e1e78c994  wsi_slice.gds
   32bbd4002f672c177fc68587430e7041b455215aeb785a387669e90ab74d4901  wsi_slice.lef
   0a8cc6ce59215a6c607ddd1fbb9faad8d676afdd04a79ea75f0560e127e0dd79  wsi_slice.v
   a34caf1ab51437444064540d8d4b55b3e29380f9f9481ce5db444f42a6289d1e  wsi_slice.spef
   19437a223fbac830c3d0ee3649832ba98dd6cff07634199bfb306613ccb0b43e  wsi_slice_SS.lib
   b1a997cfb22b854788d99e40c87e7089f5ae71caf6302707cca84f65ee52296f  wsi_slice_TT.lib
   a2d3d14e252499fbc709b00a54e9991eb2ee4199e215fcd6b936e4ef2562cf49  wsi_slice_FF.lib
   0963b904190bd2d09c71d24441373ce71d0191f4826deb1671e69228ee384c43  wsi_slice_func.sdc
   6f35a77e14d9da89bbd5d4ace446b5b670abccbd7e9d99fe97a577b30a05e1c5  wsi_slice_shift.sdc
   31512104c6d4634d70f621a863eeb2eab69f68ed7f089197e972e5e464b508ba  wsi_slice_mbist.sdc
   dee16f616c5e7e7edc452de8a86ec0254933160ce0ce0ccf5a27dfd1650ba3ce  wsi_slice_pins.csv
   df78f5d35a1c9faa46d886b48b0959ee2ebb5408efc97939023d5bfd9da8bcc5  test_map.csv
   3311140eb72154c14ff5054e0c13c46b69987087ec6a0950b04a3bff09c84290  scan_map.csv
   555aabd6993edbdbf161a66281dd90a735c477341fcd2457ac1b917eeb4a9423  test_map.rst
   cd3ab5b0d571366e302fc51a6a4e49849b322974411d7db9acd75756184db222  scan_chains.csv

   build/handoff/tile
   7b9fd5fb1b57c5aa32eb916dc7b21a8955a56e08e51aa0fe090cd4bffa7459f6  wsi_tile.gds
   18b8b47b78d05dfde4d34b1f35d6a9cefc0ee5d89006b08f3579a7ca9ccefd3f  wsi_tile.lef
   6d4e2f567f86173fc6467df704f868d6ae9b3a3569bdb3175a12b1c6fb140d9f  wsi_tile.v
   1f93e359923d2ec8e93fe7d66ae60c65b7db6fe82fde4448bf86bcb1aea8bfee  wsi_tile.spef
   f4a824cf1e8695b7e204181c4e4242b421ab9d60d00061fca285e8bf75663541  wsi_tile_SS.lib
   a7d2c2df1487c86e13518ed36223c919779ba61e52c635cb8d0ea162eae8e405  wsi_tile_TT.lib
   8b38ddebc434943d9c324cbac5b5250e029fa860e694d8ebf8134178d187e6e0  wsi_tile_FF.lib
   e61e916ee65d0511784905d44a37babae1d8f54ed759d04e97ae43f360b40e26  wsi_tile_func.sdc
   c48584b8b0995b2726b622302ca9e6bd6a14112456390399fc9cb0fa29a35b0c  wsi_tile_shift.sdc
   eaa3e0e42bf6522ef0db50da37c94c85daf1b284ea216029c235d6b2d379ea84  wsi_tile_mbist.sdc
   ef51939b2b80714733a916ec98e0478dfb651c7e8a565b467c8c409ffc563e7d  wsi_tile_pins.csv
   df78f5d35a1c9faa46d886b48b0959ee2ebb5408efc97939023d5bfd9da8bcc5  test_map.csv
   3311140eb72154c14ff5054e0c13c46b69987087ec6a0950b04a3bff09c84290  scan_map.csv
   555aabd6993edbdbf161a66281dd90a735c477341fcd2457ac1b917eeb4a9423  test_map.rst
   cd3ab5b0d571366e302fc51a6a4e49849b322974411d7db9acd75756184db222  scan_chains.csv

5 Further DRC draws
===================

``make drc-draws`` ran the deck on five further seeds of the slice and
two of the tile, on a build whose GDS files have the hashes above. The
counts of distinct windows are these.

.. code-block:: text

   drc_windows: 80 distinct windows in 6 draws       (slice, of 96)
   drc_windows: 329 distinct windows in 3 draws      (tile, of 850)

No draw found a violation in the judged rules. The markers in the rules
that stock blocks break (19,105 to 19,985 a slice draw, 175,697 to
181,930 a tile draw) were not judged.

6 Not run
=========

The protocol models (``make model``) ran on the release commit outside
the release tree, and passed. A CI run of the release commit on a clean
clone gave ``ci: 10 passed, 0 failed``. The hand-off note lists every
check that was not run or ran in part.
