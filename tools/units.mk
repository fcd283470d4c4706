# =====================================================================
# units.mk            Synthesis for the cell counts by unit
# =====================================================================

# Kept apart from tools.mk, whose content the flow's synthesis hashes,
# so that a change here never starts the flow again.
UNIT_SCRIPT := tools/unit_sizes.tcl

# Words: level, top, output folder, constraints, sources
synthesize_units = $(SYNTH) $(UNIT_SCRIPT) $(1) $(2) $(3) $(4) $(SYNTH_THREADS) $(5) > $(3)/units.log 2>&1
