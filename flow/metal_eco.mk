# =====================================================================
# metal_eco.mk        Metal-only changes and the release drills
# =====================================================================

# A change folder holds the RTL patch, the bench patch and one change
# file per level (slice.tcl or tile.tcl) that maps each new gate onto a
# named spare. The release's drill runs on the final slice. The tile has
# no drill on its present layout, so its stage runs only when
# METAL_ECO_tile names a folder. Either level takes another folder
# through METAL_ECO_slice or METAL_ECO_tile.
DRILL_slice := eco/crc-seen
DRILL_tile  :=

METAL_ECO_FILES := flow/lib/metal_eco.tcl scripts/splice_nets.py scripts/metal_only_check.py

.PHONY: metal-eco-slice metal-eco-tile drills drill-cases drill-pictures

# ---------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------

ALL_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

# Words: change folder
change_patches = $(1)/rtl.patch $(wildcard $(1)/bench.patch)

$(BUILD)/%/src.sha256: FORCE
	$(call hash_inputs,$(ALL_SOURCES) $(call change_patches,eco/$*),patch --version | head -n 1)

$(BUILD)/%/src/patched: $(BUILD)/%/src.sha256
	rm -rf $(BUILD)/$*/src
	mkdir -p $(BUILD)/$*/src
	cp -r rtl model tb $(BUILD)/$*/src/
	for file in $(call change_patches,eco/$*); do \
	    patch -d $(BUILD)/$*/src -p1 -s -N --no-backup-if-mismatch < $$file || exit 1; \
	done
	touch $@

.PRECIOUS: $(BUILD)/%/src.sha256 $(BUILD)/%/src/patched

# The package first, as for the released sources. Words: change folder
patched_rtl = $(addprefix $(BUILD)/$(notdir $(1))/src/,rtl/wsi_pkg.sv $(filter-out rtl/wsi_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# ---------------------------------------------------------------------
# One level
# ---------------------------------------------------------------------

# Words: level, top, constraints
define metal_eco_level

METAL_ECO_$(1) ?= $$(DRILL_$(1))
METAL_$(1)     := $(BUILD)/$$(notdir $$(METAL_ECO_$(1)))/$(1)
METAL_SRC_$(1) := $(BUILD)/$$(notdir $$(METAL_ECO_$(1)))/src

# Synthesis of the patched RTL, which the equivalence check compares
$$(METAL_$(1))/synth.sha256: $$(METAL_SRC_$(1))/patched FORCE
	$$(call hash_inputs,$$(call patched_rtl,$$(METAL_ECO_$(1))) $(3) $$(SYNTH_FILES),$$(SYNTH_STAMP))

$$(METAL_$(1))/1_synth.v: $$(METAL_$(1))/synth.sha256
	$$(call synthesize,$(1),$(2),$$(METAL_$(1)),$(3),$$(call patched_rtl,$$(METAL_ECO_$(1))))

# The change on the final layout
$$(METAL_$(1))/eco.sha256: $(BUILD)/$(1)/eco.sha256 FORCE
	$$(call hash_inputs,$$< $$(METAL_ECO_$(1))/$(1).tcl flow/$(1)/setup.tcl flow/$(1)/metal_eco.tcl \
	    $$(METAL_ECO_FILES) $$(FLOW_LIB) $(3),$$(PNR) -version)

METAL_FINAL_$(1) := $$(foreach suffix,odb def v spef,$$(METAL_$(1))/6_final.$$(suffix))

$$(METAL_FINAL_$(1)) &: $$(METAL_$(1))/eco.sha256 $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.spef
	@mkdir -p $$(METAL_$(1))/logs $$(METAL_$(1))/metal_eco
	@start=$$$$(date +%s); \
	for step in apply route; do \
	    METAL_ECO_STEP=$$$$step BUILD_DIR=$$(METAL_$(1)) SDC_FILE=$(3) START_DB=$(BUILD)/$(1)/6_final.odb \
	        START_SPEF=$(BUILD)/$(1)/6_final.spef METAL_ECO_CHANGES=$$(METAL_ECO_$(1))/$(1).tcl \
	        $$(PNR) -exit flow/$(1)/metal_eco.tcl > $$(METAL_$(1))/logs/metal_eco_$$$$step.log 2>&1 \
	        || { tail -20 $$(METAL_$(1))/logs/metal_eco_$$$$step.log; exit 1; }; \
	done; \
	$$(PYTHON) scripts/splice_nets.py $$(METAL_$(1))/metal_eco/patched.def $$(METAL_$(1))/metal_eco/routed.def \
	    $$(METAL_$(1))/metal_eco/changed_nets.txt $$(METAL_$(1))/metal_eco/spliced.def || exit 1; \
	METAL_ECO_STEP=final BUILD_DIR=$$(METAL_$(1)) SDC_FILE=$(3) METAL_ECO_DEF=$$(METAL_$(1))/metal_eco/spliced.def \
	    $$(PNR) -exit flow/$(1)/metal_eco.tcl > $$(METAL_$(1))/logs/metal_eco_final.log 2>&1 \
	    || { tail -20 $$(METAL_$(1))/logs/metal_eco_final.log; exit 1; }; \
	echo "stage: $(1) metal ECO $$$$(($$$$(date +%s) - $$$$start)) s"
	@grep -h '^metal_eco:' $$(METAL_$(1))/logs/metal_eco_apply.log $$(METAL_$(1))/logs/metal_eco_route.log \
	    $$(METAL_$(1))/logs/metal_eco_final.log
	$$(PYTHON) scripts/metal_only_check.py $(BUILD)/$(1)/6_final.def $$(METAL_$(1))/6_final.def \
	    $$(METAL_$(1))/metal_eco/changed_nets.txt

metal-eco-$(1): $$(METAL_FINAL_$(1)) $$(METAL_$(1))/1_synth.v $$(METAL_$(1))/6_final.gds

endef

METAL_ECO_tile ?= $(DRILL_tile)

$(eval $(call metal_eco_level,slice,wsi_slice,$(SLICE_SDC)))
ifneq ($(METAL_ECO_tile),)
$(eval $(call metal_eco_level,tile,wsi_tile,$(TILE_SDC)))
endif

# ---------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------

$(METAL_slice)/6_final.gds: $(METAL_slice)/6_final.def $(SLICE_GDS_LEFS) $(SLICE_GDS_CELLS) flow/lib/merge_gds.py
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd top=wsi_slice -rd def_file=$(METAL_slice)/6_final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SLICE_GDS_LEFS)" \
	    -rd cell_gds="$(SLICE_GDS_CELLS)" -rd black_boxes=fakeregfile_128x64 > $(METAL_slice)/logs/gds.log 2>&1 \
	    || { tail -20 $(METAL_slice)/logs/gds.log; exit 1; }
	@grep '^gds:' $(METAL_slice)/logs/gds.log

ifneq ($(METAL_ECO_tile),)

# The tile's change keeps the released slices
$(METAL_tile)/6_final.gds: $(METAL_tile)/6_final.def $(TILE_GDS_CELLS) flow/lib/merge_gds.py
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd top=wsi_tile -rd def_file=$(METAL_tile)/6_final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TILE_GDS_LEFS)" \
	    -rd cell_gds="$(TILE_GDS_CELLS)" -rd black_boxes=fakeregfile_128x64 > $(METAL_tile)/logs/gds.log 2>&1 \
	    || { tail -20 $(METAL_tile)/logs/gds.log; exit 1; }
	@grep '^gds:' $(METAL_tile)/logs/gds.log

