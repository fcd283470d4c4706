# =====================================================================
# drop_ports.tcl      Turns output ports of a netlist into wires
# =====================================================================

# Words: source netlist, copy to write, module, ports
lassign $argv source target top
set names [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# Port list of the module
if {![regexp -indices "module\\s+\\\\?$top\\s*\\(" $text head]} {
    error "module $top not found in $source"
}
set open_at [lindex $head 1]
set close_at [string first ")" $text $open_at]
set ports {}
foreach port [split [string range $text [expr {$open_at + 1}] [expr {$close_at - 1}]] ","] {
    set port [string trim $port]
    if {$port ni $names} {
        lappend ports $port
    }
}
set text [string replace $text [expr {$open_at + 1}] [expr {$close_at - 1}] [join $ports ", "]]

# Declarations become wires
foreach name $names {
    set pattern "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$name\\s*;"
    if {![regsub $pattern $text "\\1wire\\2$name;" text]} {
        error "output $name not declared in $source"
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
