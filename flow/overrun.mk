# =====================================================================
# overrun.mk          Release 1.1 credit overrun ECO
# =====================================================================

# The 1.0 sources and stages stay as they are. The change is made on a
# patched copy of the sources and on the released layouts.

OVERRUN         := build/overrun
OVERRUN_SRC     := $(OVERRUN)/src
OVERRUN_PATCHES := eco/overrun/rtl.patch $(wildcard eco/overrun/bench.patch)
OVERRUN_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
OVERRUN_RTL     := $(addprefix $(OVERRUN_SRC)/,rtl/wsi_pkg.sv $(filter-out rtl/wsi_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: overrun-src synth-slice-overrun synth-tile-overrun eco-slice-overrun gds-slice-overrun \
        abstract-slice-overrun eco-tile-overrun gds-tile-overrun overrun-build

# ---------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------

$(OVERRUN)/src.sha256: FORCE
	$(call hash_inputs,$(OVERRUN_SOURCES) $(OVERRUN_PATCHES),patch --version | head -n 1)

$(OVERRUN_SRC)/patched: $(OVERRUN)/src.sha256
	rm -rf $(OVERRUN_SRC)
	mkdir -p $(OVERRUN_SRC)
	cp -r rtl model tb $(OVERRUN_SRC)/
	for file in $(OVERRUN_PATCHES); do \
	    patch -d $(OVERRUN_SRC) -p1 -s -N --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

overrun-src: $(OVERRUN_SRC)/patched

# ---------------------------------------------------------------------
# Synthesis of the patched sources
# ---------------------------------------------------------------------

$(OVERRUN)/slice/synth.sha256: $(OVERRUN_SRC)/patched FORCE
	$(call hash_inputs,$(OVERRUN_RTL) $(SLICE_SDC) $(SYNTH_FILES),$(SYNTH_VERSION))

$(OVERRUN)/slice/1_synth.v: $(OVERRUN)/slice/synth.sha256
	$(call synthesize,slice,wsi_slice,$(OVERRUN)/slice,$(SLICE_SDC),$(OVERRUN_RTL))

$(OVERRUN)/tile/synth.sha256: $(OVERRUN_SRC)/patched FORCE
	$(call hash_inputs,$(OVERRUN_RTL) $(TILE_SDC) $(SYNTH_FILES),$(SYNTH_VERSION))

$(OVERRUN)/tile/1_synth.v: $(OVERRUN)/tile/synth.sha256
	$(call synthesize,tile,wsi_tile,$(OVERRUN)/tile,$(TILE_SDC),$(OVERRUN_RTL))

synth-slice-overrun: $(OVERRUN)/slice/1_synth.v
	@cat $(OVERRUN)/slice/reports/synth_counts.txt

synth-tile-overrun: $(OVERRUN)/tile/1_synth.v
	@cat $(OVERRUN)/tile/reports/synth_counts.txt

# ---------------------------------------------------------------------
# Slice ECO on the released layout
# ---------------------------------------------------------------------

OVERRUN_SLICE_CHANGES := eco/overrun/slice.tcl

$(OVERRUN)/slice/eco.sha256: build/slice/eco.sha256 FORCE
	$(call hash_inputs,$< $(OVERRUN_SLICE_CHANGES) flow/slice/setup.tcl flow/slice/functional_eco.tcl \
	    $(FLOW_LIB) $(SLICE_SDC),$(PNR) -version)

OVERRUN_SLICE_FINAL := $(foreach suffix,odb def v spef,$(OVERRUN)/slice/6_final.$(suffix))

$(OVERRUN_SLICE_FINAL) &: $(OVERRUN)/slice/eco.sha256 $(SLICE_FINAL)
	@mkdir -p $(OVERRUN)/slice/logs
	@start=$$(date +%s); \
	BUILD_DIR=$(OVERRUN)/slice SDC_FILE=$(SLICE_SDC) START_DB=build/slice/6_final.odb \
	    START_SPEF=build/slice/6_final.spef ECO_CHANGES="$(OVERRUN_SLICE_CHANGES)" \
	    $(PNR) -exit flow/slice/functional_eco.tcl > $(OVERRUN)/slice/logs/functional_eco.log 2>&1 \
	    || { tail -20 $(OVERRUN)/slice/logs/functional_eco.log; exit 1; }; \
	echo "stage: slice functional ECO $$(($$(date +%s) - $$start)) s"
	@grep -E '^(eco|overrun):' $(OVERRUN)/slice/logs/functional_eco.log | grep -v 'eco: rerouted'

eco-slice-overrun: $(OVERRUN_SLICE_FINAL)

# ---------------------------------------------------------------------
# Slice GDS and views
# ---------------------------------------------------------------------

$(OVERRUN)/slice/gds.sha256: $(OVERRUN)/slice/eco.sha256 FORCE
	$(call hash_inputs,$< flow/lib/merge_gds.py $(SLICE_GDS_LEFS) $(SLICE_GDS_CELLS),$(KLAYOUT) -v)

$(OVERRUN)/slice/6_final.gds: $(OVERRUN)/slice/gds.sha256 $(OVERRUN)/slice/6_final.def
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd top=wsi_slice -rd def_file=$(OVERRUN)/slice/6_final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SLICE_GDS_LEFS)" \
	    -rd cell_gds="$(SLICE_GDS_CELLS)" -rd black_boxes=fakeregfile_128x64 > $(OVERRUN)/slice/logs/gds.log 2>&1 \
	    || { tail -20 $(OVERRUN)/slice/logs/gds.log; exit 1; }
	@grep '^gds:' $(OVERRUN)/slice/logs/gds.log

gds-slice-overrun: $(OVERRUN)/slice/6_final.gds

# One corner a session, as for the released views
OVERRUN_VIEW_DIR := $(OVERRUN)/slice/abstract
OVERRUN_SLICE_VIEWS := $(OVERRUN_VIEW_DIR)/wsi_slice.lef \
                       $(foreach corner,SS FF TT,$(OVERRUN_VIEW_DIR)/wsi_slice_$(corner).lib) \
                       $(foreach corner,SS FF,$(OVERRUN_VIEW_DIR)/wsi_slice_$(corner).latency)

$(OVERRUN)/slice/abstract.sha256: $(OVERRUN)/slice/eco.sha256 FORCE
	$(call hash_inputs,$< flow/slice/abstract.tcl flow/slice/setup.tcl $(FLOW_LIB) $(SLICE_SDC),$(PNR) -version)

OVERRUN_SLICE_ABSTRACT := $(OVERRUN)/slice/abstract.sha256 $(OVERRUN)/slice/6_final.odb $(OVERRUN)/slice/6_final.spef

$(OVERRUN_VIEW_DIR)/wsi_slice.lef: $(OVERRUN_SLICE_ABSTRACT)
	@mkdir -p $(@D)
	BUILD_DIR=$(OVERRUN)/slice SDC_FILE=$(SLICE_SDC) TIMING_VIEW=1 CORNER=SS VIEW_LEF=$@ \
	    $(PNR) -exit flow/slice/abstract.tcl > $(OVERRUN)/slice/logs/abstract_lef.log 2>&1

$(OVERRUN_VIEW_DIR)/wsi_slice_%.lib $(OVERRUN_VIEW_DIR)/wsi_slice_%.latency: $(OVERRUN_SLICE_ABSTRACT)
	@mkdir -p $(@D)
	BUILD_DIR=$(OVERRUN)/slice SDC_FILE=$(SLICE_SDC) TIMING_VIEW=1 CORNER=$* \
	    VIEW_LIB=$(OVERRUN_VIEW_DIR)/wsi_slice_$*.lib VIEW_LATENCY=$(OVERRUN_VIEW_DIR)/wsi_slice_$*.latency \
	    $(PNR) -exit flow/slice/abstract.tcl > $(OVERRUN)/slice/logs/abstract_$*.log 2>&1

abstract-slice-overrun: $(OVERRUN_SLICE_VIEWS)

# ---------------------------------------------------------------------
# Tile judged with the changed slice
# ---------------------------------------------------------------------

$(OVERRUN)/tile/eco.sha256: build/tile/eco.sha256 $(OVERRUN)/slice/abstract.sha256 FORCE
	$(call hash_inputs,build/tile/eco.sha256 $(OVERRUN)/slice/abstract.sha256 flow/tile/setup.tcl \
	    flow/tile/functional_eco.tcl $(FLOW_LIB) $(TILE_SDC),$(PNR) -version)

OVERRUN_TILE_FINAL := $(foreach suffix,odb def v spef,$(OVERRUN)/tile/6_final.$(suffix))

$(OVERRUN_TILE_FINAL) &: $(OVERRUN)/tile/eco.sha256 $(TILE_FINAL) $(OVERRUN_SLICE_VIEWS)
	@mkdir -p $(OVERRUN)/tile/logs
	@start=$$(date +%s); \
	BUILD_DIR=$(OVERRUN)/tile SDC_FILE=$(TILE_SDC) SLICE_VIEW_DIR=$(OVERRUN_VIEW_DIR) START_DB=build/tile/6_final.odb \
	    START_SPEF=build/tile/6_final.spef $(PNR) -exit flow/tile/functional_eco.tcl \
	    > $(OVERRUN)/tile/logs/functional_eco.log 2>&1 \
	    || { tail -20 $(OVERRUN)/tile/logs/functional_eco.log; exit 1; }; \
	echo "stage: tile functional ECO $$(($$(date +%s) - $$start)) s"
	@grep -E '^eco:' $(OVERRUN)/tile/logs/functional_eco.log | grep -v 'eco: rerouted'

eco-tile-overrun: $(OVERRUN_TILE_FINAL)

OVERRUN_TILE_GDS_LEFS := $(filter-out %/wsi_slice.lef,$(TILE_GDS_LEFS)) $(abspath $(OVERRUN_VIEW_DIR)/wsi_slice.lef)
OVERRUN_TILE_GDS_CELLS := $(filter-out build/slice/6_final.gds,$(TILE_GDS_CELLS)) $(OVERRUN)/slice/6_final.gds

$(OVERRUN)/tile/gds.sha256: $(OVERRUN)/tile/eco.sha256 $(OVERRUN)/slice/gds.sha256 FORCE
	$(call hash_inputs,$(OVERRUN)/tile/eco.sha256 $(OVERRUN)/slice/gds.sha256 flow/lib/merge_gds.py \
	    $(OVERRUN_TILE_GDS_LEFS) $(filter-out $(OVERRUN)/slice/6_final.gds,$(OVERRUN_TILE_GDS_CELLS)),$(KLAYOUT) -v)

$(OVERRUN)/tile/6_final.gds: $(OVERRUN)/tile/gds.sha256 $(OVERRUN)/tile/6_final.def $(OVERRUN)/slice/6_final.gds
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd top=wsi_tile -rd def_file=$(OVERRUN)/tile/6_final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(OVERRUN_TILE_GDS_LEFS)" \
	    -rd cell_gds="$(OVERRUN_TILE_GDS_CELLS)" -rd black_boxes=fakeregfile_128x64 > $(OVERRUN)/tile/logs/gds.log 2>&1 \
	    || { tail -20 $(OVERRUN)/tile/logs/gds.log; exit 1; }
	@grep '^gds:' $(OVERRUN)/tile/logs/gds.log

gds-tile-overrun: $(OVERRUN)/tile/6_final.gds

# ---------------------------------------------------------------------
# Own checks of the changed build
# ---------------------------------------------------------------------

.PHONY: scan-chains-overrun scan-shift-overrun test-map-overrun target-check-overrun flat-timing-overrun \
        tile-unchanged

OVERRUN_RELEASE       := $(OVERRUN)/release
OVERRUN_NETLISTS      := $(OVERRUN)/slice/6_final.v $(OVERRUN)/tile/6_final.v
OVERRUN_CHAIN_REPORT  := $(OVERRUN_RELEASE)/scan_chains.csv $(OVERRUN_RELEASE)/scan_chain_flops.csv

$(OVERRUN_CHAIN_REPORT) &: $(OVERRUN_NETLISTS) scripts/scan_chain_report.py
	@mkdir -p $(OVERRUN_RELEASE)
	$(PYTHON) scripts/scan_chain_report.py --slice $(OVERRUN)/slice/6_final.v --tile $(OVERRUN)/tile/6_final.v \
	    --output $(OVERRUN_RELEASE)/scan_chains.csv --flops $(OVERRUN_RELEASE)/scan_chain_flops.csv

scan-chains-overrun: $(OVERRUN_CHAIN_REPORT)

scan-shift-overrun: $(OVERRUN_CHAIN_REPORT) $(OVERRUN_NETLISTS) model/fakeregfile_128x64.sv
	SLICE_NETLIST=$(OVERRUN)/slice/6_final.v TILE_NETLIST=$(OVERRUN)/tile/6_final.v \
	    CHAIN_REPORT=$(OVERRUN_RELEASE)/scan_chains.csv SHIFT_DIR=$(OVERRUN_RELEASE)/shift bash scripts/scan_shift_check.sh

OVERRUN_TEST_MAP := $(OVERRUN_RELEASE)/test_map.csv $(OVERRUN_RELEASE)/scan_map.csv $(OVERRUN_RELEASE)/test_map.rst

$(OVERRUN_TEST_MAP) &: $(OVERRUN_CHAIN_REPORT) $(OVERRUN)/slice/6_final.def $(OVERRUN)/tile/6_final.def \
                      $(OVERRUN_VIEW_DIR)/wsi_slice.lef scripts/test_map.py scripts/check_floorplan.py
	$(PYTHON) scripts/test_map.py --slice-def $(OVERRUN)/slice/6_final.def --tile-def $(OVERRUN)/tile/6_final.def \
	    --slice-lef $(OVERRUN_VIEW_DIR)/wsi_slice.lef --chains $(OVERRUN_RELEASE)/scan_chains.csv \
	    --flops $(OVERRUN_RELEASE)/scan_chain_flops.csv --output $(OVERRUN_RELEASE)/test_map.csv \
	    --scan-output $(OVERRUN_RELEASE)/scan_map.csv --summary $(OVERRUN_RELEASE)/test_map.rst

test-map-overrun: $(OVERRUN_TEST_MAP)

# The slice is not placed again, so its placed layout is the release's
target-check-overrun: $(OVERRUN_CHAIN_REPORT) $(OVERRUN_NETLISTS) build/slice/3_place.def $(OVERRUN)/slice/6_final.def \
                      $(OVERRUN)/tile/6_final.def $(OVERRUN_VIEW_DIR)/wsi_slice.lef
	$(PYTHON) scripts/check_targets.py --slice-placed build/slice/3_place.def --slice-def $(OVERRUN)/slice/6_final.def \
	    --tile-def $(OVERRUN)/tile/6_final.def --slice-netlist $(OVERRUN)/slice/6_final.v \
	    --tile-netlist $(OVERRUN)/tile/6_final.v --slice-lef $(OVERRUN_VIEW_DIR)/wsi_slice.lef \
	    --chains $(OVERRUN_RELEASE)/scan_chains.csv

OVERRUN_FLAT_INPUTS  := $(OVERRUN_TILE_FINAL) $(OVERRUN)/slice/6_final.v $(OVERRUN)/slice/6_final.spef \
                        scripts/flat_timing.tcl flow/lib/kit.tcl $(TILE_SDC)
OVERRUN_FLAT_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(OVERRUN)/tile/reports/flat_timing_$(corner).rpt)

