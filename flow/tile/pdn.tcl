# =====================================================================
# pdn.tcl             Tile power grid, M1 to M9
# =====================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------

# The M7 straps start over the slices to leave the port margins to the
# buffers and the vertical runs of the scan and register wires.

# Each 10 um pad of the 40 um array sits over one M9 pair, so both nets
# run under every pad, and the M8 pairs follow the same pitch.
set pad_pitch   40.0
set strap_pitch [expr {$pad_pitch / 2}]
set pair_offset [expr {$pad_pitch / 2 - 2.0 - 0.8}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.800 \
    -offset [expr {$port_margin - $core_left + 2.0}]
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch $strap_pitch \
    -offset [expr {$pair_offset - $core_bottom}]
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.400 -pitch $strap_pitch \
    -offset [expr {$pair_offset - $core_left}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------

define_pdn_grid -name slices -voltage_domains CORE -macro -cells wsi_slice \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
