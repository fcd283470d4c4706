# =====================================================================
# Makefile            Build, check and sign-off targets
# =====================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TCLSH  ?= tclsh
PYTHON ?= python3

# The slice outline, standard or narrow, and the build folder. Each
# outline builds in a folder of its own (design specification, Narrow
# outline).
OUTLINE ?= standard
BUILD   ?= $(if $(filter narrow,$(OUTLINE)),build/narrow,build)
export OUTLINE

# The tile's stages read the slice's views of their own outline; a stage
# that takes other views sets this on its command line. It is assigned,
# not defaulted, since a make for the narrow outline started from one for
# the standard outline would otherwise inherit the standard's folder.
SLICE_VIEW_DIR = $(BUILD)/slice/abstract
export SLICE_VIEW_DIR

# Sign-off configurations of the narrow outline carry its name
CONFIG_SUFFIX := $(if $(filter narrow,$(OUTLINE)),-narrow)

include tools/tools.mk
include tools/units.mk
-include flow/flow.mk
-include flow/release.mk

.DELETE_ON_ERROR:
.PHONY: all synth-slice synth-tile unit-sizes layout-cells hold-ports macro-view lec-slice early-slice early-tile \
        bench model place-slice depth-check xprop-check ci FORCE

all: synth-slice synth-tile

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------

