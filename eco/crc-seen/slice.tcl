# =====================================================================
# slice.tcl           CRC_SEEN on the spares of cluster c02
# =====================================================================

# The flag is held in the spare flop, whose QN is the flag's complement.
# Signals of the released netlist are found by the pins of the cells
# that drive them. Each was traced in the final netlist, since repair
# may swap the two inverters of a pair, which keeps the names but not
# the polarity. The reset comes from its own register for that reason.
# The counted drop is formed again from the CRC check's register and
# the arrival term, because the drop register's own input is routed on
# M5 and M6, which the change then keeps.

# ---------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------

take_spare spare_c02_flop_0   SDFHx1_ASAP7_75t_R
take_spare spare_c02_nand2_0  NAND2x1_ASAP7_75t_R
take_spare spare_c02_nand2_1  NAND2x1_ASAP7_75t_R
take_spare spare_c02_nor2_0   NOR2x1_ASAP7_75t_R
take_spare spare_c02_oai21_0  OAI21x1_ASAP7_75t_R
take_spare spare_c02_select_0 AO221x1_ASAP7_75t_R
take_spare spare_c02_select_1 AO221x1_ASAP7_75t_R
take_spare spare_c02_aoi21_0  AOI21x1_ASAP7_75t_R
take_spare spare_c02_inv_0    INVx2_ASAP7_75t_R
take_spare spare_c02_inv_1    INVx2_ASAP7_75t_R
take_spare spare_c02_aoi21_1  AOI21x1_ASAP7_75t_R
take_spare spare_c02_inv_2    INVx2_ASAP7_75t_R

# ---------------------------------------------------------------------
# Released signals
# ---------------------------------------------------------------------

# request_address == STATUS, as the upper bits zero and the lower bits 1
# The 909 ps layout's repair rebuilt the arrival gate, _12837_ of the
# synthesized netlist, as remap2466, which drives the same net _05605_
set address_upper  [pin_net _12913_/Y]
set address_lower  [pin_net _12919_/Y]
set request        [pin_net _12921_/Y]
set no_read        [pin_net {registers.read_request$_SDFF_PP0_/QN}]
set write_data_18  [pin_net _13762_/Y]
set no_reset       [pin_net {reset$_DFF_P_/QN}]
set crc_failed     [pin_net {checking.crc_match$_DFF_P_/QN}]
set arrival        [pin_net remap2466/Y]
set status_read    [pin_net _12942_/Y]
set read_data_18   [pin_net _13142_/Y]

# ---------------------------------------------------------------------
# Clear: a STATUS write with bit 18 high
# ---------------------------------------------------------------------

set net [new_net crc_seen_not_status]
wire_pin spare_c02_nand2_0/A $address_upper
wire_pin spare_c02_nand2_0/B $address_lower
wire_pin spare_c02_nand2_0/Y $net
wire_pin spare_c02_nor2_0/A $net

set net [new_net crc_seen_not_write]
wire_pin spare_c02_nand2_1/A $request
wire_pin spare_c02_nand2_1/B $no_read
wire_pin spare_c02_nand2_1/Y $net
wire_pin spare_c02_nor2_0/B $net

# Both OR inputs on one net make the OAI a NAND
set net [new_net crc_seen_status_write]
wire_pin spare_c02_nor2_0/Y $net
wire_pin spare_c02_oai21_0/A1 $net
wire_pin spare_c02_oai21_0/A2 $net
wire_pin spare_c02_oai21_0/B $write_data_18

# ---------------------------------------------------------------------
# Next state: out of reset, a counted drop or the flag kept uncleared
# ---------------------------------------------------------------------

# Each select's other terms stay on the tie, so it is a plain AND
set net [new_net crc_seen_drop]
wire_pin spare_c02_select_1/A1 $crc_failed
wire_pin spare_c02_select_1/A2 $arrival
wire_pin spare_c02_select_1/Y $net
wire_pin spare_c02_aoi21_0/B $net

set net [new_net crc_seen_not_clear]
wire_pin spare_c02_oai21_0/Y $net
wire_pin spare_c02_aoi21_0/A2 $net

set net [new_net crc_seen_n]
wire_pin spare_c02_flop_0/QN $net
wire_pin spare_c02_inv_0/A $net

set net [new_net crc_seen]
wire_pin spare_c02_inv_0/Y $net
wire_pin spare_c02_aoi21_0/A1 $net
wire_pin spare_c02_aoi21_1/A2 $net

set net [new_net crc_seen_set_n]
wire_pin spare_c02_aoi21_0/Y $net
wire_pin spare_c02_inv_1/A $net

set net [new_net crc_seen_set]
wire_pin spare_c02_inv_1/Y $net
wire_pin spare_c02_select_0/A1 $net
wire_pin spare_c02_select_0/A2 $no_reset

set net [new_net crc_seen_next]
wire_pin spare_c02_select_0/Y $net
wire_pin spare_c02_flop_0/D $net

# ---------------------------------------------------------------------
# Read: STATUS bit 18 joins the released read data of bit 18
# ---------------------------------------------------------------------

wire_pin spare_c02_aoi21_1/A1 $status_read
wire_pin spare_c02_aoi21_1/B $read_data_18

set net [new_net crc_seen_read_n]
wire_pin spare_c02_aoi21_1/Y $net
wire_pin spare_c02_inv_2/A $net

set net [new_net crc_seen_read]
wire_pin spare_c02_inv_2/Y $net
wire_pin {registers.csr_rdata\[18\]$_SDFF_PP0_/D} $net
