# =====================================================================
# kit.tcl             ASAP7 views and stage files
# =====================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)

# Options that the router adds to OpenROAD's repair commands
set hold_repair_options {}
set eco_move_options    {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------

proc liberty_files {corner} {
    set lib $::platform/lib/NLDM
    set files {}
    foreach flavor {R L SL} {
        lappend files $lib/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
        lappend files $lib/asap7sc7p5t_INVBUF_${flavor}VT_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend files $lib/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_211120.lib.gz
        }
    }
    lappend files $lib/fakeregfile_128x64.lib
    return $files
}

# With more than one corner, each corner reads its own libraries, the
# macro's typical view among them.
proc read_kit {corners args} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $::platform/lef/fakeregfile_128x64.lef
    foreach lef [dict get [dict merge {lef {}} $args] lef] {
        read_lef $lef
    }
    set extra [dict get [dict merge {lib {}} $args] lib]
    if {[llength $corners] == 1} {
        foreach lib [concat [liberty_files $corners] $extra] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [liberty_files $corner] $extra] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_parasitics_model {} {
    source $::platform/setRC.tcl
    if {[info exists ::signal_wire_layers]} {
        set_wire_rc -signal -layers $::signal_wire_layers
    }
}

# ---------------------------------------------------------------------
# Stage files
# ---------------------------------------------------------------------

proc load_stage {name} {
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Case analysis of an earlier mode would stay behind in a session that
# reads several modes, so every input is set free first. Behind a built
# tree the port budgets follow the mean register arrival, which the
# constraints measure only with ::clock_tree_built set.
# Exceptions that the constraints set in some modes alone stay behind
# too, so the constraints list them in mode_exceptions, and each is
# taken back before the next mode is read.
proc read_mode_constraints {mode} {
    set ::env(SIGNOFF_MODE) $mode
    unset_case_analysis [all_inputs]
    if {[info exists ::mode_exceptions]} {
        foreach words $::mode_exceptions {
            unset_path_exceptions {*}[uplevel #0 "list $words"]
        }
        set ::mode_exceptions {}
    }
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
