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
KLAYOUT   ?= klayout
SIGNOFF   ?= signoff

export SYNTH PNR SIM LEC VERILATOR OPENROAD KLAYOUT SIGNOFF
