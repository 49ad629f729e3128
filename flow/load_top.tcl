source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set_thread_count $::env(THREADS)

# technology and cells of the grade, then the memories and the lane
source $::env(FLOW_DIR)/cells.tcl
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# corners by the kit's process names, each with the memories' typical view and the lane's own view
# of that corner
set corners $::env(CORNERS)
set kit_corner {slow SS typical TT fast FF}
define_corners {*}$corners
set corner_libs {}
foreach corner $corners {
    set process [dict get $kit_corner $corner]
    set libs [kit_libs $process]
    lappend libs {*}$::env(MACRO_LIBS)
    lappend libs [string map [list CORNER $corner] $::env(LANE_VIEW)]
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
    dict set corner_libs $corner $libs
}
bar_cells

# spare clusters: their cells, and the check that each stage makes of them
source $::env(FLOW_DIR)/spare_cells.tcl

# options that the place-and-route tool adds to OpenROAD's commands, none without it
set tree_options {}
set hold_options {}
set constant_net_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
    source $::env(PNR_OPTIONS)
}

# the constraints of every mode in TIMING_MODES, each timed at every corner; the first mode keeps
# the corners' own scenes, and the others get theirs on the first reading
set mode_scenes 0
proc read_modes {} {
    set first 1
    foreach mode $::env(TIMING_MODES) {
        set_mode $mode
        set ::TIMING_MODE $mode
        if {!$first && !$::mode_scenes} {
            foreach corner $::corners {
                define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
            }
        }
        read_sdc -mode $mode $::env(SDC)
        set first 0
    }
    set ::mode_scenes 1
    set_mode [lindex $::env(TIMING_MODES) 0]
}

# wire values of the kit, with M8 and M9, which carry the supply straps, at the extraction rules'
# resistance, since the kit gives them none
proc read_wire_values {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# extracted wires for every scene, which extraction alone does not annotate
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach scene [get_scenes] {
        read_spef -corner [get_name $scene] $spef
    }
}

# repair of slew, load and fanout with the case analysis on the constant ports lifted, since the
# timer gives their nets no slew (scan_en reaches every scan flop); the constraints are read again
# after
proc repair_design_all_nets {args} {
    foreach mode $::env(TIMING_MODES) {
        set_mode $mode
        unset_case_analysis [get_ports $::constant_ports]
    }
    set_mode [lindex $::env(TIMING_MODES) 0]
    repair_design {*}$args
    read_modes
}
