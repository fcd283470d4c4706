# =====================================================================
# liberty_no_power.tcl  Copies a Liberty view without its power groups
# =====================================================================

# Words: source view, copy to write
lassign $argv source target

set channel [open $source]
set text [read $channel]
close $channel

# Power groups and their nested tables
set kept {}
set at 0
while {[regexp -indices -start $at {(?:internal_power|leakage_power)\s*\([^)]*\)\s*\{} $text group]} {
    append kept [string range $text $at [expr {[lindex $group 0] - 1}]]
    set depth 1
    set index [expr {[lindex $group 1] + 1}]
    while {$depth > 0} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
            ""   { error "unbalanced group in $source" }
        }
        incr index
    }
    set at $index
}
append kept [string range $text $at end]

# Leakage figures outside groups
regsub -all -line {^\s*cell_leakage_power\s*:[^;]*;\s*$\n?} $kept {} kept

file mkdir [file dirname $target]
set channel [open $target w]
puts $channel "/* Written by scripts/liberty_no_power.tcl from [file tail $source] */"
puts -nonewline $channel $kept
close $channel
