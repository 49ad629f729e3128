# ECO 2 on the routed top of release 2.1: every acknowledgement written into the egress FIFO carries
# the first and last word flags, write_tuser[1:0] = {merged_start | final_ack, merged_end | final_ack}.
# It is metal-only: the OR gates are spare cells of 2.1, and no cell is added, removed, moved or resized.
source $::env(FLOW_DIR)/load_top.tcl
source $::env(FLOW_DIR)/eco_spares.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_modes
read_wire_values

set block [ord::get_db_block]
set reports $::env(OUT)/reports
file mkdir $reports
set record [open $reports/eco_record.txt w]

# registers and loads of the change, by their RTL names: the merger's flag and acknowledgement
# registers and the bits of every egress FIFO entry that store write_tuser[1] and [0]
set flag_bits {
    start {u_merger.merged_word[133]} {u_egress_fifo.storage[*].word[137]}
    end {u_merger.merged_word[132]} {u_egress_fifo.storage[*].word[136]}
}
set ack_register {u_merger.final_ack}
set fifo_entries 16

proc netlist_name {inst} {
    return [string map {\\[ [ \\] ]} [$inst getName]]
}

# the one register whose name, without the suffix that synthesis gives it, is the RTL name
proc find_register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regsub {\$[^$]*$} [netlist_name $inst] {}] eq $name && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
    return [regexp {^INV} [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Every end of a register's output through buffers and inverters, as {pin polarity} with the
# polarity 1 where the pin takes the register's value and 0 where it takes the inverse. QN gives the
# inverse.
proc net_ends {net polarity} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
            lappend ends {*}[net_ends [output_net $inst] [expr {[is_inverter $inst] ? !$polarity : $polarity}]]
        } else {
            lappend ends [list $iterm $polarity]
        }
    }
    return $ends
}
proc pin_name {iterm} {
    return "[netlist_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}
proc register_output {register} {
    set iterm [$register findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [netlist_name $register] has no QN net"
    }
    return [$iterm getNet]
}
proc is_functional_end {iterm pattern} {
    set name [regsub {\$[^$]*$} [netlist_name [$iterm getInst]] {}]
    return [expr {[[$iterm getMTerm] getName] eq "D" && [string match [string map {[ \\[ ] \\]} $pattern] $name]}]
}
proc is_scan_end {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SI" && [[[$iterm getInst] getMaster] isSequential]}]
}

# The points where the functional loads can be cut off: each input pin on the register's output
# tree whose every end is a storage bit, taken as near the register as possible, so that no scan
# input and no scan-link hold cell moves.
proc functional_roots {net polarity pattern} {
    set roots {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
            set ends [net_ends [output_net $inst] [expr {[is_inverter $inst] ? !$polarity : $polarity}]]
        } else {
            set ends [list [list $iterm $polarity]]
        }
        set functional 0
        foreach end $ends {
            incr functional [is_functional_end [lindex $end 0] $pattern]
        }
        if {$functional == [llength $ends]} {
            lappend roots [list $iterm $polarity]
        } elseif {$functional} {
            lappend roots {*}[functional_roots [output_net $inst] [expr {[is_inverter $inst] ? !$polarity : $polarity}] $pattern]
        }
    }
    return $roots
}

# the cone of a flag as the record shows it, before and after: each net from the register to the
# storage bits and scan inputs, with its driver and loads
proc record_cone {title net depth} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[pin_name $iterm] [[[$iterm getInst] getMaster] getName]"
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set storage 0
    set names {}
    foreach iterm $loads {
        if {[string match u_egress_fifo.storage* [netlist_name [$iterm getInst]]]} {
            incr storage
        } else {
            lappend names "[pin_name $iterm] [[[$iterm getInst] getMaster] getName]"
        }
    }
    if {$storage} {
        lappend names "$storage storage bits D"
    }
    puts $::record "$title [string repeat {  } $depth][$net getName]: $driver -> [join $names {, }]"
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {([is_repeater $inst] || [string match $::spare_prefix* [$inst getName]]) && [output_net $inst] ne "NULL"
            && ![is_scan_end $iterm]} {
            record_cone $title [output_net $inst] [expr {$depth + 1}]
        }
    }
}

