# =====================================================================
# tile.mk             Physical stages of the tile
# =====================================================================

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
# Clock tree
# ---------------------------------------------------------------------

.PHONY: cts-tile

build/tile/cts.sha256: build/tile/place.sha256 FORCE
	$(call hash_inputs,$< flow/tile/setup.tcl flow/tile/cts.tcl $(FLOW_LIB) $(TILE_SDC),$(PNR) -version)

build/tile/4_cts.odb build/tile/4_cts.def build/tile/4_cts.v &: build/tile/cts.sha256 build/tile/3_place.odb
	$(call run_stage,tile,$(TILE_SDC),cts)
	@grep -E '^(clock|timing):' build/tile/logs/cts.log

cts-tile: build/tile/4_cts.def
