# =====================================================================
# tools.mk            Tool commands and versions for the flow
# =====================================================================

# Synthesis, place and route, simulation, equivalence
SYNTH     ?= gatesyn
PNR       ?= laypnr
SIM       ?= poppy sim
LEC       ?= eqcheck

# Open tools
VERILATOR ?= verilator
OPENROAD  ?= openroad
STA       ?= sta
KLAYOUT   ?= klayout
SIGNOFF   ?= signoff

export SYNTH PNR SIM LEC VERILATOR OPENROAD STA KLAYOUT SIGNOFF

# Options of the place and route tool that OpenROAD lacks, which every
# layout stage reads
PNR_HOOKS ?= tools/pnr_hooks.tcl
export PNR_HOOKS

# ---------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------

# Bench options of the project's own checks. A script replaces @TOP@,
# @LIST@ (a file of sources) and @DIR@ (the build folder).
SIM_FLAGS       ?= --timescale 1ns/1ps --top @TOP@ -f @LIST@
VERILATOR_FLAGS ?= --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --top-module @TOP@ --Mdir @DIR@ -o bench -f @LIST@

export SIM_FLAGS VERILATOR_FLAGS

# ---------------------------------------------------------------------
# Versions
# ---------------------------------------------------------------------

# Each stage hashes the version line with its inputs
SYNTH_VERSION = $(SYNTH) --version
LEC_VERSION   = $(LEC) --version

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------

SYNTH_THREADS ?= 4
SYNTH_SCRIPT  := tools/synth.tcl

# Words: level, top, output folder, constraints, sources. The
# constraints' period is the Makefile's SYNTH_PERIOD_PS.
synthesize = CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(SYNTH_THREADS) $(5) > $(3)/synth.log 2>&1

# ---------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------

LEC_THREADS  ?= 4
LEC_BUDGET_S ?= 1800
LEC_JOB      := tools/lec_job.yaml

# The libraries of synthesis, in its order
lec_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEC_LIBS := $(foreach flavour,RVT LVT SLVT,\
    $(wildcard $(lec_lib_dir)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_*.lib) \
    $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(lec_lib_dir)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz))) \
    $(lec_lib_dir)/fakeregfile_128x64.lib

# Reference from the RTL without the scan outputs. Words: top, output file, sources
lec_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(LEC_LIBS)) --remove-port scan_out \
    --findings $(2).found -o $(2) $(3) > $(2).log 2>&1

# Job in a real folder, inputs one folder below. Words: top, folder, clocks
lec_job = sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(3)|' -e 's|@THREADS@|$(LEC_THREADS)|' \
    -e 's|@BUDGET@|$(LEC_BUDGET_S)|' -e "s|@LIBERTY@|$(foreach lib,$(LEC_LIBS),'$(lib)',)|" \
    -e 's|,\]|]|' $(LEC_JOB) > $(2)/job.yaml

# Only exit code 0 is a proof. Words: folder
lec_run = cd $(1) && $(LEC) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
    grep -h Verdict eqcheck.out; exit $$status