$(OVERRUN_FLAT_REPORTS) &: $(OVERRUN_FLAT_INPUTS)
	@mkdir -p $(OVERRUN)/tile/reports
	@status=0; pids=""; \
	for corner in $(FLAT_CORNERS); do \
	    BUILD_DIR=$(OVERRUN)/tile SDC_FILE=$(TILE_SDC) FLAT_CORNER=$$corner FLAT_SLICE_DIR=$(OVERRUN)/slice \
	        FLAT_TILE_DIR=$(OVERRUN)/tile $(STA) -exit scripts/flat_timing.tcl \
	        > $(OVERRUN)/tile/reports/flat_timing_$$corner.rpt.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(FLAT_CORNERS); do \
	    log=$(OVERRUN)/tile/reports/flat_timing_$$corner.rpt.log; \
	    if grep -q '^flat: PASS' $$log; then cp $$log $(OVERRUN)/tile/reports/flat_timing_$$corner.rpt; \
	    else status=1; grep -E '^(timing|arrival|violators|flat):' $$log; tail -3 $$log; fi; \
	done; \
	exit $$status

flat-timing-overrun: $(OVERRUN_FLAT_REPORTS)
	@grep -hE '^(timing|arrival|worst|path|violators|flat):' $^

# The tile's own layout needed no repair, so its layout and netlist must
# equal the release's byte for byte
tile-unchanged: $(OVERRUN)/tile/6_final.def $(OVERRUN)/tile/6_final.v $(TILE_FINAL)
	@cmp build/tile/6_final.def $(OVERRUN)/tile/6_final.def && cmp build/tile/6_final.v $(OVERRUN)/tile/6_final.v \
	    && echo "tile-unchanged: the tile's DEF and netlist equal the release's"

