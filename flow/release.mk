# =====================================================================
# release.mk          Sign-off run and hand-off views of both levels
# =====================================================================

# Read once, whether the Makefile includes this file or make is given
# it with -f as well
ifndef release_mk_read
release_mk_read := 1

RELEASE         := $(BUILD)/release
HANDOFF         := $(BUILD)/handoff
RELEASE_THREADS := 4
PYTHON          ?= python3
YOSYS           ?= yosys
export YOSYS

# Sub-makes read the same files as this one
RELEASE_MAKE = $(MAKE) --no-print-directory -f Makefile -f flow/release.mk

.PHONY: readme-picture scan-chains test-map scan-shift target-check tile-abstract signoff signoff-run-slice \
        signoff-run-tile signoff-run-slice-crc-seen signoff-run-tile-map-lock signoff-run-slice-narrow \
        signoff-run-tile-narrow handoff handoff-slice handoff-tile

# ---------------------------------------------------------------------
# Chain report and test map
# ---------------------------------------------------------------------

FINAL_NETLISTS := $(BUILD)/slice/6_final.v $(BUILD)/tile/6_final.v
CHAIN_REPORT   := $(RELEASE)/scan_chains.csv $(RELEASE)/scan_chain_flops.csv

$(CHAIN_REPORT) &: $(FINAL_NETLISTS) scripts/scan_chain_report.py
	@mkdir -p $(RELEASE)
	$(PYTHON) scripts/scan_chain_report.py --slice $(BUILD)/slice/6_final.v --tile $(BUILD)/tile/6_final.v \
	    --output $(RELEASE)/scan_chains.csv --flops $(RELEASE)/scan_chain_flops.csv

scan-chains: $(CHAIN_REPORT)

TEST_MAP := $(RELEASE)/test_map.csv $(RELEASE)/scan_map.csv $(RELEASE)/test_map.rst

