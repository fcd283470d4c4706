# =====================================================================
# slice.mk            Physical stages of the slice
# =====================================================================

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
