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
fillers. The figures of the last run of each
level are also kept in ``runs/signoff.csv``, which ``signoff run`` writes
with ``--record``.

=======  =======  ==============  ========  ========  =========  ========  ===  ==========  ========================
Run      Commit   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
=======  =======  ==============  ========  ========  =========  ========  ===  ==========  ========================
slice 1  0083d95  Sign-off, fail  +185.3    0         +1.5       not kept  0    2,907.8     Slice first route, run 1
slice 2  2040ed3  Sign-off, fail  +174.0    0         +10.1      not kept  0    2,922.9     Slice first route, run 2
slice 3  d4bfa67  Sign-off, pass  +174.8    0         +6.1       4         0    2,923.2     Slice first route, run 3
slice 4  df1a1bd  Sign-off, pass  +174.8    0         +6.1       4         0    2,923.2     Slice first route, run 3
=======  =======  ==============  ========  ========  =========  ========  ===  ==========  ========================
