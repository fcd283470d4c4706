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
# buffers and the vertical runs of the scan and register wires. IR-drop
# analysis takes a slice's supply current as entering at the middle of
# each of its pins, so one strap pair crosses the slices' middle.
set m7_width   0.544
set m7_spacing 0.256
set m7_pitch   10.800
set slice_middle [expr {$port_margin + $slice_width / 2}]
set m7_offset [expr {fmod($slice_middle - $m7_spacing / 2 - $m7_width - $core_left, $m7_pitch)}]
while {$core_left + $m7_offset < $port_margin} {
    set m7_offset [expr {$m7_offset + $m7_pitch}]
}

# M8 and M9 carry no signals, so each is filled with straps of close to
# the widest that the rules allow (2 um), a VDD and VSS pair every 6 um.
# Every 10 um pad of the 40 um array then lies over straps of both nets.
# The narrow outline takes the widest straps, since its slices' loads
# stand further from the pads at the north end (design specification,
# Narrow outline).
lassign [outline_value tile_straps] strap_width strap_spacing
set strap_pitch   [expr {2 * ($strap_width + $strap_spacing)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_spacing
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_spacing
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
