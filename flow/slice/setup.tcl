# =====================================================================
# setup.tcl           Slice views and shared procedures
# =====================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

set_thread_count $::env(PNR_THREADS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_kit $corner

set top wsi_slice

set path_groups {
    release        {-from [get_ports merge_release] -to [get_pins -hierarchical *station_gate.gate/ENA]}
    release_any    {-from [get_ports merge_release]}
    read_enable    {-to [get_pins -hierarchical */ren_in]}
    announce       {-to [get_ports merge_announce]}
    macro_read     {-through [get_pins -hierarchical */rdata_out*]}
}
