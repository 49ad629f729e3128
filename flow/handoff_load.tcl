set handoff $::env(HANDOFF_DIR)
set levels $::env(LEVELS)
set corners $::env(CORNERS)

# The layout tool reads the abstracts too; the timer reads Liberty alone.
set layout [llength [info commands read_lef]]
set tool [expr {$layout ? "layout tool" : "timer"}]

# checks that the place-and-route tool makes at the end of the run, none without it
if {$layout && [info exists ::env(PNR_HANDOFF_CHECKS)]} {
    source $::env(PNR_HANDOFF_CHECKS)
}

# clocks, the ports of each, and one registered output of each. Every clock of the test gets the
# same period (ps), so that the paths between the interfaces of the two top clocks are timed too.
set period 1250
set clocks {
    {entropy_encoder fabric_clk {egress_* bus_* fabric_rst_n} egress_tvalid}
    {entropy_encoder core_clk * npu_ready}
    {encoder_lane core_clk * busy}
}

proc liberty_pins {level corner} {
    set pins {}
    foreach pin [get_lib_pins ${level}_$corner/$level/*] {
        dict set pins [get_name $pin] [get_property $pin direction]
    }
    # the timer lists a bus as well as its bits
    foreach name [dict keys $pins] {
        if {[llength [lsearch -all -glob [dict keys $pins] "$name\\\[*"]]} {
            dict unset pins $name
        }
    }
    return $pins
}

proc abstract_pins {level} {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        error "no abstract of $level was read"
    }
    set pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            dict set pins [$term getName] [string tolower [$term getIoType]]
        }
    }
    return [list $master $pins]
}

proc same_pins {first second} {
    if {[dict size $first] != [dict size $second]} {
        return 0
    }
    dict for {name direction} $first {
        if {![dict exists $second $name] || [dict get $second $name] ne $direction} {
            return 0
        }
    }
    return 1
}

if {[catch {
    # abstracts
    if {$layout} {
        read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
        foreach level $levels {
            read_lef $handoff/$level/$level.lef
        }
    }

    # every view at its own corner
    define_corners {*}$corners
    foreach corner $corners {
        foreach level $levels {
            read_liberty -corner $corner $handoff/$level/${level}_$corner.lib
        }
    }

    read_verilog $::env(TEST_NETLIST)
    link_design handoff_test

    # the same pins in every view, and in the abstract
    foreach level $levels {
        set reference [liberty_pins $level [lindex $corners 0]]
        foreach corner [lrange $corners 1 end] {
            if {![same_pins $reference [liberty_pins $level $corner]]} {
                error "$level: the $corner view has other pins than the [lindex $corners 0] view"
            }
        }
        if {$layout} {
            lassign [abstract_pins $level] master pins
            if {![same_pins $reference $pins]} {
                error "$level: the abstract has other signal pins than the Liberty views"
            }
            set microns [[ord::get_db_tech] getDbUnitsPerMicron]
            puts [format "handoff load: %s abstract %.3f x %.3f um, %d signal pins, equal to the views at %s" $level \
                [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}] \
                [dict size $pins] [join $corners ", "]]
        } else {
            puts [format "handoff load: %s views at %s, %d signal pins each" $level [join $corners ", "] \
                [dict size $reference]]
        }
    }

    # Every port of the test is timed on the clock of its interface, with the clocks propagated so
    # that the views' insertion delay counts. The slow view must give the longest clock-to-output and
    # the fast view the shortest, which a fast view written beside the slow corner fails.
    set timed {}
    foreach entry $clocks {
        lassign $entry level clock
        create_clock -name ${level}_$clock -period $period [get_ports ${level}_$clock]
        dict set timed ${level}_$clock clock
    }
    set_propagated_clock [all_clocks]
    foreach entry $clocks {
        lassign $entry level clock patterns
        foreach pattern $patterns {
            foreach port [get_ports -quiet ${level}_$pattern] {
                set name [get_full_name $port]
                if {[dict exists $timed $name]} {
                    continue
                }
                if {[get_property $port direction] eq "input"} {
                    set_input_delay 0 -clock ${level}_$clock $port
                } else {
                    set_output_delay 0 -clock ${level}_$clock $port
                }
                dict set timed $name ${level}_$clock
            }
        }
    }

    foreach entry $clocks {
        lassign $entry level clock patterns output
        set arrivals {}
        foreach corner $corners {
            set ends [find_timing_paths -path_delay max -scenes $corner -to [get_ports ${level}_$output]]
            if {[llength $ends] != 1} {
                error "$level/$output: no timed path at the $corner corner"
            }
            set points [get_property [lindex $ends 0] points]
            lappend arrivals [get_property [lindex $points end] arrival]
        }
        foreach faster [lrange $arrivals 1 end] slower [lrange $arrivals 0 end-1] {
            if {$faster >= $slower} {
                error "$level/$output: clock to output $arrivals ps does not fall from [join $corners { to }]"
            }
        }
        puts [format "handoff load: %s %s from %s %s ps at %s" $level $output $clock \
            [join [lmap arrival $arrivals {format %.1f $arrival}] ", "] [join $corners ", "]]
    }
} message]} {
    puts "Error: $message"
    exit 1
}
puts "handoff load: [llength $levels] blocks linked in the $tool, [expr {[llength $levels] * [llength $corners]}] views read"
