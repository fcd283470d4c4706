# =====================================================================
# flow.mk             Physical stages of the slice and the tile
# =====================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS  ?= 6
export PLATFORM_DIR PNR_THREADS

# Prerequisites expand as this file is read, ahead of the Makefile's own
SLICE_SDC ?= constraints/wsi_slice.sdc
TILE_SDC  ?= constraints/wsi_tile.sdc
PYTHON    ?= python3

FLOW_LIB   := $(sort $(wildcard flow/lib/*.tcl))
FLOW_MODES := func mbist

.PHONY: floorplan-slice timing-slice abstract-slice floorplan-tile place-tile \
        timing-tile floorplan-check layout-picture

# Words: level, stage script, log name
run_stage = mkdir -p build/$(1)/logs && BUILD_DIR=build/$(1) SDC_FILE=$(2) \
    $(PNR) -exit flow/$(1)/$(3).tcl > build/$(1)/logs/$(3).log 2>&1 \
    || { tail -20 build/$(1)/logs/$(3).log; exit 1; }

# ---------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------

SLICE_FLOORPLAN := flow/slice/setup.tcl flow/slice/floorplan.tcl flow/slice/pdn.tcl

build/slice/floorplan.sha256: build/slice/1_synth.v FORCE
	$(call hash_inputs,$< $(SLICE_FLOORPLAN) $(FLOW_LIB),$(PNR) -version)

build/slice/2_floorplan.odb build/slice/2_floorplan.def &: build/slice/floorplan.sha256
	$(call run_stage,slice,$(SLICE_SDC),floorplan)
	@grep -E '^(outline|macro|scan):' build/slice/logs/floorplan.log

build/slice/place.sha256: build/slice/floorplan.sha256 FORCE
	$(call hash_inputs,$< flow/slice/setup.tcl flow/slice/place.tcl $(FLOW_LIB) $(SLICE_SDC),$(PNR) -version)

build/slice/3_place.odb build/slice/3_place.def build/slice/3_place.v &: build/slice/place.sha256 build/slice/2_floorplan.odb
	$(call run_stage,slice,$(SLICE_SDC),place)
	@sed -n '/^placed cells/,/^row area/p' build/slice/logs/place.log

floorplan-slice: build/slice/2_floorplan.odb

build/slice/reports/timing_%.rpt: build/slice/3_place.odb flow/lib/mode_timing.tcl $(SLICE_SDC)
	@mkdir -p $(@D)
	BLOCK=slice STAGE=3_place MODE=$* BUILD_DIR=build/slice SDC_FILE=$(SLICE_SDC) \
	    $(PNR) -exit flow/lib/mode_timing.tcl > $@ 2>&1

timing-slice: $(foreach mode,$(FLOW_MODES),build/slice/reports/timing_$(mode).rpt)
	@grep -hE '^(timing|path):' $^

# ---------------------------------------------------------------------
# Slice abstract
# ---------------------------------------------------------------------

# One corner a session, from the constraints without the board drivers
SLICE_VIEWS := build/slice/abstract/wsi_slice.lef \
               $(foreach corner,SS FF TT,build/slice/abstract/wsi_slice_$(corner).lib)

SLICE_ABSTRACT := build/slice/3_place.odb flow/slice/abstract.tcl flow/slice/setup.tcl $(FLOW_LIB) $(SLICE_SDC)

build/slice/abstract/wsi_slice.lef: $(SLICE_ABSTRACT)
	@mkdir -p $(@D) build/slice/logs
	BUILD_DIR=build/slice SDC_FILE=$(SLICE_SDC) TIMING_VIEW=1 CORNER=SS VIEW_LEF=$@ \
	    $(PNR) -exit flow/slice/abstract.tcl > build/slice/logs/abstract_lef.log 2>&1

build/slice/abstract/wsi_slice_%.lib: $(SLICE_ABSTRACT)
	@mkdir -p $(@D) build/slice/logs
	BUILD_DIR=build/slice SDC_FILE=$(SLICE_SDC) TIMING_VIEW=1 CORNER=$* VIEW_LIB=$@ \
	    $(PNR) -exit flow/slice/abstract.tcl > build/slice/logs/abstract_$*.log 2>&1

abstract-slice: $(SLICE_VIEWS)

# ---------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------

TILE_FLOORPLAN := flow/tile/setup.tcl flow/tile/floorplan.tcl flow/tile/pdn.tcl

build/tile/floorplan.sha256: build/tile/1_synth.v $(SLICE_VIEWS) FORCE
	$(call hash_inputs,$< $(SLICE_VIEWS) $(TILE_FLOORPLAN) $(FLOW_LIB),$(PNR) -version)

build/tile/2_floorplan.odb build/tile/2_floorplan.def &: build/tile/floorplan.sha256
	$(call run_stage,tile,$(TILE_SDC),floorplan)
	@grep -E '^(outline|slice|spine|scan):' build/tile/logs/floorplan.log

build/tile/place.sha256: build/tile/floorplan.sha256 FORCE
	$(call hash_inputs,$< flow/tile/setup.tcl flow/tile/place.tcl $(FLOW_LIB) $(TILE_SDC),$(PNR) -version)

build/tile/3_place.odb build/tile/3_place.def build/tile/3_place.v &: build/tile/place.sha256 build/tile/2_floorplan.odb
	$(call run_stage,tile,$(TILE_SDC),place)
	@sed -n '/^placed cells/,/^row area/p' build/tile/logs/place.log

floorplan-tile: build/tile/2_floorplan.odb

place-tile: build/tile/3_place.def

build/tile/reports/timing_%.rpt: build/tile/3_place.odb flow/lib/mode_timing.tcl $(TILE_SDC)
	@mkdir -p $(@D)
	BLOCK=tile STAGE=3_place MODE=$* BUILD_DIR=build/tile SDC_FILE=$(TILE_SDC) \
	    $(PNR) -exit flow/lib/mode_timing.tcl > $@ 2>&1

timing-tile: $(foreach mode,$(FLOW_MODES),build/tile/reports/timing_$(mode).rpt)
	@grep -hE '^(timing|path):' $^

# ---------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------

floorplan-check: build/slice/3_place.def build/tile/3_place.def
	$(PYTHON) scripts/check_floorplan.py --slice build/slice/3_place.def --tile build/tile/3_place.def

build/%/placed.png: build/%/3_place.def scripts/layout_picture.tcl
	@mkdir -p build/$*/logs
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(if $(filter tile,$*),300,800) \
	    PICTURE_LEFS="$(if $(filter tile,$*),build/slice/abstract/wsi_slice.lef)" \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > build/$*/logs/picture.log 2>&1

layout-picture: build/slice/placed.png build/tile/placed.png