# setup and hold of every scene, and the slew, load and fanout misses
proc report_scenes {title} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts $::record [format "%-8s %-11s setup %8.1f ps  hold %8.1f ps" $title $name \
            [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    puts $::record [format "%-8s slew misses %d  load misses %d  fanout misses %d" $title \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    flush $::record
}

# the start, whose timing the top's finish reported; parasitics read here would not follow the edits
set ack [find_register $ack_register]
set ack_net [register_output $ack]
foreach {flag register pattern} $flag_bits {
    set flop [find_register $register]
    dict set flag_flop $flag $flop
    record_cone "before $flag" [register_output $flop] 0
}
record_cone "before ack" $ack_net 0

# Nets that carry the inverse of final_ack on its functional tree, any of which can feed the gates:
# the register's output and every net after an even number of inverters from it.
proc inverse_nets {net polarity} {
    set nets {}
    if {!$polarity} {
        lappend nets $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst] && ![regexp {^HB} [[$inst getMaster] getName]]
            && [output_net $inst] ne "NULL"} {
            lappend nets {*}[inverse_nets [output_net $inst] [expr {[is_inverter $inst] ? !$polarity : $polarity}]]
        }
    }
    return $nets
}
set ack_nets [inverse_nets $ack_net 0]

# clusters by number, with the centre of each and its parts still free
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_(.*)$" [$inst getName] -> cluster part]} {
        dict lappend clusters [scan $cluster %d] [list $part $inst]
    }
}
proc cluster_centre {cluster} {
    set sum_x 0
    set sum_y 0
    set cells [dict get $::clusters $cluster]
    foreach cell $cells {
        lassign [cell_centre [lindex $cell 1]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
set used {}
proc free_part {cluster part} {
    foreach cell [dict get $::clusters $cluster] {
        lassign $cell name inst
        if {$name eq $part && ![dict exists $::used [$inst getName]]} {
            return $inst
        }
    }
    return ""
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The gates for one cut: both inputs are inverse nets (the flag's QN side and final_ack's), so a
# pin that takes the inverse gets an AND2x2, ~(flag | ack), and a pin that takes the value gets a
# NAND2xp5, flag | ack. Where the cluster's AND2x2 is taken, a NAND2xp5 and an INVx2 stand in for it.
# The nearest cluster to the cut with the parts free gives them.
proc choose_gates {point polarity} {
    set order {}
    dict for {cluster cells} $::clusters {
        lappend order [list [distance [cluster_centre $cluster] $point] $cluster]
    }
    foreach entry [lsort -integer -index 0 $order] {
        set cluster [lindex $entry 1]
        if {$polarity} {
            set nand [free_part $cluster nand_0]
            if {$nand eq ""} {
                set nand [free_part $cluster nand_1]
            }
            if {$nand ne ""} {
                return [list $cluster $nand]
            }
        } else {
            set and [free_part $cluster and]
            if {$and ne ""} {
                return [list $cluster $and]
            }
            set nand [free_part $cluster nand_0]
            if {$nand eq ""} {
                set nand [free_part $cluster nand_1]
            }
            set inv [free_part $cluster inv_0]
            if {$inv eq ""} {
                set inv [free_part $cluster inv_1]
            }
            if {$nand ne "" && $inv ne ""} {
                return [list $cluster $nand $inv]
            }
        }
    }
    error "eco: no cluster has the spares for a cut of polarity $polarity"
}

proc use_spare {inst cluster} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL"} {
            lappend ::changed_nets $net

            # the tie net stays dont_touch for the spares left on it
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $held
        }
    }
    dict set ::used [$inst getName] [list [[$inst getMaster] getName] $cluster {}]
}
proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    lappend ::changed_nets $net
    lassign [dict get $::used [$inst getName]] master cluster pins
    dict set pins $pin [$net getName]
    dict set ::used [$inst getName] [list $master $cluster $pins]
}

