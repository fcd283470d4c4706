# =====================================================================
# timing_classes.tcl  Setup of a final layout by class of path, at SS
# =====================================================================
#
# Reads one level's final database and extracted parasitics at the slow
# corner, reads the constraints of one mode with the tree built, and
# writes the worst setup path of every endpoint as one line each. The
# paths are then sorted into classes by scripts/timing_classes.py, which
# names the worst path of each class; this script then writes those
# paths in full, with their clock paths, for the stage split.
#
# Environment: BLOCK (slice or tile), MODE, BUILD_DIR, SDC_FILE,
# CLASSES_DIR (output folder), and CORE_PERIOD_PS where the grade is
# not the constraints' own.

set corners SS
source flow/$::env(BLOCK)/setup.tcl

set out $::env(CLASSES_DIR)
file mkdir $out
set mode $::env(MODE)

load_stage 6_final
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_mode_constraints $mode
read_spef $build/6_final.spef

# Brackets in a name are literal, not a pattern
proc escape_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    get_name $clock
}

# One line for each endpoint: slack in ps, launch and capture clock,
# startpoint, endpoint, and the pins of the data path. Unconstrained
# endpoints have no path end and are left to sign-off's own check.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set file [open $out/endpoints_$mode.txt w]
puts $file "# Written by scripts/timing_classes.tcl: $::env(BLOCK) $mode SS, core_clk [get_property [get_clocks core_clk] period] ps"
puts $file "# slack_ps launch capture startpoint endpoint pins..."
set count 0
foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    set pins [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
    puts $file [format "%.3f %s %s %s %s %s" $slack \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [join $pins " "]]
    incr count
}
close $file
puts "classes: $count endpoints of $::env(BLOCK) in $mode"

# The worst path of each class, in full
set worst_file $out/worst_$mode.txt
exec [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}] scripts/timing_classes.py worst --block $::env(BLOCK) \
    $out/endpoints_$mode.txt > $worst_file
set file [open $worst_file]
set lines [split [string trim [read $file]] "\n"]
close $file
set index 0
foreach line $lines {
    lassign $line class from to
    if {$class eq ""} continue
    set from_pins [get_pins -quiet [escape_name $from]]
    if {![llength $from_pins]} {
        set from_pins [get_ports [escape_name $from]]
    }
    set to_pins [get_pins -quiet [escape_name $to]]
    if {![llength $to_pins]} {
        set to_pins [get_ports [escape_name $to]]
    }
    sta::redirect_file_begin $out/path_${mode}_$class.json
    report_checks -path_delay max -format json -from $from_pins -to $to_pins -group_path_count 1
    sta::redirect_file_end
    incr index
}
puts "classes: $index worst paths of $::env(BLOCK) in $mode"
