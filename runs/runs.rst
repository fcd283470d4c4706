..
   =====================================================================
   runs.rst             Implementation runs and their main figures
   =====================================================================

##########################
Tupungato-WSI runs
##########################

Each run that decided something is listed in the following table, with the
commit it was made from and the worst figures of the sign-off run. Slack is
the worst over the func, shift and mbist modes and the SS, TT and FF
corners, on extracted parasitics. Overflow counts the gcell edges of the
last global route that are over the capacity less its 25% adjustment, none
of them short of real tracks. DRC counts the markers of the router's
checker and of the kit's deck, and area is the cell area without taps and
fillers. A partial run judged only the checks that its record names. Tile
run 7 and release 1.1 failed on one check alone, the tile's frozen
check, a fault of the command, which stayed on ``signoff/pending`` until
release 1.2 retired the ECO's configurations. The
slice's functional ECO routes only the changed nets incrementally and
keeps no overflow count. The
figures of the last full run of each level are also kept in
``runs/signoff.csv``, which ``signoff run`` writes with ``--record``.
The baseline row is release 1.3's layouts timed at 909 ps in the
router's timer at SS alone, func mode, its TNS summed over the failing
classes. The narrow outline's runs are named n-slice and n-tile; n-tile
1 failed on the tile's static drop alone (2.516% on VSS against 2.5%),
and n-tile 2 is the same flow with the narrow tile's wider M8 and M9
straps. Tile run 11 failed on the exceptions check alone, two chain
bounds without a comment above them, which commit 4b82889 added; the
layout did not change. Tile run 12 and n-tile 3 were the first layouts
of the register bridge change, whose flat timing missed the arrival
spread at SS; their sign-off runs were stopped. Runs 1.6 t and 1.6 tn
were clean builds of commit df7e9c2: the standard passed all 12 steps,
and the narrow failed its floorplan check's spare reach (56.4 um against
30 um), which n-tile 5 and the narrow release met.

========  =======  ==============  ========  ========  =========  ========  =======  ==========  ========================
Run       Commit   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area (um2)  Record
========  =======  ==============  ========  ========  =========  ========  =======  ==========  ========================
slice 1   0083d95  Sign-off, fail  +185.3    0         +1.5       not kept  0        2,907.8     Slice first route, run 1
slice 2   2040ed3  Sign-off, fail  +174.0    0         +10.1      not kept  0        2,922.9     Slice first route, run 2
slice 3   d4bfa67  Sign-off, pass  +174.8    0         +6.1       4         0        2,923.2     Slice first route, run 3
slice 4   df1a1bd  Sign-off, pass  +174.8    0         +6.1       4         0        2,923.2     Slice first route, run 3
slice 5   e50ed53  Sign-off, pass  +174.8    0         +6.1       4         0        2,923.2     Tile sign-off, section 4
slice 6   f242ef6  ECO, no change  +174.8    0         +6.1       4         0        2,923.2     ECO stage, section 2
slice 7   45b632b  Partial, pass   +180.6    0         +5.7       15        not run  2,783.2     Hold buffers by class
slice 8   1fea78f  Partial, pass   +156.6    0         +8.8       0         not run  2,933.0     Slice collar regions
slice 9   51970ce  Sign-off, pass  +159.0    0         +11.8      0         0        2,783.1     Tile clock arrival, section 3
tile 1    1c9f56d  Sign-off, fail  not kept  not kept  not kept   not kept  474      not kept    Tile first route, run 1
tile 2    bf10aa1  Sign-off, fail  +65.9     0         +7.3       not kept  0        not kept    Tile first route, run 2
tile 3    1ed824b  Sign-off, fail  +63.1     0         +8.7       not kept  0        1,433.5     Tile sign-off, section 3
tile 4    1a0e403  Sign-off, pass  +52.8     0         +7.9       not kept  0        1,018.4     Tile sign-off, section 4
release   183d81e  Release, pass   +52.8     0         +7.9       not kept  0        1,018.4     Tile sign-off, section 5
tile 5    f242ef6  ECO, no change  +52.8     0         +7.9       not kept  0        1,018.4     ECO stage, section 2
tile 6    51970ce  Sign-off, pass  +31.9     0         +8.7       0         0        1,017.6     Tile clock arrival, section 3
1.0       802c03d  Release, pass   +31.9     0         +8.7       0         0        1,017.6     Release 1.0
slice 10  0bc4c2b  Release, pass   +120.1    0         +11.6      not kept  0        2,785.0     Release 1.1; overrun ECO
tile 7    0bc4c2b  Release, fail   +31.9     0         +8.7       0         0        1,017.6     Release 1.1, section 1
1.1       0bc4c2b  Release, fail   +31.9     0         +8.7       0         0        1,017.6     Release 1.1
slice 11  aa49ad0  Partial, pass   +187.0    0         +10.5      0         not run  not run     Power and area recovery,
                                                                                                    section 2
tile 8    aa49ad0  Partial, pass   +49.6     0         +7.5       0         not run  not run     Power and area recovery,
                                                                                                    section 2
slice 12  61b617a  Sign-off, pass  +170.8    0         +3.8       0         0        2,641.7     Power and area recovery,
                                                                                                    section 7
tile 9    61b617a  Sign-off, pass  +87.4     0         +2.2       0         0        983.8       Power and area recovery,
                                                                                                    section 7
1.2       f9ef822  Release, pass   +87.4     0         +2.2       0         0        983.8       Release 1.2
slice 13  6d8e0f1  Sign-off, pass  +179.8    0         +7.5       0         0        2,677.4     Spare cells and drills,
                                                                                                    section 4
tile 10   6d8e0f1  Sign-off, pass  +84.5     0         +6.2       0         0        984.8       Spare cells and drills,
                                                                                                    section 4
crc-seen  651d60c  Sign-off, pass  +177.0    0         +8.8       0         0        2,677.4     Spare cells and drills,
                                                                                                    section 5
map-lock  651d60c  Sign-off, pass  +84.5     0         +6.2       0         0        984.8       Spare cells and drills,
                                                                                                    section 5
1.3       4cff6c3  Release, pass   +84.5     0         +6.2       0         0        984.8       Release 1.3
baseline  d0716e5  Timing, fail    -796.2    -1,816.3  not run    0         not run  not run     Baseline of the 1.1 GHz
                                                                                                    grade
slice 14  d1efae7  Sign-off, pass  +99.4     0         +7.0       0         0        2,692.0     Release 1.4, section 3
tile 11   d1efae7  Sign-off, fail  +67.3     0         +8.0       0         0        1,035.5     Release 1.4, section 3
crc-seen  c50f4a3  Sign-off, pass  +99.4     0         +6.9       0         0        2,692.0     Release 1.4, section 6
map-lock  662d554  Sign-off, pass  +66.9     0         +8.0       0         0        1,035.5     Release 1.4, section 6
1.4       1eab609  Release, pass   +67.3     0         +8.0       0         0        1,035.5     Release 1.4
n-slice   12e6be7  Sign-off, pass  +85.7     0         +6.4       0         0        2,683.5     Narrow trial; Release 1.5,
                                                                                                    section 4
n-tile 1  12e6be7  Sign-off, fail  +71.9     0         +6.7       0         0        975.1       Narrow trial, section 7
n-tile 2  f7f3620  Sign-off, pass  +69.3     0         +7.3       0         0        975.5       Release 1.5, section 4
1.5       1c1f71a  Release, pass   +67.3     0         +8.0       0         0        1,035.5     Release 1.5 (standard)
1.5 n     d5f6509  Release, pass   +69.3     0         +7.3       0         0        975.5       Release 1.5 (narrow)
tile 12   dfd79f7  Flat, fail      +30.9     0         +9.9       0         0        not kept    Release 1.6, section 3
n-tile 3  dfd79f7  Flat, fail      +58.6     0         +8.7       0         0        not kept    Release 1.6, section 3
tile 13   093a79f  Sign-off, pass  +31.6     0         +8.9       0         0        993.7       Release 1.6, section 4
n-tile 4  093a79f  Sign-off, pass  +72.1     0         +5.9       0         0        957.6       Release 1.6, section 3
1.6 t     df7e9c2  Release, pass   +31.6     0         +8.9       0         0        993.7       Release 1.6, section 6
1.6 tn    df7e9c2  Release, fail   +72.1     0         +5.9       0         0        957.6       Release 1.6, section 3
n-tile 5  2871577  Sign-off, pass  +69.6     0         +3.7       0         0        968.9       Release 1.6, section 4
1.6       2f2b6e6  Release, pass   +31.6     0         +8.9       0         0        993.7       Release 1.6 (standard)
1.6 n     2f2b6e6  Release, pass   +69.6     0         +3.7       0         0        968.9       Release 1.6 (narrow)
========  =======  ==============  ========  ========  =========  ========  =======  ==========  ========================
