..
   =====================================================================
   README.rst           Slice drill of the metal-only ECO stage
   =====================================================================

############################
CRC_SEEN drill of the slice
############################

The drill adds ``STATUS`` bit 18, ``CRC_SEEN``, to the slice as a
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
               ``crc_seen``, applied after it
slice.tcl      The change on the final slice: eleven spares of cluster c02,
               wired to released nets found by the pins of their drivers
=============  ==============================================================

``make metal-eco-slice`` copies ``rtl/``, ``model/`` and ``tb/`` to
``build/crc-seen/src``, applies both patches there, synthesizes the slice
from the copy for the equivalence check, and applies ``slice.tcl`` to the
final slice in ``build/crc-seen/slice``. The drill's sign-off
configuration is ``slice-crc-seen`` in ``signoff/``, and its test runs on
the released and the drilled sources by
``tests/cases/drills/run_drill.sh crc-seen``.