$(TEST_MAP) &: $(CHAIN_REPORT) $(BUILD)/slice/6_final.def $(BUILD)/tile/6_final.def $(BUILD)/slice/abstract/wsi_slice.lef \
               scripts/test_map.py scripts/check_floorplan.py $(wildcard rtl/*.sv)
	$(PYTHON) scripts/test_map.py --chains $(RELEASE)/scan_chains.csv --flops $(RELEASE)/scan_chain_flops.csv \
	    --slice-def $(BUILD)/slice/6_final.def --tile-def $(BUILD)/tile/6_final.def \
	    --slice-lef $(BUILD)/slice/abstract/wsi_slice.lef \
	    --output $(RELEASE)/test_map.csv --scan-output $(RELEASE)/scan_map.csv --summary $(RELEASE)/test_map.rst

test-map: $(TEST_MAP)

# ---------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------

.PHONY: spare-report

SPARE_LISTS    := $(RELEASE)/spares_slice.csv $(RELEASE)/spares_tile.csv
SPARE_PICTURES := $(BUILD)/slice/spares.png $(BUILD)/tile/spares.png

# The figures of each level go beside its list
$(RELEASE)/spares_%.csv: $(BUILD)/%/6_final.def scripts/spare_cells.py scripts/check_floorplan.py
	@mkdir -p $(RELEASE)
	@$(PYTHON) scripts/spare_cells.py --level $* --def $< --output $@ > $(RELEASE)/spares_$*.txt \
	    || { cat $(RELEASE)/spares_$*.txt; exit 1; }
	@cat $(RELEASE)/spares_$*.txt

$(BUILD)/slice/spares.png: $(BUILD)/slice/6_final.def scripts/spare_picture.py scripts/check_floorplan.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_LAYOUT) scripts/spare_picture.py --level slice --def $< --png $@

$(BUILD)/tile/spares.png: $(BUILD)/tile/6_final.def $(BUILD)/slice/abstract/wsi_slice.lef scripts/spare_picture.py \
                       scripts/check_floorplan.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_LAYOUT) scripts/spare_picture.py --level tile --def $< \
	    --lef $(BUILD)/slice/abstract/wsi_slice.lef --png $@

spare-report: $(SPARE_LISTS) $(SPARE_PICTURES)

# ---------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------

scan-shift: $(CHAIN_REPORT) $(FINAL_NETLISTS) model/fakeregfile_128x64.sv
	CHAIN_REPORT=$(RELEASE)/scan_chains.csv SHIFT_DIR=$(RELEASE)/shift SLICE_NETLIST=$(BUILD)/slice/6_final.v \
	    TILE_NETLIST=$(BUILD)/tile/6_final.v bash scripts/scan_shift_check.sh

TARGET_INPUTS := $(CHAIN_REPORT) $(FINAL_NETLISTS) $(BUILD)/slice/3_place.def $(BUILD)/slice/6_final.def \
                 $(BUILD)/tile/6_final.def $(BUILD)/slice/abstract/wsi_slice.lef

target-check: $(TARGET_INPUTS)
	$(PYTHON) scripts/check_targets.py --outline $(OUTLINE) --chains $(RELEASE)/scan_chains.csv \
	    --slice-placed $(BUILD)/slice/3_place.def --slice-def $(BUILD)/slice/6_final.def \
	    --tile-def $(BUILD)/tile/6_final.def --slice-netlist $(BUILD)/slice/6_final.v \
	    --tile-netlist $(BUILD)/tile/6_final.v --slice-lef $(BUILD)/slice/abstract/wsi_slice.lef

# ---------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------

# Every level is built to GDS before any check, since none can run
# without it. The checks then all run, and the summary names the misses.
# The drills and the depth check run with the standard outline alone:
# the narrow outline carries the same spares and RTL.
ifeq ($(OUTLINE),narrow)
SIGNOFF_BUILD  := macro-view final-slice gds-slice abstract-slice final-tile gds-tile
SIGNOFF_CHECKS := signoff-run-slice-narrow signoff-run-tile-narrow scan-shift test-map target-check flat-timing \
                  xprop-check floorplan-check spare-report
else
SIGNOFF_BUILD  := macro-view final-slice gds-slice abstract-slice final-tile gds-tile drills
SIGNOFF_CHECKS := signoff-run-slice signoff-run-tile signoff-run-slice-crc-seen \
                  scan-shift test-map target-check flat-timing xprop-check depth-check floorplan-check \
                  drill-cases spare-report
endif

# The tile's run reads the slice's report from the slice's own folder
SIGNOFF_OUT_slice := $(BUILD)/slice/signoff
SIGNOFF_OUT_tile  := $(BUILD)/signoff/tile
SIGNOFF_OUT_slice-crc-seen := $(BUILD)/signoff/slice-crc-seen
SIGNOFF_OUT_tile-map-lock  := $(BUILD)/signoff/tile-map-lock
SIGNOFF_OUT_slice-narrow   := $(BUILD)/slice/signoff
SIGNOFF_OUT_tile-narrow    := $(BUILD)/signoff/tile

# Only a verdict of SIGNOFF PASS counts, and the release bars apply, so
# an open item fails the run
SIGNOFF_THREADS ?= 8

SIGNOFF_RUNS := signoff-run-slice signoff-run-tile signoff-run-slice-crc-seen signoff-run-tile-map-lock \
                signoff-run-slice-narrow signoff-run-tile-narrow

$(SIGNOFF_RUNS): signoff-run-%:
	@mkdir -p $(RELEASE)/logs
	@status=0; $(SIGNOFF) run signoff/$*.toml --release -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT_$*) \
	    > $(RELEASE)/logs/signoff_$*.log 2>&1 \
	    || status=$$?; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(RELEASE)/logs/signoff_$*.log | tail -n 1); \
	echo "$*: $${verdict:-no verdict}, exit status $$status, see $(RELEASE)/logs/signoff_$*.log"; \
	test $$status -eq 0 && echo "$$verdict" | grep -q '^SIGNOFF PASS'

signoff:
	@echo "=== build to GDS"
	@+start=$$(date +%s); $(RELEASE_MAKE) $(SIGNOFF_BUILD) || { echo "signoff: the levels did not build to GDS"; exit 1; }; \
	echo "=== build to GDS: $$(($$(date +%s) - $$start)) s"
	@+passed=0; failed=0; misses=""; \
	for step in $(SIGNOFF_CHECKS); do \
	    echo "=== $$step"; \
	    start=$$(date +%s); \
	    if $(RELEASE_MAKE) $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        misses="$$misses $$step"; \
	    fi; \
	    echo "=== $$step: $$(($$(date +%s) - $$start)) s"; \
	done; \
	echo "signoff: $$passed passed, $$failed failed$${misses:+, misses:$$misses}"; \
	test $$failed -eq 0

# The narrow outline's sign-off and hand-off, each in the narrow build
# folder
.PHONY: narrow narrow-handoff

narrow:
	+@$(MAKE) --no-print-directory OUTLINE=narrow signoff

narrow-handoff:
	+@$(MAKE) --no-print-directory OUTLINE=narrow handoff

# ---------------------------------------------------------------------
# Further DRC draws
# ---------------------------------------------------------------------

# The deck runs on a sample of windows in each sign-off run. Further
# draws with other seeds widen the sample, and the count of distinct
# windows includes the sign-off run's own draw.
DRC_SEEDS_slice ?= 1 2 3 4 5
DRC_SEEDS_tile  ?= 1 2
DRC_DRAWS       := $(BUILD)/drc_draws

.PHONY: drc-draws drc-draws-slice drc-draws-tile

drc-draws-slice drc-draws-tile: drc-draws-%:
	@mkdir -p $(DRC_DRAWS)
	@for seed in $(DRC_SEEDS_$*); do \
	    $(SIGNOFF) run signoff/$*.toml --only drc --seed $$seed -j $(SIGNOFF_THREADS) --out $(DRC_DRAWS)/$*_$$seed \
	        > $(DRC_DRAWS)/$*_$$seed.log 2>&1; \
	    grep -q '^PASS  drc' $(DRC_DRAWS)/$*_$$seed.log || { tail -5 $(DRC_DRAWS)/$*_$$seed.log; exit 1; }; \
	done
	$(PYTHON_LAYOUT) scripts/drc_windows.py $(SIGNOFF_OUT_$*) $(foreach seed,$(DRC_SEEDS_$*),$(DRC_DRAWS)/$*_$(seed)) \
	    $(addprefix --lef ,$(if $(filter tile,$*),$(TILE_GDS_LEFS),$(SLICE_GDS_LEFS))) > $(DRC_DRAWS)/$*_windows.txt || { cat $(DRC_DRAWS)/$*_windows.txt; exit 1; }
	@cat $(DRC_DRAWS)/$*_windows.txt

drc-draws: drc-draws-slice drc-draws-tile

# ---------------------------------------------------------------------
# Tile views
# ---------------------------------------------------------------------

HANDOFF_SLICE := $(BUILD)/slice
HANDOFF_VIEWS := $(BUILD)/slice/abstract
HANDOFF_TILE  := $(BUILD)/tile
HANDOFF_TESTS := $(RELEASE)

# The tile is placed once a reticle row, so integration needs its
# abstract and timing views as the tile needs the slice's.
TILE_VIEW_INPUTS := $(HANDOFF_TILE)/6_final.odb $(HANDOFF_TILE)/6_final.spef scripts/tile_abstract.tcl \
                    flow/tile/setup.tcl constraints/wsi_tile.sdc $(HANDOFF_VIEWS)/wsi_slice.lef

# Words: view variable, file, corner
tile_view = mkdir -p $(RELEASE)/logs && BUILD_DIR=$(HANDOFF_TILE) SLICE_VIEW_DIR=$(HANDOFF_VIEWS) \
    SDC_FILE=constraints/wsi_tile.sdc \
    PNR_THREADS=$(RELEASE_THREADS) TIMING_VIEW=1 CORNER=$(3) $(1)=$(2) $(PNR) -exit scripts/tile_abstract.tcl \
    > $(RELEASE)/logs/$(notdir $(2)).log 2>&1 || { tail -20 $(RELEASE)/logs/$(notdir $(2)).log; exit 1; }

$(RELEASE)/abstract/wsi_tile.lef: $(TILE_VIEW_INPUTS)
	@mkdir -p $(@D)
	$(call tile_view,VIEW_LEF,$@,SS)

$(RELEASE)/abstract/wsi_tile_%.lib: $(TILE_VIEW_INPUTS) $(HANDOFF_VIEWS)/wsi_slice_%.lib
	@mkdir -p $(@D)
	$(call tile_view,VIEW_LIB,$@,$*)

VIEW_CORNERS := SS TT FF
TILE_ABSTRACT := $(RELEASE)/abstract/wsi_tile.lef $(foreach corner,$(VIEW_CORNERS),$(RELEASE)/abstract/wsi_tile_$(corner).lib)

tile-abstract: $(TILE_ABSTRACT)

# ---------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------

HANDOFF_MODES := func shift mbist
HANDOFF_SHARED := test_map.csv scan_map.csv test_map.rst scan_chains.csv

# The copy fixes the mode where the constraints read SIGNOFF_MODE.
# Words: constraints, mode
mode_sdc = sed -e '3a \# Written by flow/release.mk from $(1) for the $(2) mode' \
    -e 's/^set mode func$$/set mode $(2)/' \
    -e '/^if {\[info exists ::env(SIGNOFF_MODE)\]} {$$/,/^}$$/d' $(1) > $@.new \
    && grep -qx 'set mode $(2)' $@.new && ! grep -q SIGNOFF_MODE $@.new && mv $@.new $@ \
    || { rm -f $@.new; echo "handoff: the mode of $(1) could not be fixed to $(2)"; exit 1; }

# Slice
SLICE_HANDOFF := $(addprefix $(HANDOFF)/slice/,wsi_slice.gds wsi_slice.lef wsi_slice.v wsi_slice.spef \
                 $(foreach corner,$(VIEW_CORNERS),wsi_slice_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),wsi_slice_$(mode).sdc) \
                 wsi_slice_pins.csv wsi_slice_spares.csv $(HANDOFF_SHARED))

$(HANDOFF)/slice/wsi_slice.%: $(HANDOFF_SLICE)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/slice/wsi_slice.lef: $(HANDOFF_VIEWS)/wsi_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/slice/wsi_slice_%.lib: $(HANDOFF_VIEWS)/wsi_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/slice/wsi_slice_%.sdc: constraints/wsi_slice.sdc
	@mkdir -p $(@D)
	@$(call mode_sdc,$<,$*)

$(HANDOFF)/slice/wsi_slice_pins.csv: $(HANDOFF_SLICE)/6_final.def scripts/pin_order.py scripts/check_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $< $@

$(HANDOFF)/slice/wsi_slice_spares.csv: $(RELEASE)/spares_slice.csv
	@mkdir -p $(@D)
	cp $< $@

# Tile
TILE_HANDOFF := $(addprefix $(HANDOFF)/tile/,wsi_tile.gds wsi_tile.lef wsi_tile.v wsi_tile.spef \
                $(foreach corner,$(VIEW_CORNERS),wsi_tile_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),wsi_tile_$(mode).sdc) \
                wsi_tile_pins.csv wsi_tile_spares.csv $(HANDOFF_SHARED))

$(HANDOFF)/tile/wsi_tile.%: $(HANDOFF_TILE)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tile/wsi_tile.lef: $(RELEASE)/abstract/wsi_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tile/wsi_tile_%.lib: $(RELEASE)/abstract/wsi_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tile/wsi_tile_%.sdc: constraints/wsi_tile.sdc
	@mkdir -p $(@D)
	@$(call mode_sdc,$<,$*)

$(HANDOFF)/tile/wsi_tile_pins.csv: $(HANDOFF_TILE)/6_final.def scripts/pin_order.py scripts/check_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $< $@

$(HANDOFF)/tile/wsi_tile_spares.csv: $(RELEASE)/spares_tile.csv
	@mkdir -p $(@D)
	cp $< $@

# Test map and chain report, the same at both levels. The views above
# take precedence, since make prefers the pattern with the shorter stem.
$(HANDOFF)/slice/%: $(HANDOFF_TESTS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tile/%: $(HANDOFF_TESTS)/%
	@mkdir -p $(@D)
	cp $< $@

handoff-slice: $(SLICE_HANDOFF)
	cd $(HANDOFF)/slice && sha256sum $(notdir $(SLICE_HANDOFF)) > SHA256SUMS

handoff-tile: $(TILE_HANDOFF)
	cd $(HANDOFF)/tile && sha256sum $(notdir $(TILE_HANDOFF)) > SHA256SUMS

handoff: handoff-slice handoff-tile

# ---------------------------------------------------------------------
# README picture
# ---------------------------------------------------------------------

LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
PYTHON_LAYOUT    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

readme-picture: $(BUILD)/tile/6_final.gds scripts/gds_picture.py
	$(PYTHON_LAYOUT) scripts/gds_picture.py $< $(LAYER_PROPERTIES) doc/tile_layout.png 300

# ---------------------------------------------------------------------
# The 1.0 GHz parts
# ---------------------------------------------------------------------

# The release layouts timed with core_clk at 1,000 ps, each level in a
# folder of its own. The grade's design file states the 1.0 GHz clock,
# since sign-off's sdc check needs the stated target met in some mode.
GRADE_1GHZ := $(BUILD)/grade-1ghz
GRADE_DESIGN_slice := designs/slice.json
GRADE_DESIGN_tile  := design.json

.PHONY: timing-1ghz timing-1ghz-slice timing-1ghz-tile

$(GRADE_1GHZ)/slice.json $(GRADE_1GHZ)/tile.json: $(GRADE_1GHZ)/%.json: scripts/grade_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py $(GRADE_DESIGN_$*) 1.0 > $@.part && mv $@.part $@

timing-1ghz-slice timing-1ghz-tile: timing-1ghz-%: $(GRADE_1GHZ)/%.json
	@status=0; $(SIGNOFF) run signoff/$*$(CONFIG_SUFFIX).toml --only timing -j $(SIGNOFF_THREADS) \
	    -D core_period_ps=1000 -D design_file=$< --out $(GRADE_1GHZ)/signoff_$* \
	    > $(GRADE_1GHZ)/signoff_$*.log 2>&1 || status=$$?; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(GRADE_1GHZ)/signoff_$*.log | tail -n 1); \
	echo "$* at 1,000 ps: $${verdict:-no verdict}, exit status $$status, see $(GRADE_1GHZ)/signoff_$*.log"; \
	test $$status -eq 0 && echo "$$verdict" | grep -q '^SIGNOFF PARTIAL' && ! grep -qE '^(FAIL|ERROR) ' $(GRADE_1GHZ)/signoff_$*.log

timing-1ghz: timing-1ghz-slice timing-1ghz-tile

endif
