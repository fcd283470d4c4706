# =====================================================================
# hold_ports.tcl      Port-class hold buffers of a layout by port
# =====================================================================

source flow/lib/kit.tcl
source flow/lib/floorplan.tcl
source flow/lib/spares.tcl
source flow/lib/report.tcl

set layout $::env(HOLD_LAYOUT)
read_kit SS
read_db $layout

# Input port behind a buffer chain, or the output ports in front of it
proc input_port {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

proc output_ports {inst {seen {}}} {
    set ports {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || [$load getName] in $seen} continue
            if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
                lappend ports {*}[output_ports $load [concat $seen [$load getName]]]
            }
        }
    }
    lsort -unique $ports
}

# ---------------------------------------------------------------------
# Count by port group
# ---------------------------------------------------------------------

set buffers [dict create]
set ports [dict create]
set total 0
foreach inst [[block] getInsts] {
    if {![is_hold_buffer $inst] || [hold_buffer_class $inst] ne "port"} continue
    incr total
    set port [input_port [hold_buffer_net $inst Input]]
    set side input
    if {$port eq ""} {
        set port [lindex [output_ports $inst] 0]
        set side output
    }
    if {$port eq ""} {
        error "hold_ports: [$inst getName] has no port"
    }
    set group "$side [regsub {\[[0-9]+\]$} $port {*}]"
    dict incr buffers $group
    dict set ports $group $port 1
}

puts [format "hold_ports: %d port-class hold buffers in %s" $total $layout]
foreach group [lsort [dict keys $buffers]] {
    set count [dict get $buffers $group]
    set width [dict size [dict get $ports $group]]
    puts [format "hold_ports: %-6s %-16s %5d buffers on %4d ports, %5.2f a port" {*}$group $count $width \
        [expr {double($count) / $width}]]
}

# Every hold buffer of the layout by class
report_hold_buffers
