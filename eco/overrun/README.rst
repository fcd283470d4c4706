..
   =====================================================================
   README.rst           Credit overrun change of release 1.1
   =====================================================================

##########################
Credit overrun change
##########################

Release 1.1 discards and flags a flit sent without credit, as the
Tupungato-WSI interface specification, section 2.4, defines. The 1.0
sources and stages stay as they are, so make still builds the 1.0
layouts, and the change is made on copies of them.

=====================  ==========================================================
File                   Content
=====================  ==========================================================
rtl.patch              The RTL change, applied to a copy of ``rtl/``
bench.patch            The reference model and testbench change, applied after it
slice.tcl              The change on the released slice layout: 15 gates and the
                       ``OVERRUN`` register, found from the RTL names of the
                       registers they read
=====================  ==========================================================

``make overrun-src`` copies ``rtl/``, ``model/`` and ``tb/`` to
``build/overrun/src`` and applies both patches there. The slice is then
synthesized from the copy for the equivalence checks, and the change file
is applied to the released slice by the slice's functional ECO stage.
That stage locks every start cell, places the new cells in free sites
near their pins, routes only the nets whose pins changed, extracts, and
repairs only where timing misses. The tile's functional ECO stage judges
the released tile with the changed slice's views in the same way.

The cases of the change are in ``tests/cases/overrun``, which also
gives their result on the 1.0 sources and on the patched copy. The
sign-off configurations of the change are ``slice-overrun`` and
``tile-overrun`` in ``signoff/``, and the run record is the Credit
overrun ECO record under ``runs/``.
