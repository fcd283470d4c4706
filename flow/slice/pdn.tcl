# =====================================================================
# pdn.tcl             Slice power grid, M1 to M6
# =====================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Most of the drop lies in the 18 nm rails between a cell and the next
# M2 to M5 stack. At an M5 pitch of 5.4 um with the M6 pairs set from the
# south edge, a macro clock buffer in the north rows of a channel
# dropped 0.57% against the slice's share of 0.5%. The M5 pitch is
# halved and the M6 pairs are centred on the core.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300

set strap_width  0.288
set strap_space  0.096
set strap_pitch  5.400
set pair_width   [expr {2 * $strap_width + $strap_space}]
set core_height  [expr {double([[[block] getCoreArea] dy]) / [[block] getDbUnitsPerMicron]}]
set strap_pairs  [expr {int(($core_height - $pair_width) / $strap_pitch) + 1}]
set strap_offset [expr {($core_height - ($strap_pairs - 1) * $strap_pitch - $pair_width + $strap_width) / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_space -pitch $strap_pitch \
    -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------
# Staging macros
# ---------------------------------------------------------------------

define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid staging -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen
