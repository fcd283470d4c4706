# =====================================================================
# macro_slack.tcl     Macro clock offsets and slack on both sides
# =====================================================================

set corners {SS FF}
source flow/slice/setup.tcl
source flow/lib/clock.tcl

load_stage 6_final
set ::clock_tree_built 1
read_parasitics_model
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}

# Worst slack of the paths that a report option selects
proc worst_slack {delay scene options} {
    with_output_to_variable text {
        report_checks -path_delay $delay -scene $scene {*}$options -format end -group_path_count 1
    }
    if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "macro_slack: no path for $options at $scene"
    }
    return $slack
}

foreach mode {func mbist} {
    read_mode_constraints $mode
    if {$mode eq "func"} {
        report_macro_clocks fakeregfile_128x64 {wclk rclk}
    }
    foreach group {wdata_in waddr_in wen_in raddr_in ren_in rdata_out} {
        set pins [get_pins -hierarchical *macro/${group}*]
        set options [expr {$group eq "rdata_out" ? [list -through $pins] : [list -to $pins]}]
        set line [format "macro_slack: %-5s %-9s" $mode $group]
        foreach scene [sta::scenes] {
            append line [format "  %s setup %7.1f hold %6.1f" [$scene name] \
                [worst_slack max [$scene name] $options] [worst_slack min [$scene name] $options]]
        }
        puts "$line ps"
    }
}
