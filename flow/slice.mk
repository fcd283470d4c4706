# =====================================================================
# slice.mk            Physical stages of the slice
# =====================================================================

.PHONY: cts-slice route-slice eco-slice final-slice gds-slice views-slice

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

build/slice/cts.sha256: build/slice/place.sha256 FORCE
	$(call hash_inputs,$< flow/slice/setup.tcl flow/slice/clock.tcl $(FLOW_LIB) $(SLICE_SDC),$(PNR) -version)

build/slice/4_cts.odb build/slice/4_cts.def &: build/slice/cts.sha256 build/slice/3_place.odb
	$(call run_stage,slice,$(SLICE_SDC),clock)
	@grep -E '^(placed cells|timing:)' build/slice/logs/clock.log

build/slice/route.sha256: build/slice/cts.sha256 FORCE
	$(call hash_inputs,$< flow/slice/setup.tcl flow/slice/route.tcl $(FLOW_LIB) $(SLICE_SDC),$(PNR) -version)

build/slice/5_route.odb build/slice/5_route.def &: build/slice/route.sha256 build/slice/4_cts.odb
	$(call run_stage,slice,$(SLICE_SDC),route)
	@grep -E '^(route:|placed cells|fillers|timing:|antenna:)' build/slice/logs/route.log

# Change files in name order, unless make is given a list
ECO_CHANGES_slice ?= $(sort $(wildcard eco/slice/*.tcl))

build/slice/eco.sha256: build/slice/route.sha256 FORCE
	$(call hash_inputs,$< flow/slice/setup.tcl flow/slice/eco.tcl $(ECO_CHANGES_slice) $(FLOW_LIB) $(SLICE_SDC),$(PNR) -version)

SLICE_FINAL := $(foreach suffix,odb def v spef,build/slice/6_final.$(suffix))

$(SLICE_FINAL): export ECO_CHANGES = $(ECO_CHANGES_slice)

$(SLICE_FINAL) &: build/slice/eco.sha256 build/slice/5_route.odb
	$(call run_stage,slice,$(SLICE_SDC),eco)
	@grep -E '^(eco:|placed cells|  RVT|utilization|timing:|path:)' build/slice/logs/eco.log

floorplan-slice: build/slice/2_floorplan.odb

cts-slice: build/slice/4_cts.odb

route-slice: build/slice/5_route.odb

eco-slice final-slice: $(SLICE_FINAL)

build/slice/reports/timing_%.rpt: build/slice/3_place.odb flow/lib/mode_timing.tcl $(SLICE_SDC)
	@mkdir -p $(@D)
	BLOCK=slice STAGE=3_place MODE=$* BUILD_DIR=build/slice SDC_FILE=$(SLICE_SDC) \
	    $(PNR) -exit flow/lib/mode_timing.tcl > $@ 2>&1

timing-slice: $(foreach mode,$(FLOW_MODES),build/slice/reports/timing_$(mode).rpt)
	@grep -hE '^(timing|path):' $^

# ---------------------------------------------------------------------
# Slice GDS
# ---------------------------------------------------------------------

# The staging macro has no layout and stays a black box
SLICE_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLICE_GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

build/slice/gds.sha256: build/slice/eco.sha256 FORCE
	$(call hash_inputs,$< flow/lib/merge_gds.py $(SLICE_GDS_LEFS) $(SLICE_GDS_CELLS),$(KLAYOUT) -v)

build/slice/6_final.gds: build/slice/gds.sha256 build/slice/6_final.def
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd top=wsi_slice -rd def_file=build/slice/6_final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SLICE_GDS_LEFS)" \
	    -rd cell_gds="$(SLICE_GDS_CELLS)" -rd black_boxes=fakeregfile_128x64 > build/slice/logs/gds.log 2>&1 \
	    || { tail -20 build/slice/logs/gds.log; exit 1; }
	@grep '^gds:' build/slice/logs/gds.log

gds-slice: build/slice/6_final.gds

# ---------------------------------------------------------------------
# Slice abstract
# ---------------------------------------------------------------------

# One corner a session, from the constraints without the board drivers
SLICE_VIEWS := build/slice/abstract/wsi_slice.lef \
               $(foreach corner,SS FF TT,build/slice/abstract/wsi_slice_$(corner).lib) \
               $(foreach corner,SS FF,build/slice/abstract/wsi_slice_$(corner).latency)

build/slice/abstract.sha256: build/slice/eco.sha256 FORCE
	$(call hash_inputs,$< flow/slice/abstract.tcl flow/slice/setup.tcl $(FLOW_LIB) $(SLICE_SDC),$(PNR) -version)

SLICE_ABSTRACT := build/slice/abstract.sha256 build/slice/6_final.odb build/slice/6_final.spef

build/slice/abstract/wsi_slice.lef: $(SLICE_ABSTRACT)
	@mkdir -p $(@D) build/slice/logs
	BUILD_DIR=build/slice SDC_FILE=$(SLICE_SDC) TIMING_VIEW=1 CORNER=SS VIEW_LEF=$@ \
	    $(PNR) -exit flow/slice/abstract.tcl > build/slice/logs/abstract_lef.log 2>&1

# The mean register latency comes from the same session
build/slice/abstract/wsi_slice_%.lib build/slice/abstract/wsi_slice_%.latency: $(SLICE_ABSTRACT)
	@mkdir -p $(@D) build/slice/logs
	BUILD_DIR=build/slice SDC_FILE=$(SLICE_SDC) TIMING_VIEW=1 CORNER=$* \
	    VIEW_LIB=build/slice/abstract/wsi_slice_$*.lib VIEW_LATENCY=build/slice/abstract/wsi_slice_$*.latency \
	    $(PNR) -exit flow/slice/abstract.tcl > build/slice/logs/abstract_$*.log 2>&1

abstract-slice: $(SLICE_VIEWS)

# ---------------------------------------------------------------------
# Slice hand-off
# ---------------------------------------------------------------------

views-slice: $(SLICE_FINAL) build/slice/6_final.gds $(SLICE_VIEWS)

# Routed picture for the run records, cells only as for the placed one
build/slice/routed.png: build/slice/6_final.def scripts/layout_picture.tcl
	@mkdir -p build/slice/logs
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 PICTURE_LEFS= \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > build/slice/logs/routed_picture.log 2>&1

# ---------------------------------------------------------------------
# Functional ECO
# ---------------------------------------------------------------------

# A late change on the final slice, given as change files that find
# their cells and nets by RTL name. The result has its own folder, so
# the final layout stays as make built it.
FUNCTIONAL_ECO ?= build/functional_eco

.PHONY: functional-eco-slice

functional-eco-slice: $(SLICE_FINAL)
	@test -n "$(FUNCTIONAL_ECO_CHANGES)" || { echo "functional-eco-slice: FUNCTIONAL_ECO_CHANGES names no change file"; exit 1; }
	@mkdir -p $(FUNCTIONAL_ECO)/slice/logs
	BUILD_DIR=$(FUNCTIONAL_ECO)/slice SDC_FILE=$(SLICE_SDC) START_DB=build/slice/6_final.odb \
	    START_SPEF=build/slice/6_final.spef ECO_CHANGES="$(FUNCTIONAL_ECO_CHANGES)" \
	    $(PNR) -exit flow/slice/functional_eco.tcl > $(FUNCTIONAL_ECO)/slice/logs/functional_eco.log 2>&1 \
	    || { tail -20 $(FUNCTIONAL_ECO)/slice/logs/functional_eco.log; exit 1; }
	@grep -E '^eco:' $(FUNCTIONAL_ECO)/slice/logs/functional_eco.log | grep -v 'eco: rerouted'

# ---------------------------------------------------------------------
# View changes
# ---------------------------------------------------------------------

# The tables of the slice's timing views that moved most against the
# views in VIEWS_BEFORE, corner by corner. It fails when a table is in
# one view alone.
.PHONY: view-changes

view-changes: $(foreach corner,SS TT FF,build/slice/abstract/wsi_slice_$(corner).lib) scripts/view_changes.py
	@test -n "$(VIEWS_BEFORE)" || { echo "view-changes: VIEWS_BEFORE names no folder"; exit 1; }
	@status=0; for corner in SS TT FF; do \
	    echo "view_changes: corner $$corner"; \
	    $(PYTHON) scripts/view_changes.py $(VIEWS_BEFORE)/wsi_slice_$$corner.lib \
	        build/slice/abstract/wsi_slice_$$corner.lib 3 || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------
# Hold gap
# ---------------------------------------------------------------------

# Hold slack lost from the placement estimate to extraction at FF, by
# class of endpoint, on the final slice, which sets the repair's margin
.PHONY: hold-gap

hold-gap: $(SLICE_FINAL) scripts/hold_gap.tcl scripts/hold_gap.py
	@mkdir -p build/slice/reports/hold_gap build/slice/logs
	@BUILD_DIR=build/slice HOLD_STAGE=6_final HOLD_SPEF=build/slice/6_final.spef HOLD_GAP_DIR=build/slice/reports/hold_gap \
	    SDC_FILE=$(SLICE_SDC) $(PNR) -exit scripts/hold_gap.tcl > build/slice/logs/hold_gap.log 2>&1 \
	    || { tail -5 build/slice/logs/hold_gap.log; exit 1; }
	@$(PYTHON) scripts/hold_gap.py build/slice/reports/hold_gap

# ---------------------------------------------------------------------
# Macro clocks
# ---------------------------------------------------------------------

# The macros' clock offsets from the mean register arrival, and the worst
# slack into their inputs and out of their read data, on the final slice
.PHONY: macro-slack

macro-slack: $(SLICE_FINAL) scripts/macro_slack.tcl
	@mkdir -p build/slice/logs
	@BUILD_DIR=build/slice SDC_FILE=$(SLICE_SDC) $(PNR) -exit scripts/macro_slack.tcl > build/slice/logs/macro_slack.log 2>&1 \
	    || { tail -5 build/slice/logs/macro_slack.log; exit 1; }
	@grep -E '^(clock|macro_slack):' build/slice/logs/macro_slack.log
