# =====================================================================
# slice.mk            Physical stages of the slice
# =====================================================================

.PHONY: cts-slice route-slice eco-slice final-slice gds-slice views-slice

# ---------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------

SLICE_FLOORPLAN := flow/slice/setup.tcl flow/slice/floorplan.tcl flow/slice/pdn.tcl

$(BUILD)/slice/floorplan.sha256: $(BUILD)/slice/1_synth.v FORCE
	$(call hash_inputs,$< $(SLICE_FLOORPLAN) $(FLOW_LIB),$(PNR) -version; echo "outline $(OUTLINE)")

$(BUILD)/slice/2_floorplan.odb $(BUILD)/slice/2_floorplan.def &: $(BUILD)/slice/floorplan.sha256
	$(call run_stage,slice,$(SLICE_SDC),floorplan)
	@grep -E '^(outline|macro|scan):' $(BUILD)/slice/logs/floorplan.log

$(BUILD)/slice/place.sha256: $(BUILD)/slice/floorplan.sha256 FORCE
	$(call hash_inputs,$< flow/slice/setup.tcl flow/slice/place.tcl $(FLOW_LIB) $(SLICE_SDC),$(PNR) -version; echo "outline $(OUTLINE)")

$(BUILD)/slice/3_place.odb $(BUILD)/slice/3_place.def $(BUILD)/slice/3_place.v &: $(BUILD)/slice/place.sha256 $(BUILD)/slice/2_floorplan.odb
	$(call run_stage,slice,$(SLICE_SDC),place)
	@sed -n '/^placed cells/,/^row area/p' $(BUILD)/slice/logs/place.log

$(BUILD)/slice/cts.sha256: $(BUILD)/slice/place.sha256 FORCE
	$(call hash_inputs,$< flow/slice/setup.tcl flow/slice/clock.tcl $(FLOW_LIB) $(SLICE_SDC),$(PNR) -version; echo "outline $(OUTLINE)")

$(BUILD)/slice/4_cts.odb $(BUILD)/slice/4_cts.def &: $(BUILD)/slice/cts.sha256 $(BUILD)/slice/3_place.odb
	$(call run_stage,slice,$(SLICE_SDC),clock)
	@grep -E '^(placed cells|timing:)' $(BUILD)/slice/logs/clock.log

$(BUILD)/slice/route.sha256: $(BUILD)/slice/cts.sha256 FORCE
	$(call hash_inputs,$< flow/slice/setup.tcl flow/slice/route.tcl $(FLOW_LIB) $(SLICE_SDC),$(PNR) -version; echo "outline $(OUTLINE)")

$(BUILD)/slice/5_route.odb $(BUILD)/slice/5_route.def &: $(BUILD)/slice/route.sha256 $(BUILD)/slice/4_cts.odb
	$(call run_stage,slice,$(SLICE_SDC),route)
	@grep -E '^(route:|placed cells|fillers|timing:|antenna:)' $(BUILD)/slice/logs/route.log

