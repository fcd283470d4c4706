# =====================================================================
# tile.mk             Physical stages of the tile
# =====================================================================

# ---------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------

TILE_FLOORPLAN := flow/tile/setup.tcl flow/tile/floorplan.tcl flow/tile/pdn.tcl

$(BUILD)/tile/floorplan.sha256: $(BUILD)/tile/1_synth.v $(SLICE_VIEWS) FORCE
	$(call hash_inputs,$< $(SLICE_VIEWS) $(TILE_FLOORPLAN) $(FLOW_LIB),$(PNR) -version; echo "outline $(OUTLINE)")

$(BUILD)/tile/2_floorplan.odb $(BUILD)/tile/2_floorplan.def &: $(BUILD)/tile/floorplan.sha256
	$(call run_stage,tile,$(TILE_SDC),floorplan)
	@grep -E '^(outline|slice|spine|scan):' $(BUILD)/tile/logs/floorplan.log

$(BUILD)/tile/place.sha256: $(BUILD)/tile/floorplan.sha256 FORCE
	$(call hash_inputs,$< flow/tile/setup.tcl flow/tile/place.tcl $(FLOW_LIB) $(TILE_SDC),$(PNR) -version; echo "outline $(OUTLINE)")

$(BUILD)/tile/3_place.odb $(BUILD)/tile/3_place.def $(BUILD)/tile/3_place.v &: $(BUILD)/tile/place.sha256 $(BUILD)/tile/2_floorplan.odb
	$(call run_stage,tile,$(TILE_SDC),place)
	@sed -n '/^placed cells/,/^row area/p' $(BUILD)/tile/logs/place.log

floorplan-tile: $(BUILD)/tile/2_floorplan.odb

place-tile: $(BUILD)/tile/3_place.def

$(BUILD)/tile/reports/timing_%.rpt: $(BUILD)/tile/3_place.odb flow/lib/mode_timing.tcl $(TILE_SDC)
	@mkdir -p $(@D)
	BLOCK=tile STAGE=3_place MODE=$* BUILD_DIR=$(BUILD)/tile SDC_FILE=$(TILE_SDC) \
	    $(PNR) -exit flow/lib/mode_timing.tcl > $@ 2>&1

timing-tile: $(foreach mode,$(FLOW_MODES),$(BUILD)/tile/reports/timing_$(mode).rpt)
	@grep -hE '^(timing|path):' $^

# ---------------------------------------------------------------------
# Clock tree, routing and ECO
# ---------------------------------------------------------------------

.PHONY: cts-tile route-tile eco-tile final-tile gds-tile

$(BUILD)/tile/cts.sha256: $(BUILD)/tile/place.sha256 FORCE
	$(call hash_inputs,$< flow/tile/setup.tcl flow/tile/clock.tcl $(FLOW_LIB) $(TILE_SDC),$(PNR) -version; echo "outline $(OUTLINE)")

$(BUILD)/tile/4_cts.odb $(BUILD)/tile/4_cts.def $(BUILD)/tile/4_cts.v &: $(BUILD)/tile/cts.sha256 $(BUILD)/tile/3_place.odb
	$(call run_stage,tile,$(TILE_SDC),clock)
	@grep -E '^(clock|timing):' $(BUILD)/tile/logs/clock.log

$(BUILD)/tile/route.sha256: $(BUILD)/tile/cts.sha256 FORCE
	$(call hash_inputs,$< flow/tile/setup.tcl flow/tile/route.tcl $(FLOW_LIB) $(TILE_SDC),$(PNR) -version; echo "outline $(OUTLINE)")

$(BUILD)/tile/5_route.odb $(BUILD)/tile/5_route.def &: $(BUILD)/tile/route.sha256 $(BUILD)/tile/4_cts.odb
	$(call run_stage,tile,$(TILE_SDC),route)
	@grep -E '^(timing|placed cells):' $(BUILD)/tile/logs/route.log

