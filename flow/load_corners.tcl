source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set_thread_count $::env(THREADS)

# technology and cells of the grade, then the memories
source $::env(FLOW_DIR)/cells.tcl
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# corners by the kit's process names; the memories have one typical view, which serves every corner
set corners $::env(CORNERS)
set kit_corner {slow SS typical TT fast FF}
define_corners {*}$corners
set corner_libs {}
foreach corner $corners {
    set process [dict get $kit_corner $corner]
    set libs [kit_libs $process]
    lappend libs {*}$::env(MACRO_LIBS)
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
if {[info exists ::env(PNR_OPTIONS)]} {
    source $::env(PNR_OPTIONS)
}

# constraints of every mode in TIMING_MODES; the first mode keeps the corners' own scenes, the
# others get scenes named MODE_CORNER. A second call reads the constraints again, as after the tree.
set mode_scenes {}
proc read_modes {} {
    set first [lindex $::env(TIMING_MODES) 0]
    foreach mode $::env(TIMING_MODES) {
        set_mode $mode
        if {$mode ne $first && $mode ni $::mode_scenes} {
            foreach corner $::corners {
                define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
            }
            lappend ::mode_scenes $mode
        }
        set ::TIMING_MODE $mode
        read_sdc -mode $mode $::env(SDC)
    }
    set_mode $first
}

# Ports held constant in every mode (scan_en) give their nets no slew in the timer, so the design is
# repaired with their case analysis lifted, and each mode's value is set again after.
proc repair_design_all {args} {
    set first [lindex $::env(TIMING_MODES) 0]
    set held {}
    foreach mode $::env(TIMING_MODES) {
        set_mode $mode
        foreach port [get_ports $::constant_ports] {
            with_output_to_variable text {report_constant $port}
            if {![regexp {case=(\S+)} $text -> value]} {
                error "repair: [get_full_name $port] has no case analysis in mode $mode"
            }
            dict set held $mode [get_full_name $port] $value
            unset_case_analysis $port
        }
    }
    set_mode $first
    repair_design {*}$args
    dict for {mode ports} $held {
        set_mode $mode
        dict for {port value} $ports {
            set_case_analysis $value [get_ports $port]
        }
    }
    set_mode $first
}

# Hold repair with the delay cells allowed. In the grades that the settings name, the nets that the
# read into the CDF memory's address shares with other paths to that address are left alone, so
# that its hold cells go on the short branches (the write address) and never on the read path.
proc repair_hold {args} {
    set kept {}
    if {[info exists ::read_segment_grades] && $::grade in $::read_segment_grades} {
        set cone {}
        foreach pin [get_fanin -to [get_pins $::read_segment_ends] -flat] {
            dict set cone [get_full_name $pin] 1
        }
        foreach pin [get_fanout -from [get_pins $::read_segment_starts] -flat] {
            if {[dict exists $cone [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
                lappend kept [get_full_name [get_nets -of_objects $pin]]
            }
        }
        set kept [lsort -unique $kept]
        set_dont_touch $kept
        puts "hold repair: [llength $kept] nets of the read into $::read_segment_ends left alone"
    }
    unset_dont_use $::hold_cells
    repair_timing -hold {*}$args
    set_dont_use $::hold_cells
    if {[llength $kept]} {
        unset_dont_touch $kept
    }
}