endif

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------

# One corner a session, as for the released views
METAL_VIEWS_slice := $(METAL_slice)/abstract/wsi_slice.lef \
                     $(foreach corner,SS FF TT,$(METAL_slice)/abstract/wsi_slice_$(corner).lib)

$(METAL_slice)/abstract/wsi_slice.lef: $(METAL_FINAL_slice) flow/slice/abstract.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(METAL_slice) SDC_FILE=$(SLICE_SDC) TIMING_VIEW=1 CORNER=SS VIEW_LEF=$@ \
	    $(PNR) -exit flow/slice/abstract.tcl > $(METAL_slice)/logs/abstract_lef.log 2>&1

$(METAL_slice)/abstract/wsi_slice_%.lib: $(METAL_FINAL_slice) flow/slice/abstract.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(METAL_slice) SDC_FILE=$(SLICE_SDC) TIMING_VIEW=1 CORNER=$* VIEW_LIB=$@ \
	    VIEW_LATENCY=$(METAL_slice)/abstract/wsi_slice_$*.latency \
	    $(PNR) -exit flow/slice/abstract.tcl > $(METAL_slice)/logs/abstract_$*.log 2>&1

metal-eco-slice: $(METAL_VIEWS_slice)

ifneq ($(METAL_ECO_tile),)

METAL_VIEWS_tile := $(METAL_tile)/abstract/wsi_tile.lef \
                    $(foreach corner,SS FF TT,$(METAL_tile)/abstract/wsi_tile_$(corner).lib)

# Words: view variable, file, corner
metal_tile_view = BUILD_DIR=$(METAL_tile) SLICE_VIEW_DIR=$(BUILD)/slice/abstract SDC_FILE=$(TILE_SDC) \
    TIMING_VIEW=1 CORNER=$(3) $(1)=$(2) $(PNR) -exit scripts/tile_abstract.tcl \
    > $(METAL_tile)/logs/$(notdir $(2)).log 2>&1 || { tail -20 $(METAL_tile)/logs/$(notdir $(2)).log; exit 1; }

$(METAL_tile)/abstract/wsi_tile.lef: $(METAL_FINAL_tile) scripts/tile_abstract.tcl $(SLICE_VIEWS)
	@mkdir -p $(@D)
	$(call metal_tile_view,VIEW_LEF,$@,SS)

$(METAL_tile)/abstract/wsi_tile_%.lib: $(METAL_FINAL_tile) scripts/tile_abstract.tcl $(SLICE_VIEWS)
	@mkdir -p $(@D)
	$(call metal_tile_view,VIEW_LIB,$@,$*)

metal-eco-tile: $(METAL_VIEWS_tile)

else

metal-eco-tile:
	@echo "metal-eco-tile: name a change folder with METAL_ECO_tile" >&2; exit 2

endif

drills: metal-eco-slice

# The drill's test fails on the released sources and passes on the
# drilled ones
drill-cases:
	@status=0; for drill in $(notdir $(DRILL_slice) $(DRILL_tile)); do \
	    bash tests/cases/drills/run_drill.sh $$drill || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------

# Words: level, LEFs
drill_picture = QT_QPA_PLATFORM=offscreen $(PYTHON_LAYOUT) scripts/metal_eco_picture.py \
    --def $(METAL_$(1))/6_final.def --changed $(METAL_$(1))/metal_eco/changed_nets.txt \
    --spares $(METAL_$(1))/metal_eco/spares_used.txt --lef $(2) --png $(METAL_$(1))/changed_nets.png

# The drills are drawn as they stand. The target has no prerequisites
# because a picture must never start the metal-only stage again.
drill-pictures:
	$(call drill_picture,slice,$(SLICE_GDS_LEFS))
