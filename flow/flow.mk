# =====================================================================
# flow.mk             Physical stages of the slice and the tile
# =====================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS  ?= 8
export PLATFORM_DIR PNR_THREADS

# Prerequisites expand as this file is read, ahead of the Makefile's own
SLICE_SDC ?= constraints/wsi_slice.sdc
TILE_SDC  ?= constraints/wsi_tile.sdc
PYTHON    ?= python3

# The metal-only ECO's own library is read by that stage alone
FLOW_LIB   := $(filter-out flow/lib/metal_eco.tcl,$(sort $(wildcard flow/lib/*.tcl))) $(PNR_HOOKS)
FLOW_MODES := func mbist

.PHONY: floorplan-slice timing-slice abstract-slice floorplan-tile place-tile \
        timing-tile floorplan-check layout-picture timing-classes

# Words: level, stage script, log name
# Each stage prints its wall time for the run records
run_stage = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && start=$$(date +%s) \
    && { BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(2) $(PNR) -exit flow/$(1)/$(3).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
    || { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }; } \
    && echo "stage: $(1) $(3) $$(($$(date +%s) - $$start)) s"

include flow/slice.mk
include flow/tile.mk
include flow/metal_eco.mk

# ---------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------

# Final layouts that the build holds, as the release's does, are held to
# the spare plan too. A build through placement alone has none.
floorplan-check: $(BUILD)/slice/3_place.def $(BUILD)/tile/3_place.def $(wildcard $(BUILD)/slice/6_final.def $(BUILD)/tile/6_final.def)
	$(PYTHON) scripts/check_floorplan.py --outline $(OUTLINE) --slice $(BUILD)/slice/3_place.def --tile $(BUILD)/tile/3_place.def \
	    --slice-lef $(BUILD)/slice/abstract/wsi_slice.lef \
	    $(if $(wildcard $(BUILD)/slice/6_final.def),--slice-final $(BUILD)/slice/6_final.def) \
	    $(if $(wildcard $(BUILD)/tile/6_final.def),--tile-final $(BUILD)/tile/6_final.def)

# The placed slice alone, as CI holds the narrow outline
.PHONY: floorplan-check-slice

floorplan-check-slice: $(BUILD)/slice/3_place.def
	$(PYTHON) scripts/check_floorplan.py --outline $(OUTLINE) --slice $<

$(BUILD)/%/placed.png: $(BUILD)/%/3_place.def scripts/layout_picture.tcl
	@mkdir -p $(BUILD)/$*/logs
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(if $(filter tile,$*),300,800) \
	    PICTURE_LEFS="$(if $(filter tile,$*),$(BUILD)/slice/abstract/wsi_slice.lef)" \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

layout-picture: $(BUILD)/slice/placed.png $(BUILD)/tile/placed.png

# ---------------------------------------------------------------------
# Setup by class of path
# ---------------------------------------------------------------------

# The worst setup path of every endpoint of a final layout at SS, sorted
# into the classes of the speed grade's record, in func and mbist. Give
# CORE_PERIOD_PS to time another grade than the constraints' own.
CLASS_MODES      := func mbist
CLASS_MODES_LIST := func,mbist

$(BUILD)/%/classes/report.txt: $(BUILD)/%/6_final.odb $(BUILD)/%/6_final.spef scripts/timing_classes.tcl \
        scripts/timing_classes.py constraints/wsi_%.sdc $(FLOW_LIB)
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/classes
	for mode in $(CLASS_MODES); do \
	    BLOCK=$* MODE=$$mode BUILD_DIR=$(BUILD)/$* SDC_FILE=constraints/wsi_$*.sdc CLASSES_DIR=$(BUILD)/$*/classes \
	    $(PNR) -exit scripts/timing_classes.tcl > $(BUILD)/$*/logs/classes_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/classes_$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/timing_classes.py report --block $* --modes $(CLASS_MODES_LIST) \
	    --csv $(BUILD)/$*/classes/classes.csv $(BUILD)/$*/classes > $@.part && mv $@.part $@
	cat $@

timing-classes: $(BUILD)/slice/classes/report.txt $(BUILD)/tile/classes/report.txt
