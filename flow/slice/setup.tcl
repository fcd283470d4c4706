# =====================================================================
# setup.tcl           Slice views and shared procedures
# =====================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/outlines.tcl

set_thread_count $::env(PNR_THREADS)

# Placement times the slow corner alone, the later stages both corners
if {![info exists corners]} {
    set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
set corner [lindex $corners 0]
read_kit $corners
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx*}

# The xp pattern bars the delay cells too. Hold repair takes them again,
# since one delay cell stands for two or three buffers there.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set top wsi_slice

set path_groups {
    release        {-from [get_ports merge_release] -to [get_pins -hierarchical *station_gate.gate/ENA]}
    release_any    {-from [get_ports merge_release]}
    read_enable    {-to [get_pins -hierarchical */ren_in]}
    announce       {-to [get_ports merge_announce]}
    macro_read     {-through [get_pins -hierarchical */rdata_out*]}
}
