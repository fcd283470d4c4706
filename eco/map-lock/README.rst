..
   =====================================================================
   README.rst           Tile drill of the metal-only ECO stage
   =====================================================================

############################
MAP_LOCK drill of the tile
############################

The drill adds ``GROUP_MAP`` bit 31, ``MAP_LOCK``, to the spine as a
metal-only change on the spares of release 1.3. It proves the stage and
is not function of the release, whose sources stay as they are. The
drill's rules are given in the Tupungato-WSI design specification,
section Metal-only drills.

The folder holds the files in the following table.

=============  ==============================================================
File           Content
=============  ==============================================================
rtl.patch      The RTL change, applied to a copy of ``rtl/``
bench.patch    The reference model and testbench change, with the test
               ``map_lock``, applied after it
tile.tcl       The change on the final tile: seven spares of the spine
               clusters s3 and s4, wired to released nets found by the pins
               of their drivers
=============  ==============================================================

``make metal-eco-tile`` copies ``rtl/``, ``model/`` and ``tb/`` to
``build/map-lock/src``, applies both patches there, synthesizes the tile
from the copy for the equivalence check, and applies ``tile.tcl`` to the
final tile in ``build/map-lock/tile``, whose slices stay the released
ones. The drill's sign-off configuration is ``tile-map-lock`` in
``signoff/``, and its test runs on the released and the drilled sources
by ``tests/cases/drills/run_drill.sh map-lock``.
