source $::env(FLOW_DIR)/$::env(HOLD_LOAD)
source [file join [file dirname [info script]] cell_census_rules.tcl]

# One corner a session: with both corners loaded, the constraints' port budgets take one reference
# register for the two, and port paths then read a few ps off their own corner's figure.
if {[llength $corners] != 1} {
    error "hold classes: one corner a session, not $corners"
}
foreach input [list $::env(HOLD_DB) $::env(HOLD_SPEF)] {
    if {![file exists $input]} {
        error "hold classes: no $input"
    }
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_modes
if {[llength [info procs read_wire_values]]} {
    read_wire_values
} else {
    source $platform/setRC.tcl
}
foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $::env(HOLD_SPEF)
}
set scenes [lmap scene [get_scenes] {get_name $scene}]

# hold cells by the census kinds
set block [ord::get_db_block]
set hold_names {}
set is_hold {}
foreach inst [$block getInsts] {
    if {[lindex [census_kind $inst] 1] eq "hold"} {
        lappend hold_names [$inst getName]
        dict set is_hold [$inst getName] 1
    }
}
if {![llength $hold_names]} {
    error "hold classes: no hold cell in $::env(HOLD_DB)"
}

# what a path end is: a port, or a pin of a flop, clock gate, memory or lane
proc pin_role {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return [list port $name]
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[string match fakeram* $master]} {
        return [list memory $pin_name]
    }
    if {[info exists ::lane_cell] && $master eq $::lane_cell} {
        return [list lane $pin_name]
    }
    if {[regexp {^ICG} $master]} {
        return [list clock_gate $pin_name]
    }
    if {[regexp {^(SDF|DFF)} $master]} {
        return [list flop $pin_name]
    }
    error "hold classes: path end $name on a $master"
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}

# the clock gate that clocks a register pin, through the tree's buffers and inverters
proc clock_gate_of {pin} {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && is_clock"]
    set net [get_nets -of_objects $clock_pin]
    while 1 {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return root
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^ICG} $master]} {
            return [get_full_name $cell]
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            error "hold classes: the clock of [get_full_name $pin] passes a $master"
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}

# class of a hold path by its ends and clocks; a port or a pin of a bus is named without its bit
proc path_class {start end start_clock end_clock} {
    lassign [pin_role $start] start_type start_pin
    lassign [pin_role $end] end_type end_pin
    regsub {\[[0-9]+\]$} $start_pin {} start_pin
    regsub {\[[0-9]+\]$} $end_pin {} end_pin
    set from [expr {$start_type eq "port" ? $start_pin : $start_type}]
    if {$end_type eq "flop" && $end_pin eq "SI"} {
        if {$start_type eq "flop"} {
            set gates [expr {[clock_gate_of $start] eq [clock_gate_of $end] ? "same clock gate" : "other clock gate"}]
            return [list scan_link "flop to SI, $gates"]
        }
        return [list scan_link "$from to SI"]
    }
    if {$end_type eq "port" && $end_pin eq "scan_out"} {
        return [list scan_link "$from to scan_out"]
    }
    if {$start_clock ne $end_clock} {
        return [list crossing "$start_clock to $end_clock"]
    }
    if {$start_type eq "port"} {
        return [list port_in "$start_pin to $end_type $end_pin"]
    }
    if {$end_type eq "port"} {
        return [list port_out "$start_type to $end_pin"]
    }
    if {$start_type eq "lane"} {
        return [list lane_pin "lane $start_pin to $end_type $end_pin"]
    }
    if {$end_type eq "lane"} {
        return [list lane_pin "$start_type to lane $end_pin"]
    }
    if {$start_type in {flop memory} && $end_type in {flop memory clock_gate}} {
        return [list register "$start_type to $end_type $end_pin"]
    }
    error "hold classes: no class for a path from $start_type $start_pin to $end_type $end_pin"
}

# The worst hold path through each cell in each scene, with the delay of every hold cell on it: a
# cell is needed in a scene if that path would miss the repair's margin with those cells taken out.
set channel [open $::env(HOLD_OUT) w]
puts $channel [join {cell master scene slack hold_delay own_delay margin needed class subclass startpoint endpoint} \t]
set worst {}
set started [clock milliseconds]
foreach name $hold_names {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach scene $scenes {
        set path [lindex [find_timing_paths -through $output -path_delay min -scenes $scene] 0]
        if {$path eq ""} {
            error "hold classes: no hold path through $name in $scene"
        }
        set slack [get_property $path slack]
        set hold_delay 0.0
        set own_delay 0.0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set cell_name [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $is_hold $cell_name]} {
                    set delay [expr {$arrival - $previous}]
                    set hold_delay [expr {$hold_delay + $delay}]
                    if {$cell_name eq $name} {
                        set own_delay $delay
                    }
                }
            }
            set previous $arrival
        }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        lassign [path_class $start $end \
            [clock_name [get_property $path startpoint_clock]] \
            [clock_name [get_property $path endpoint_clock]]] class subclass
        set needed [expr {$slack - $hold_delay < $hold_margin}]
        puts $channel [join [list $name [get_property [get_cells $name] ref_name] $scene \
            [format %.2f $slack] [format %.2f $hold_delay] [format %.2f $own_delay] $hold_margin $needed $class \
            $subclass [get_full_name $start] [get_full_name $end]] \t]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $name $scene]
        }
    }
}
close $channel
puts "hold classes: [llength $hold_names] cells in [llength $scenes] scenes, [expr {[clock milliseconds] - $started}] ms"

# the worst path of each class in full
set report $::env(HOLD_REPORT)
file delete $report
dict for {class found} $worst {
    lassign $found slack name scene
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set channel [open $report a]
    puts $channel "class $class: $name in $scene"
    close $channel
    report_checks -through $output -path_delay min -scenes $scene -fields {slew capacitance} -digits 1 >> $report
}

# every scan link between two flops, through any buffers, by whether the two flops share a clock gate
set links 0
set across 0
foreach flop [get_cells -filter "is_sequential" *] {
    if {![regexp {^SDF} [get_property $flop ref_name]]} {
        continue
    }
    set scan_pin [get_pins -of_objects $flop -filter "lib_pin_name == SI"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $scan_pin] -filter "direction == output"]
    while {$driver ne "" && [regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $driver] ref_name]]} {
        set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    if {$driver eq "" || ![regexp {^SDF} [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    incr links
    if {[clock_gate_of $driver] ne [clock_gate_of $scan_pin]} {
        incr across
    }
}
set channel [open $report a]
puts $channel "scan links between flops: $links, of which $across join flops behind different clock gates"
close $channel