# Change files in name order, unless make is given a list
ECO_CHANGES_tile ?= $(sort $(wildcard eco/tile/*.tcl))

$(BUILD)/tile/eco.sha256: $(BUILD)/tile/route.sha256 FORCE
	$(call hash_inputs,$< flow/tile/setup.tcl flow/tile/eco.tcl $(ECO_CHANGES_tile) $(FLOW_LIB) $(TILE_SDC),$(PNR) -version; echo "outline $(OUTLINE)")

TILE_FINAL := $(foreach suffix,odb def v spef,$(BUILD)/tile/6_final.$(suffix))

$(TILE_FINAL): export ECO_CHANGES = $(ECO_CHANGES_tile)

$(TILE_FINAL) &: $(BUILD)/tile/eco.sha256 $(BUILD)/tile/5_route.odb
	$(call run_stage,tile,$(TILE_SDC),eco)
	@grep -E '^(eco|timing|path):' $(BUILD)/tile/logs/eco.log

cts-tile: $(BUILD)/tile/4_cts.def

route-tile: $(BUILD)/tile/5_route.def

eco-tile final-tile: $(TILE_FINAL)

# ---------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------

# The slices' layout comes from their own GDS, in which the staging
# macros stay black boxes. The LEF reader takes a relative path from the
# DEF's folder, and a slice without its LEF has no size, so a mirrored
# copy is drawn a slice height off its place.
TILE_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(BUILD)/slice/abstract/wsi_slice.lef)
TILE_GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
                  $(BUILD)/slice/6_final.gds

$(BUILD)/tile/gds.sha256: $(BUILD)/tile/eco.sha256 $(BUILD)/slice/gds.sha256 FORCE
	$(call hash_inputs,$< $(BUILD)/slice/gds.sha256 flow/lib/merge_gds.py $(TILE_GDS_LEFS) \
	    $(filter-out $(BUILD)/slice/6_final.gds,$(TILE_GDS_CELLS)),$(KLAYOUT) -v)

$(BUILD)/tile/6_final.gds: $(BUILD)/tile/gds.sha256 $(BUILD)/tile/6_final.def $(BUILD)/slice/6_final.gds
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd top=wsi_tile -rd def_file=$(BUILD)/tile/6_final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TILE_GDS_LEFS)" \
	    -rd cell_gds="$(TILE_GDS_CELLS)" -rd black_boxes=fakeregfile_128x64 > $(BUILD)/tile/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/tile/logs/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/tile/logs/gds.log

gds-tile: $(BUILD)/tile/6_final.gds

# ---------------------------------------------------------------------
# Flat timing across both levels
# ---------------------------------------------------------------------

.PHONY: flat-timing

FLAT_INPUTS := $(TILE_FINAL) $(BUILD)/slice/6_final.v $(BUILD)/slice/6_final.spef scripts/flat_timing.tcl \
               flow/lib/kit.tcl $(TILE_SDC)

# One sta session a corner, both at once. The reports stand only when
# both corners pass, and each session's log stays for reading.
FLAT_CORNERS := SS FF
FLAT_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(BUILD)/tile/reports/flat_timing_$(corner).rpt)

$(FLAT_REPORTS) &: $(FLAT_INPUTS)
	@mkdir -p $(BUILD)/tile/reports
	@status=0; pids=""; \
	for corner in $(FLAT_CORNERS); do \
	    BUILD_DIR=$(BUILD)/tile FLAT_SLICE_DIR=$(BUILD)/slice FLAT_TILE_DIR=$(BUILD)/tile SDC_FILE=$(TILE_SDC) \
	        FLAT_CORNER=$$corner $(STA) -exit scripts/flat_timing.tcl \
	        > $(BUILD)/tile/reports/flat_timing_$$corner.rpt.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(FLAT_CORNERS); do \
	    log=$(BUILD)/tile/reports/flat_timing_$$corner.rpt.log; \
	    if grep -q '^flat: PASS' $$log; then cp $$log $(BUILD)/tile/reports/flat_timing_$$corner.rpt; \
	    else status=1; grep -E '^(timing|arrival|violators|flat):' $$log; tail -3 $$log; fi; \
	done; \
	exit $$status

flat-timing: $(FLAT_REPORTS)
	@grep -hE '^(timing|arrival|worst|path|violators|flat):' $^

# ---------------------------------------------------------------------
# Functional ECO
# ---------------------------------------------------------------------

# The final tile judged and repaired with the views of a slice changed
# by functional-eco-slice
.PHONY: functional-eco-tile

FUNCTIONAL_ECO_VIEWS ?= $(FUNCTIONAL_ECO)/slice/abstract

functional-eco-tile: $(TILE_FINAL)
	@test -f $(FUNCTIONAL_ECO_VIEWS)/wsi_slice_SS.lib || { echo "functional-eco-tile: no slice views in $(FUNCTIONAL_ECO_VIEWS)"; exit 1; }
	@mkdir -p $(FUNCTIONAL_ECO)/tile/logs
	BUILD_DIR=$(FUNCTIONAL_ECO)/tile SDC_FILE=$(TILE_SDC) SLICE_VIEW_DIR=$(FUNCTIONAL_ECO_VIEWS) \
	    START_DB=$(BUILD)/tile/6_final.odb START_SPEF=$(BUILD)/tile/6_final.spef \
	    $(PNR) -exit flow/tile/functional_eco.tcl > $(FUNCTIONAL_ECO)/tile/logs/functional_eco.log 2>&1 \
	    || { tail -20 $(FUNCTIONAL_ECO)/tile/logs/functional_eco.log; exit 1; }
	@grep -E '^eco:' $(FUNCTIONAL_ECO)/tile/logs/functional_eco.log | grep -v 'eco: rerouted'
