..
   =====================================================================
   tile-clock.rst       Tile clock arrival at both corners
   =====================================================================

##########################
Tile clock arrival
##########################

1 Finding
=========

The integration notes stated that the tile's clock tree brings the
spine's registers and all eight slices to one mean arrival. Tile run 4
had read the flat reference register 87 ps ahead of the tile's own at
FF, and flat hold at ``row_credit[2]`` at +1.1 ps. Two faults lay behind
these figures.

The first was in the flat timing script. It loaded SS and FF in one
session and read each parasitics file with ``-corner``. In that session
each read replaced the corner's earlier annotation, so only the last
slice copy kept its wires. The script's own reads, repeated on the
layout of commit fc1b2ca, gave this annotation count.

.. code-block:: text

   both corners, read_spef -corner:   Found 139740 unannotated drivers.
   one corner, read_spef alone:       Found 4712 unannotated drivers.    (tie cell outputs)

The 87 ps and the +1.1 ps came from that session. The same layout read
+15.9 ps at ``row_credit[2]`` in a session of one corner. Every flat
figure of tile run 4 and of the release run at 183d81e rests on the
faulty session and is withdrawn.

The second fault was in the tile's clock. With every wire annotated,
the mean register arrival of each group on the same layout is given in
the following table, in ps. Each figure is the mean of the early and
late arrival, which takes out the 5% derates.

=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Corner   Spine   0       1       2       3       4       5       6       7       Spread
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
SS       483.5   472.2   474.3   477.6   483.1   482.8   468.6   466.5   467.4   17.0
FF       265.5   259.6   258.0   256.0   260.1   262.1   259.6   262.6   266.4   10.4
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The clock stage had balanced the legs at SS alone, on placement
estimates, and counted each slice's latency as the latest register of
its timing view. The estimates priced the long M7 legs 20 to 40 ps slower
than extraction, by a different amount on each leg. The legs also scale
apart between the corners: the legs to slices 3 and 4 are mostly pad
buffers, and those to slices 0 and 7 mostly wire and repeaters.

2 Fix
=====

- Flat timing runs one sta session a corner, both at once, and reads
  the parasitics without ``-corner``. It prints the mean arrival of the
  spine and of each slice, and fails when their spread exceeds 15 ps. It
  failed on the layout of commit fc1b2ca at 16.8 ps, and on a trial that
  rebalanced at global route at 22.2 ps.
- The slice's timing views come with the mean register latency of the
  slice at SS and at FF, measured in the session that writes each view.
- The clock stage pads each leg, and the spine's leg, towards the pair
  of SS and FF targets that leaves the least error at both corners. Its
  pads are chosen from five sizes in three threshold flavours, which get
  faster from SS to FF by different amounts. Every group takes at least
  10 ps of pads, so that it can later be moved either way.
- The ECO stage measures the groups on the extracted layout and, above a
  spread of 6 ps, resizes, adds or takes out pads on those figures and
  routes the changed nets. On the extracted layout its figures agreed
  with flat timing within 0.3 ps.
- The 80 ps of extra hold on ``scan_in*`` and ``bist_mode`` is taken back,
  since flat timing no longer needs it.

3 Result
========

The build of commit 51970ce carries the collar regions and the scan
order by leaf buffer as well. Its ECO stage read a spread of 21.0 ps at
SS and 6.1 ps at FF on the extracted layout, and changed 3 pads in size,
added 9 and took out 2. Flat timing then gave the mean arrivals of the
following table, in ps.

=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Corner   Spine   0       1       2       3       4       5       6       7       Spread
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
SS       522.9   516.0   522.9   524.4   523.2   522.3   519.5   519.0   516.7   8.4
FF       286.8   283.0   285.8   283.4   281.0   284.1   286.9   289.7   291.4   10.5
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The FF spread is set by the legs' structure. Pads of any size and
flavour move a leg along nearly the same line between SS and FF, so the
wire-heavy legs to slices 6 and 7 stay late at FF when the pad-heavy
legs to slices 2 to 4 are matched at SS. The best compromise that the
pads reach is about 11 ps at FF.

The flat figures before and after are given in the following table, in
ps. The figures before are those of the one-corner session on the
layout of fc1b2ca.

================================  ===========  ===========
Figure                            fc1b2ca      51970ce
================================  ===========  ===========
Arrival spread, SS / FF           17.0 / 10.4  8.4 / 10.5
Setup WNS, SS, func and mbist     +68.7        +44.9
Hold WNS, SS                      +30.7        +36.9
Hold WNS, FF                      not kept     +7.3
Hold at row_credit, FF (worst)    +15.9        +13.6
Tile setup WNS, SS, ECO stage     +56.5        +45.2
================================  ===========  ===========

The worst setup path of the tile after the change is
``scan_in[112]`` into the spine's register port in func and mbist, at
+44.9 ps flat. The ECO's rebalancing took tile setup from +58.1 to
+45.2 ps in the flow's extraction.

4 Not run
=========

The balance is judged on the mean of each group. The spread of single
registers inside a slice, up to about 40 ps at SS, is the slice's own
tree and is not changed here. No balance was tried with wire detours on
the short legs, which would scale like the long ones.