# Change files in name order, unless make is given a list
ECO_CHANGES_slice ?= $(sort $(wildcard eco/slice/*.tcl))

$(BUILD)/slice/eco.sha256: $(BUILD)/slice/route.sha256 FORCE
	$(call hash_inputs,$< flow/slice/setup.tcl flow/slice/eco.tcl $(ECO_CHANGES_slice) $(FLOW_LIB) $(SLICE_SDC),$(PNR) -version; echo "outline $(OUTLINE)")

SLICE_FINAL := $(foreach suffix,odb def v spef,$(BUILD)/slice/6_final.$(suffix))

$(SLICE_FINAL): export ECO_CHANGES = $(ECO_CHANGES_slice)

$(SLICE_FINAL) &: $(BUILD)/slice/eco.sha256 $(BUILD)/slice/5_route.odb
	$(call run_stage,slice,$(SLICE_SDC),eco)
	@grep -E '^(eco:|placed cells|  RVT|utilization|timing:|path:)' $(BUILD)/slice/logs/eco.log

floorplan-slice: $(BUILD)/slice/2_floorplan.odb

cts-slice: $(BUILD)/slice/4_cts.odb

route-slice: $(BUILD)/slice/5_route.odb

eco-slice final-slice: $(SLICE_FINAL)

$(BUILD)/slice/reports/timing_%.rpt: $(BUILD)/slice/3_place.odb flow/lib/mode_timing.tcl $(SLICE_SDC)
	@mkdir -p $(@D)
	BLOCK=slice STAGE=3_place MODE=$* BUILD_DIR=$(BUILD)/slice SDC_FILE=$(SLICE_SDC) \
	    $(PNR) -exit flow/lib/mode_timing.tcl > $@ 2>&1

timing-slice: $(foreach mode,$(FLOW_MODES),$(BUILD)/slice/reports/timing_$(mode).rpt)
	@grep -hE '^(timing|path):' $^

# ---------------------------------------------------------------------
# Slice GDS
# ---------------------------------------------------------------------

# The staging macro has no layout and stays a black box
SLICE_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLICE_GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BUILD)/slice/gds.sha256: $(BUILD)/slice/eco.sha256 FORCE
	$(call hash_inputs,$< flow/lib/merge_gds.py $(SLICE_GDS_LEFS) $(SLICE_GDS_CELLS),$(KLAYOUT) -v)

$(BUILD)/slice/6_final.gds: $(BUILD)/slice/gds.sha256 $(BUILD)/slice/6_final.def
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd top=wsi_slice -rd def_file=$(BUILD)/slice/6_final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SLICE_GDS_LEFS)" \
	    -rd cell_gds="$(SLICE_GDS_CELLS)" -rd black_boxes=fakeregfile_128x64 > $(BUILD)/slice/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/slice/logs/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/slice/logs/gds.log

gds-slice: $(BUILD)/slice/6_final.gds

# ---------------------------------------------------------------------
# Slice abstract
# ---------------------------------------------------------------------

# One corner a session, from the constraints without the board drivers
SLICE_VIEWS := $(BUILD)/slice/abstract/wsi_slice.lef \
               $(foreach corner,SS FF TT,$(BUILD)/slice/abstract/wsi_slice_$(corner).lib) \
               $(foreach corner,SS FF,$(BUILD)/slice/abstract/wsi_slice_$(corner).latency)

$(BUILD)/slice/abstract.sha256: $(BUILD)/slice/eco.sha256 FORCE
	$(call hash_inputs,$< flow/slice/abstract.tcl flow/slice/setup.tcl $(FLOW_LIB) $(SLICE_SDC),$(PNR) -version; echo "outline $(OUTLINE)")

SLICE_ABSTRACT := $(BUILD)/slice/abstract.sha256 $(BUILD)/slice/6_final.odb $(BUILD)/slice/6_final.spef

$(BUILD)/slice/abstract/wsi_slice.lef: $(SLICE_ABSTRACT)
	@mkdir -p $(@D) $(BUILD)/slice/logs
	BUILD_DIR=$(BUILD)/slice SDC_FILE=$(SLICE_SDC) TIMING_VIEW=1 CORNER=SS VIEW_LEF=$@ \
	    $(PNR) -exit flow/slice/abstract.tcl > $(BUILD)/slice/logs/abstract_lef.log 2>&1

# The mean register latency comes from the same session
$(BUILD)/slice/abstract/wsi_slice_%.lib $(BUILD)/slice/abstract/wsi_slice_%.latency: $(SLICE_ABSTRACT)
	@mkdir -p $(@D) $(BUILD)/slice/logs
	BUILD_DIR=$(BUILD)/slice SDC_FILE=$(SLICE_SDC) TIMING_VIEW=1 CORNER=$* \
	    VIEW_LIB=$(BUILD)/slice/abstract/wsi_slice_$*.lib VIEW_LATENCY=$(BUILD)/slice/abstract/wsi_slice_$*.latency \
	    $(PNR) -exit flow/slice/abstract.tcl > $(BUILD)/slice/logs/abstract_$*.log 2>&1

abstract-slice: $(SLICE_VIEWS)

# ---------------------------------------------------------------------
# Slice hand-off
# ---------------------------------------------------------------------

views-slice: $(SLICE_FINAL) $(BUILD)/slice/6_final.gds $(SLICE_VIEWS)

# Routed picture for the run records, cells only as for the placed one
$(BUILD)/slice/routed.png: $(BUILD)/slice/6_final.def scripts/layout_picture.tcl
	@mkdir -p $(BUILD)/slice/logs
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 PICTURE_LEFS= \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > $(BUILD)/slice/logs/routed_picture.log 2>&1

# ---------------------------------------------------------------------
# Functional ECO
# ---------------------------------------------------------------------

# A late change on the final slice, given as change files that find
# their cells and nets by RTL name. The result has its own folder, so
# the final layout stays as make built it.
FUNCTIONAL_ECO ?= $(BUILD)/functional_eco

.PHONY: functional-eco-slice

functional-eco-slice: $(SLICE_FINAL)
	@test -n "$(FUNCTIONAL_ECO_CHANGES)" || { echo "functional-eco-slice: FUNCTIONAL_ECO_CHANGES names no change file"; exit 1; }
	@mkdir -p $(FUNCTIONAL_ECO)/slice/logs
	BUILD_DIR=$(FUNCTIONAL_ECO)/slice SDC_FILE=$(SLICE_SDC) START_DB=$(BUILD)/slice/6_final.odb \
	    START_SPEF=$(BUILD)/slice/6_final.spef ECO_CHANGES="$(FUNCTIONAL_ECO_CHANGES)" \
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

view-changes: $(foreach corner,SS TT FF,$(BUILD)/slice/abstract/wsi_slice_$(corner).lib) scripts/view_changes.py
	@test -n "$(VIEWS_BEFORE)" || { echo "view-changes: VIEWS_BEFORE names no folder"; exit 1; }
	@status=0; for corner in SS TT FF; do \
	    echo "view_changes: corner $$corner"; \
	    $(PYTHON) scripts/view_changes.py $(VIEWS_BEFORE)/wsi_slice_$$corner.lib \
	        $(BUILD)/slice/abstract/wsi_slice_$$corner.lib 3 || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------
# Hold gap
# ---------------------------------------------------------------------

# Hold slack lost from the placement estimate to extraction at FF, by
# class of endpoint, on the final slice, which sets the repair's margin
.PHONY: hold-gap

hold-gap: $(SLICE_FINAL) scripts/hold_gap.tcl scripts/hold_gap.py
	@mkdir -p $(BUILD)/slice/reports/hold_gap $(BUILD)/slice/logs
	@BUILD_DIR=$(BUILD)/slice HOLD_STAGE=6_final HOLD_SPEF=$(BUILD)/slice/6_final.spef HOLD_GAP_DIR=$(BUILD)/slice/reports/hold_gap \
	    SDC_FILE=$(SLICE_SDC) $(PNR) -exit scripts/hold_gap.tcl > $(BUILD)/slice/logs/hold_gap.log 2>&1 \
	    || { tail -5 $(BUILD)/slice/logs/hold_gap.log; exit 1; }
	@$(PYTHON) scripts/hold_gap.py $(BUILD)/slice/reports/hold_gap

# ---------------------------------------------------------------------
# Macro clocks
# ---------------------------------------------------------------------

# The macros' clock offsets from the mean register arrival, and the worst
# slack into their inputs and out of their read data, on the final slice
.PHONY: macro-slack

macro-slack: $(SLICE_FINAL) scripts/macro_slack.tcl
	@mkdir -p $(BUILD)/slice/logs
	@BUILD_DIR=$(BUILD)/slice SDC_FILE=$(SLICE_SDC) $(PNR) -exit scripts/macro_slack.tcl > $(BUILD)/slice/logs/macro_slack.log 2>&1 \
	    || { tail -5 $(BUILD)/slice/logs/macro_slack.log; exit 1; }
	@grep -E '^(clock|macro_slack):' $(BUILD)/slice/logs/macro_slack.log