.PHONY: xprop-check-overrun depth-check-overrun

xprop-check-overrun: $(OVERRUN_SRC)/patched
	RTL_DIR=$(OVERRUN_SRC)/rtl DESIGN_JSON=designs/tile-overrun.json BENCH_DIR=$(OVERRUN)/bench/xprop \
	    bash scripts/xprop_check.sh

depth-check-overrun: $(OVERRUN_SRC)/patched
	RTL_DIR=$(OVERRUN_SRC)/rtl DESIGN_JSON=designs/tile-overrun.json BENCH_DIR=$(OVERRUN)/bench/depth \
	    bash scripts/eb_depth_check.sh

# ---------------------------------------------------------------------
# Start of the change
# ---------------------------------------------------------------------

.PHONY: release-1.0-match

# The change starts from the released layouts, which the 1.0 stages
# rebuild. Their GDS and netlists must match the Release 1.0 record's
# SHA256 sums byte for byte. Words: hand-off file, built file
RELEASE_1_0_RECORD := runs/release-1.0.rst
RELEASE_1_0_FILES  := wsi_slice.gds build/slice/6_final.gds wsi_slice.v build/slice/6_final.v \
                      wsi_tile.gds build/tile/6_final.gds wsi_tile.v build/tile/6_final.v

release-1.0-match: $(RELEASE_1_0_RECORD) build/slice/6_final.gds build/slice/6_final.v build/tile/6_final.gds \
                   build/tile/6_final.v
	@set -- $(RELEASE_1_0_FILES); status=0; \
	while [ $$# -gt 0 ]; do \
	    recorded=$$(awk -v name="$$1" '$$2 == name && length($$1) == 64 { print $$1; exit }' $(RELEASE_1_0_RECORD)); \
	    built=$$(sha256sum "$$2" | cut -d ' ' -f 1); \
	    if [ -z "$$recorded" ]; then echo "release-1.0-match: no sum for $$1 in $(RELEASE_1_0_RECORD)"; status=1; \
	    elif [ "$$recorded" != "$$built" ]; then echo "release-1.0-match: $$2 differs from the released $$1"; status=1; \
	    else echo "release-1.0-match: $$2 equals the released $$1"; fi; \
	    shift 2; \
	done; \
	exit $$status

# ---------------------------------------------------------------------
# Slice views before and after the change
# ---------------------------------------------------------------------

.PHONY: view-changes-overrun

# The tables of the changed slice's timing views that moved most against
# release 1.0's, corner by corner. It fails when a table is in one view
# alone.
view-changes-overrun: $(foreach corner,SS TT FF,build/slice/abstract/wsi_slice_$(corner).lib \
                      $(OVERRUN_VIEW_DIR)/wsi_slice_$(corner).lib) scripts/view_changes.py
	@status=0; for corner in SS TT FF; do \
	    echo "view_changes: corner $$corner"; \
	    $(PYTHON) scripts/view_changes.py build/slice/abstract/wsi_slice_$$corner.lib \
	        $(OVERRUN_VIEW_DIR)/wsi_slice_$$corner.lib 3 || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------
# Picture of the change for the run record
# ---------------------------------------------------------------------

.PHONY: eco-picture

# The new cells in red over the slice's GDS, in a window around both
# groups of them (x0, y0, x1, y1 in um)
OVERRUN_PICTURE_WINDOW := 28,0,44,13

eco-picture: $(OVERRUN)/slice/6_final.gds $(OVERRUN)/slice/6_final.def scripts/eco_picture.py
	$(PYTHON_LAYOUT) scripts/eco_picture.py $(OVERRUN)/slice/6_final.gds $(OVERRUN)/slice/6_final.def \
	    'overrun_.*,registers\.overrun_flag.*' $(OVERRUN_PICTURE_WINDOW) runs/eco-overrun.png 1000