# The package goes first, the order of the other modules is free
RTL := rtl/wsi_pkg.sv $(filter-out rtl/wsi_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SLICE_SDC := constraints/wsi_slice.sdc
TILE_SDC  := constraints/wsi_tile.sdc
KIT_MACRO := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# ---------------------------------------------------------------------
# Input hashes
# ---------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their
# dates: its hash file is rewritten only when the hash moves.
# Words: input files, command that prints a tool version
define hash_inputs
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------

SYNTH_FILES := $(SYNTH_SCRIPT) tools/tools.mk /opt/signoff/sdc.tcl

# Synthesis runs with the constraints of the 1.0 GHz grade, which gives
# release 1.3's netlists, so that the spares' drills, the equivalence and
# the netlist figures carry over; the layout closes the grade's period
# (design specification, Speed grades)
SYNTH_PERIOD_PS := 1000
SYNTH_STAMP     = $(SYNTH_VERSION); echo "core_clk period $(SYNTH_PERIOD_PS) ps"

$(BUILD)/slice/synth.sha256: FORCE
	$(call hash_inputs,$(RTL) $(SLICE_SDC) $(SYNTH_FILES),$(SYNTH_STAMP))

$(BUILD)/slice/1_synth.v: $(BUILD)/slice/synth.sha256
	$(call synthesize,slice,wsi_slice,$(BUILD)/slice,$(SLICE_SDC),$(RTL))

$(BUILD)/tile/synth.sha256: FORCE
	$(call hash_inputs,$(RTL) $(TILE_SDC) $(SYNTH_FILES),$(SYNTH_STAMP))

$(BUILD)/tile/1_synth.v: $(BUILD)/tile/synth.sha256
	$(call synthesize,tile,wsi_tile,$(BUILD)/tile,$(TILE_SDC),$(RTL))

synth-slice: $(BUILD)/slice/1_synth.v
	@cat $(BUILD)/slice/reports/synth_counts.txt

synth-tile: $(BUILD)/tile/1_synth.v
	@cat $(BUILD)/tile/reports/synth_counts.txt

# ---------------------------------------------------------------------
# Cell counts
# ---------------------------------------------------------------------

# A second synthesis keeps every module border, so that each cell is
# counted in its own unit. No stage reads its netlist.
UNIT_FILES := $(UNIT_SCRIPT) tools/units.mk /opt/signoff/sdc.tcl

$(BUILD)/units/slice/units.v: $(RTL) $(SLICE_SDC) $(UNIT_FILES)
	@mkdir -p $(@D)
	$(call synthesize_units,slice,wsi_slice,$(@D),$(SLICE_SDC),$(RTL))

$(BUILD)/units/tile/units.v: $(RTL) $(TILE_SDC) $(UNIT_FILES)
	@mkdir -p $(@D)
	$(call synthesize_units,tile,wsi_tile,$(@D),$(TILE_SDC),$(RTL))

$(BUILD)/units/%/unit_sizes.txt: $(BUILD)/units/%/units.v scripts/cell_counts.py
	$(PYTHON) scripts/cell_counts.py units $< --top wsi_$* --totals $(@D)/unit_totals.txt > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

unit-sizes: $(BUILD)/units/slice/unit_sizes.txt $(BUILD)/units/tile/unit_sizes.txt
	@cat $^

# Cells that the layout added to each level's synthesized netlist. The
# target reads the final layouts as the build holds them and starts no
# stage, so a stale layout shows as removed synthesized cells.
layout-cells:
	@mkdir -p $(BUILD)/units/slice $(BUILD)/units/tile
	@$(PYTHON) scripts/cell_counts.py layout --top wsi_slice --synth $(BUILD)/slice/1_synth.v \
	    --def $(BUILD)/slice/6_final.def --log $(BUILD)/slice/logs/eco.log > $(BUILD)/units/slice/layout_cells.txt \
	    || { cat $(BUILD)/units/slice/layout_cells.txt; exit 1; }
	@$(PYTHON) scripts/cell_counts.py layout --top wsi_tile --synth $(BUILD)/tile/1_synth.v \
	    --def $(BUILD)/tile/6_final.def --log $(BUILD)/tile/logs/eco.log > $(BUILD)/units/tile/layout_cells.txt \
	    || { cat $(BUILD)/units/tile/layout_cells.txt; exit 1; }
	@cat $(BUILD)/units/slice/layout_cells.txt $(BUILD)/units/tile/layout_cells.txt

# Port-class hold buffers of the final slice, by the port they sit
# behind or in front of. Like layout-cells, it reads the layout as the
# build holds it.
hold-ports:
	@mkdir -p $(BUILD)/units/slice
	@HOLD_LAYOUT=$(BUILD)/slice/6_final.odb BUILD_DIR=$(BUILD)/slice $(PNR) -exit scripts/hold_ports.tcl \
	    > $(BUILD)/units/slice/hold_ports.log 2>&1 || { tail -5 $(BUILD)/units/slice/hold_ports.log; exit 1; }
	@grep '^hold_ports:' $(BUILD)/units/slice/hold_ports.log

# ---------------------------------------------------------------------
# Staging macro view
# ---------------------------------------------------------------------

# Sign-off adds the specified macro power to the view's own, so it
# reads a copy without power groups.
MACRO_VIEW := $(BUILD)/slice/macros/fakeregfile_128x64_typical.lib

$(BUILD)/slice/macros/view.sha256: FORCE
	$(call hash_inputs,$(KIT_MACRO) scripts/liberty_no_power.tcl,true)

$(MACRO_VIEW): $(BUILD)/slice/macros/view.sha256
	$(TCLSH) scripts/liberty_no_power.tcl $(KIT_MACRO) $@

macro-view: $(MACRO_VIEW)

# ---------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------

# The last netlist of the slice flow, scan outputs taken off
LEC_SLICE_NETLIST ?= $(BUILD)/slice/3_place.v
LEC_SLICE := $(BUILD)/lec/slice

$(LEC_SLICE)/reference.sha256: FORCE
	$(call hash_inputs,$(RTL) tools/tools.mk,$(SYNTH_VERSION))

$(LEC_SLICE)/in/ref.v: $(LEC_SLICE)/reference.sha256
	@mkdir -p $(@D)
	@echo "reference $@"
	@$(call lec_reference,wsi_slice,$@,$(RTL))

$(LEC_SLICE)/in/net.v: $(LEC_SLICE_NETLIST) scripts/drop_ports.tcl
	@mkdir -p $(@D)
	$(TCLSH) scripts/drop_ports.tcl $< $@ wsi_slice scan_out
	rm -rf $(@D)/stages
	cp -r $(BUILD)/slice/stages $(@D)/stages

lec-slice: $(LEC_SLICE)/in/ref.v $(LEC_SLICE)/in/net.v $(LEC_JOB)
	@$(call lec_job,wsi_slice,$(LEC_SLICE),'core_clk')
	@echo "equivalence of $(LEC_SLICE_NETLIST) in $(realpath $(LEC_SLICE))"
	@$(call lec_run,$(realpath $(LEC_SLICE)))

# ---------------------------------------------------------------------
# Sign-off checks
# ---------------------------------------------------------------------

SLICE_EARLY_INPUT ?= $(BUILD)/slice/3_place.def
TILE_EARLY_INPUT  ?= $(BUILD)/tile/3_place.def

early-slice: $(SLICE_EARLY_INPUT) $(MACRO_VIEW)
	$(SIGNOFF) run signoff/slice$(CONFIG_SUFFIX).toml --early $<

early-tile: $(TILE_EARLY_INPUT) $(MACRO_VIEW)
	$(SIGNOFF) run signoff/tile$(CONFIG_SUFFIX).toml --early $<

# Coverage and mutants join the bench from RTL freeze on
BENCH_CHECKS  ?= lock,design,bench,coverage,mutants
BENCH_THREADS ?= 8

bench: $(MACRO_VIEW)
	$(SIGNOFF) run signoff/tile.toml --only $(BENCH_CHECKS) -j $(BENCH_THREADS)

model:
	bash formal/run_models.sh

# ---------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------

place-slice: $(BUILD)/slice/3_place.def

depth-check:
	bash scripts/eb_depth_check.sh

xprop-check:
	bash scripts/xprop_check.sh

# The narrow outline in CI: the slice's placement, its early check and
# its floorplan check, and the tile's early check on its synthesized
# netlist, since the tile's placement needs the slice's final views
NARROW_CI_STEPS := place-slice early-slice floorplan-check-slice early-tile

.PHONY: $(addprefix narrow-,$(NARROW_CI_STEPS))

$(addprefix narrow-,$(NARROW_CI_STEPS)): narrow-%:
	+@$(MAKE) --no-print-directory OUTLINE=narrow TILE_EARLY_INPUT=build/narrow/tile/1_synth.v $*

# Every step runs, and the summary counts the misses. The elastic buffer
# depth check runs in make signoff alone (about 30 minutes).
CI_STEPS := bench synth-slice place-slice lec-slice early-slice synth-tile early-tile \
            xprop-check floorplan-check drill-cases $(addprefix narrow-,$(NARROW_CI_STEPS))

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "=== $$step failed"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