# the cuts and their gates, with the router tracking every change
global_route -start_incremental
set changed_nets {}
foreach {flag register pattern} $flag_bits {
    set flop [dict get $flag_flop $flag]
    set flag_net [register_output $flop]
    set ends [net_ends $flag_net 0]
    set functional 0
    set scan 0
    foreach end $ends {
        lassign $end iterm polarity
        if {[is_functional_end $iterm $pattern]} {
            incr functional
        } elseif {[is_scan_end $iterm]} {
            incr scan
        } else {
            error "eco: $flag reaches [pin_name $iterm], neither a storage bit nor a scan input"
        }
    }
    if {$functional != $fifo_entries} {
        error "eco: $flag reaches $functional storage bits, not $fifo_entries"
    }
    puts $record "$flag: [netlist_name $flop] drives [$flag_net getName] (QN), $functional storage bits and $scan scan inputs"

    set roots [functional_roots $flag_net 0 $pattern]
    foreach root $roots {
        lassign $root iterm polarity
        set root_net [$iterm getNet]
        set point [cell_centre [$iterm getInst]]
        set gates [choose_gates $point $polarity]
        set cluster [lindex $gates 0]

        # the nearest net of final_ack's inverse to the gates
        set gate_point [cell_centre [lindex $gates 1]]
        set best ""
        foreach net $ack_nets {
            foreach other [$net getITerms] {
                set far [distance [cell_centre [$other getInst]] $gate_point]
                if {$best eq "" || $far < [lindex $best 0]} {
                    set best [list $far $net]
                }
            }
        }
        set inverse_ack [lindex $best 1]

        # a net whose polarity at the cut is the inverse of the flag's, (flag | ack) inverted
        set cut_net [odb::dbNet_create $block eco2_${flag}_flags]
        foreach gate [lrange $gates 1 end] {
            use_spare $gate $cluster
        }
        $iterm disconnect
        lappend changed_nets $root_net
        set flag_input [expr {$polarity ? $flag_net : $root_net}]
        if {[llength $gates] == 2} {
            set gate [lindex $gates 1]
            connect $gate A $flag_input
            connect $gate B $inverse_ack
            connect $gate Y $cut_net
        } else {
            lassign $gates cluster nand inv
            set inner [odb::dbNet_create $block eco2_${flag}_flags_or]
            connect $nand A $flag_input
            connect $nand B $inverse_ack
            connect $nand Y $inner
            connect $inv A $inner
            connect $inv Y $cut_net
        }
        $iterm connect $cut_net
        puts $record [format "%s: cut at %s (takes the %s), %s from cluster %02d, %.1f um from the cut; final_ack from %s" \
            $flag [pin_name $iterm] [expr {$polarity ? "value" : "inverse"}] \
            [join [lmap gate [lrange $gates 1 end] {string cat [$gate getName] " " [[$gate getMaster] getName]}] { and }] \
            $cluster [expr {[distance [cluster_centre $cluster] $point] / double([$block getDbUnitsPerMicron])}] \
            [$inverse_ack getName]]
    }
}
write_eco_spares $::env(OUT)/eco_spares.tsv $used

# the changed nets routed again, their old wires taken off, every other wire kept
set rerouted {}
foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
puts $record "nets routed again: [join [lsort $rerouted] {, }]"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt
check_wiring

foreach {flag register pattern} $flag_bits {
    record_cone "after $flag" [register_output [dict get $flag_flop $flag]] 0
}
record_cone "after ack" $ack_net 0

# The spares as the ECO lists them. The database and DEF are written before extraction, which drops
# the router's patches, under names of their own until timing is judged.
check_eco_spares $used
write_db $::env(OUT)/eco_routed.odb
write_def $::env(OUT)/eco_routed.def
write_verilog -remove_cells $netlist_skip_cells $::env(OUT)/eco_routed.v

# Timing on the extracted wires. The stage stops on any miss, which only spare cells may repair.
extract_wires $::env(OUT)/eco_routed.spef
report_scenes routed
close $record
foreach scene [get_scenes] {
    set name [get_name $scene]
    if {[worst_slack -max -scene $name] < 0 || [worst_slack -min -scene $name] < 0} {
        error "eco: a timing miss in $name, to be repaired with spare cells"
    }
}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]} {
    error "eco: a slew, load or fanout miss, to be repaired with spare cells"
}
foreach kind {odb def v spef} {
    file rename -force $::env(OUT)/eco_routed.$kind $::env(OUT)/final.$kind
}

set report $reports/final_timing.rpt
report_design_area > $report
foreach scene [get_scenes] {
    set name [get_name $scene]
    report_checks -path_delay max -scenes $name -group_path_count 1 -fields {slew capacitance} -digits 1 >> $report
    report_checks -path_delay min -scenes $name -group_path_count 1 -fields {slew capacitance} -digits 1 >> $report
}
foreach {flag register pattern} $flag_bits {
    foreach {delay scene} {max slow min fast} {
        report_checks -path_delay $delay -scenes $scene -through [get_nets eco2_${flag}_flags] \
            -group_path_count 2 -fields {slew capacitance} -digits 1 >> $report
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_antennas -report_file $reports/final_antennas.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt
