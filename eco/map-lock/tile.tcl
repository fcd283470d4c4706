# =====================================================================
# tile.tcl            MAP_LOCK on the spares of clusters s3 and s4
# =====================================================================

# The lock is held in the spare core_clk flop of cluster s4, whose QN is
# the lock's complement. The map's write enable of the released netlist
# already holds the core reset, and its hold term is the NOR of the
# reset and that enable, so moving the enable's loads onto the gated
# enable gates both terms of every map bit. Signals of the released
# netlist are found by the pins of the cells that drive them, which keep
# their synthesized names.

# ---------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------

take_spare spare_s4_flop_0   SDFHx1_ASAP7_75t_R
take_spare spare_s4_nand2_0  NAND2x1_ASAP7_75t_R
take_spare spare_s4_oai21_0  OAI21x1_ASAP7_75t_R
take_spare spare_s4_select_0 AO221x1_ASAP7_75t_R
take_spare spare_s4_inv_0    INVx2_ASAP7_75t_R
take_spare spare_s3_aoi21_0  AOI21x1_ASAP7_75t_R
take_spare spare_s3_inv_0    INVx2_ASAP7_75t_R

# ---------------------------------------------------------------------
# Released signals
# ---------------------------------------------------------------------

# GROUP_MAP write enable, reset, write data bit 31, GROUP_MAP read
# select, and bit 31 of the read data ahead of the bridge's register
# The 909 ps layout's repair rebuilt the read data's AO32, _03232_ of
# the synthesized netlist, whose A2 and A3 both took bit 31, as the AO22
# remap8438, whose B2 takes it beside the buffered select on B1
set map_write     [pin_net _02630_/Y]
set reset         [pin_net _02549_/Y]
set write_data_31 [pin_net _02284_/Y]
set map_read      [pin_net _02930_/Y]
set read_data_31  [pin_net remap8438/B2]

# ---------------------------------------------------------------------
# Lock: set by a map write with bit 31 high, kept until a core reset
# ---------------------------------------------------------------------

set loads [lmap iterm [$map_write getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]

set net [new_net map_lock_set_n]
wire_pin spare_s4_nand2_0/A $map_write
wire_pin spare_s4_nand2_0/B $write_data_31
wire_pin spare_s4_nand2_0/Y $net
wire_pin spare_s4_oai21_0/B $net

set net [new_net map_lock_n]
wire_pin spare_s4_flop_0/QN $net
wire_pin spare_s4_oai21_0/A1 $net
wire_pin spare_s4_select_0/A2 $net
wire_pin spare_s4_inv_0/A $net
wire_pin spare_s4_oai21_0/A2 $reset

set net [new_net map_lock_next]
wire_pin spare_s4_oai21_0/Y $net
wire_pin spare_s4_flop_0/D $net

# ---------------------------------------------------------------------
# Map writes only while unlocked
# ---------------------------------------------------------------------

# The select's other terms stay on the tie, so it is a plain AND
set net [new_net map_write_unlocked]
wire_pin spare_s4_select_0/A1 $map_write
wire_pin spare_s4_select_0/Y $net
foreach pin $loads {
    wire_pin $pin $net
}

# ---------------------------------------------------------------------
# Read: GROUP_MAP bit 31
# ---------------------------------------------------------------------

set net [new_net map_lock]
wire_pin spare_s4_inv_0/Y $net
wire_pin spare_s3_aoi21_0/A2 $net
wire_pin spare_s3_aoi21_0/A1 $map_read
wire_pin spare_s3_aoi21_0/B $read_data_31

set net [new_net map_lock_read_n]
wire_pin spare_s3_aoi21_0/Y $net
wire_pin spare_s3_inv_0/A $net

set net [new_net map_lock_read]
wire_pin spare_s3_inv_0/Y $net
wire_pin remap8438/B2 $net
