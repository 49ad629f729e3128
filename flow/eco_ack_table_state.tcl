# ECO 1 on the routed top of release 1.1: every acknowledgement carries the lanes' table-valid bits.
#
# The patch (ECO_PATCH) is written by scripts/eco_derive.py from the patched top's synthesized
# netlist and the netlist of this routed start. It pairs the patched nets by function with nets
# that the start already computes, found by simulation on common random values of ports, registers
# and lane pins, and lists what is left: the new flops under their synthesized names, the gates of
# their input cones and of every register input whose function changed, each joined to a new net, a
# port, or the output pin of a start cell. Here the new cells join the routed database in free
# sites beside their logic with every start cell held in place, the new flops join the scan chains
# and the clock branches of the registers they widen, and the changed nets are routed and repaired.
source $::env(FLOW_DIR)/load_top.tcl
source $::env(FLOW_DIR)/scan_order.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_modes
read_wire_values
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(OUT)/reports
file mkdir $reports
set record [open $reports/eco_record.txt w]

# setup and hold of every scene, with the slew, load and fanout misses
proc report_scenes {title} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts $::record [format "%-9s %-11s setup %8.1f ps  hold %8.1f ps" $title $name \
            [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    puts $::record [format "%-9s slew misses %d  load misses %d  fanout misses %d" $title \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    flush $::record
}

# start cells, held in place through every legalization below
set start_names {}
set all_names {}
foreach inst [$block getInsts] {
    dict set all_names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend start_names [$inst getName]
    }
}
proc hold_start_cells {status} {
    foreach inst $::start_cells {
        $inst setPlacementStatus $status
    }
}

remove_fillers
global_route -start_incremental

# The database keeps the brackets of synthesized names escaped, while the patch has them as the
# netlist writes them.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc netlist_name {inst} {
    return [string map {\\[ [ \\] ]} [$inst getName]]
}

# nets named by the patch
proc eco_net {kind args} {
    switch $kind {
        new {
            set net [$::block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [lindex $args 0]]
            }
        }
        port {
            set net [[$::block findBTerm [lindex $args 0]] getNet]
        }
        pin {
            lassign $args name pin
            set inst [$::block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                error "eco: the routed top has no cell $name"
            }
            set net [[$inst findITerm $pin] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $kind $args"
    }
    return $net
}

# new flops as their scan twins, and the gates
set new_cells {}
foreach flop $eco_flops {
    lassign $flop name master
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master -> drive threshold]} {
        error "eco: $name is a $master, which has no scan twin"
    }
    lappend new_cells [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$threshold] [db_name $name]]
}
foreach gate $eco_gates {
    lassign $gate name master
    lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach connection $eco_connections {
    set inst [$block findInst [db_name [lindex $connection 0]]]
    [$inst findITerm [lindex $connection 1]] connect [eco_net {*}[lrange $connection 2 end]]
}

# register inputs whose function changed move to their new logic
set old_nets {}
foreach connection $eco_changed_inputs {
    set iterm [[$block findInst [db_name [lindex $connection 0]]] findITerm [lindex $connection 1]]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [eco_net {*}[lrange $connection 2 end]]
}

# logic that the changed inputs alone used, buffers of the layout included
set removed 0
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend old_nets [$input getName]
        }
    }
    puts $record "removed [$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}

set start_cells {}
foreach name $start_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend start_cells $inst
    }
}

# the register that each new flop widens, as its name and the bits that release 1.1 has: the
# queue entry, or the return-path copy of its stage
proc widened_register {name} {
    if {[regexp {^(u_ingress_parser\.ack_store\[\d\])\[\d+\]} $name -> register]} {
        return [list $register 0 15]
    }
    if {[regexp {^(u_merger\.(pull|final)_ack_entry)\[\d+\]} $name -> register]} {
        return [list $register 0 15]
    }
    if {[regexp {^u_merger\.stage_ack_table\[(\d+)\]} $name -> bit]} {
        set first [expr {16 * ($bit / 6)}]
        return [list u_merger.stage_ack_entry $first [expr {$first + 15}]]
    }
    error "eco: no widened register known for $name"
}
proc widened_bits {name} {
    lassign [widened_register $name] register first last
    set pattern "^[regsub -all {[\[\].$]} $register {\\&}]\\\[(\\d+)\\\]"
    set bits {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [netlist_name $inst] -> bit] && $bit >= $first && $bit <= $last} {
            lappend bits $inst
        }
    }
    if {[llength $bits] != $last - $first + 1} {
        error "eco: $name widens [llength $bits] bits of the routed top, not [expr {$last - $first + 1}]"
    }
    return $bits
}

# places: each new cell at the mean of the cells that it joins, from the start cells inwards; a new
# flop starts among the bits of its register
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
foreach inst $start_cells {
    dict set placed $inst 1
}
foreach flop $eco_flops {
    set inst [$block findInst [db_name [lindex $flop 0]]]
    set sum_x 0
    set sum_y 0
    set bits [widened_bits [lindex $flop 0]]
    foreach bit $bits {
        lassign [cell_centre $bit] x y
        incr sum_x $x
        incr sum_y $y
    }
    dict set estimate $inst [list [expr {$sum_x / [llength $bits]}] [expr {$sum_y / [llength $bits]}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $placed $neighbour]} {
                    lassign [cell_centre $neighbour] x y
                } elseif {[info exists estimate] && [dict exists $estimate $neighbour]} {
                    lassign [dict get $estimate $neighbour] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set estimate $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $estimate $inst]} {
        error "eco: [$inst getName] joins no placed cell"
    }
    $inst setLocation {*}[dict get $estimate $inst]
    $inst setPlacementStatus PLACED
}

# legal sites for the new cells alone
hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED
foreach inst $new_cells {
    lassign [cell_centre $inst] x y
    lassign [dict get $estimate $inst] target_x target_y
    puts $record [format "placed %s %s at %.2f %.2f, %.2f um from its estimate" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [expr {(abs($x - $target_x) + abs($y - $target_y)) / 1000.0}]]
}

# Each new flop takes the clock net of a bit of the register that it widens. Those registers are
# plain enable registers, so the net must come from the clock port through buffers alone, never
# from a clock gate. A leaf net is shared only where it has room under the constraints' fanout
# limit and the flop stands within its sinks' box, so that no leaf grows in extent; the nearest
# such bit within 20 um of the nearest bit gives the net. Otherwise the flop takes a copy of the
# nearest bit's leaf buffer on the same parent net, which the later flops of that leaf share.
set leaf_fanout_limit 32
set leaf_margin [expr {5 * [$block getDbUnitsPerMicron]}]
set bit_reach [expr {20 * [$block getDbUnitsPerMicron]}]
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc sink_box {net} {
    set box {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [cell_centre [$iterm getInst]] x y
            if {![llength $box]} {
                set box [list $x $y $x $y]
            } else {
                lassign $box x_min y_min x_max y_max
                set box [list [expr {min($x_min, $x)}] [expr {min($y_min, $y)}] [expr {max($x_max, $x)}] [expr {max($y_max, $y)}]]
            }
        }
    }
    return $box
}
proc clock_branch {inst} {
    set path [scan_clock_path $inst]
    if {[lindex $path 0] ne "core_clk"} {
        error "eco: [$inst getName] is not clocked from core_clk"
    }
    foreach cell [lrange $path 1 end] {
        if {[regexp {^ICG} [[[$::block findInst $cell] getMaster] getName]]} {
            error "eco: [$inst getName] is clocked through the clock gate $cell"
        }
    }
    return $path
}
set leaf_boxes {}
set clock_copies {}
foreach flop $eco_flops {
    set inst [$block findInst [db_name [lindex $flop 0]]]
    lassign [cell_centre $inst] x y
    set bits {}
    foreach bit [widened_bits [lindex $flop 0]] {
        lassign [cell_centre $bit] bit_x bit_y
        lappend bits [list [expr {abs($bit_x - $x) + abs($bit_y - $y)}] $bit]
    }
    set bits [lsort -integer -index 0 $bits]
    set nearest [lindex $bits 0 1]
    set clock_net ""
    foreach entry $bits {
        lassign $entry distance bit
        if {$distance > [lindex $bits 0 0] + $bit_reach} {
            break
        }
        clock_branch $bit
        set net [[$bit findITerm CLK] getNet]
        if {![dict exists $leaf_boxes $net]} {
            dict set leaf_boxes $net [sink_box $net]
        }
        lassign [dict get $leaf_boxes $net] x_min y_min x_max y_max
        if {[sink_count $net] < $leaf_fanout_limit && $x >= $x_min - $leaf_margin && $x <= $x_max + $leaf_margin \
                && $y >= $y_min - $leaf_margin && $y <= $y_max + $leaf_margin} {
            set clock_net $net
            set how "shared with [$bit getName]"
            set nearest $bit
            break
        }
    }
    if {$clock_net eq ""} {
        set path [clock_branch $nearest]
        set leaf [$block findInst [lindex $path end]]
        if {![dict exists $clock_copies $leaf] || [sink_count [dict get $clock_copies $leaf]] >= $leaf_fanout_limit} {
            set copy [odb::dbInst_create $block [$leaf getMaster] eco1_clock_[dict size $clock_copies]]
            set copy_net [odb::dbNet_create $block eco1_clock_net_[dict size $clock_copies]]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$leaf findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            lappend new_cells $copy
            dict set clock_copies $leaf $copy_net
            puts $record "clock copy [$copy getName] of [$leaf getName] on [[[$leaf findITerm A] getNet] getName]"
        }
        set clock_net [dict get $clock_copies $leaf]
        set how "on a copy of [$leaf getName], the leaf of [$nearest getName]"
    }
    [$inst findITerm CLK] connect $clock_net
    dict set widened $inst $nearest
    puts $record "clock [$inst getName] [$clock_net getName] $how"
}

# each copied leaf buffer at the centre of its flops
dict for {leaf net} $clock_copies {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [cell_centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}
hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED

# Scan: each new flop goes into the chain just ahead of the bit that gave it its clock, so the link
# in and the link out share that bit's leaf net and need no hold cells.
foreach flop $eco_flops {
    set inst [$block findInst [db_name [lindex $flop 0]]]
    set next [dict get $widened $inst]
    set next_scan_in [$next findITerm SI]
    set chain_net [$next_scan_in getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    $next_scan_in disconnect
    [$inst findITerm SI] connect $chain_net
    $next_scan_in connect [[$inst findITerm QN] getNet]
    puts $record "scan [$inst getName] from [$chain_net getName] ahead of [$next getName]"
}

# the new and changed nets routed, the rest kept
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt
check_wiring
extract_wires $::env(OUT)/eco_routed.spef
report_scenes routed

# Every net whose load changed is repaired with the case analysis lifted, since the timer gives the
# constant scan_en no slew, and hold is repaired at the ECO margin wherever a clock arrival moved.
# Start cells keep their masters and places: the repairs buffer.
foreach inst $start_cells {
    $inst setDoNotTouch 1
}
global_route -start_incremental
repair_design_all_nets {*}$constant_net_options
repair_timing -setup -hold -hold_margin $eco_hold_margin -skip_pin_swap {*}$hold_options
hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED
global_route -end_incremental
detailed_route -output_drc $reports/eco_repair_drc.rpt
check_wiring
foreach inst $start_cells {
    $inst setDoNotTouch 0
}

# counts for the run record
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $all_names [$inst getName]]} {
        incr added
    }
}
puts $record "cells added $added, removed $removed"

# every gap filled again, then the outputs as the top's finish writes them
filler_placement $filler_cells
global_connect
check_placement
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog -remove_cells $netlist_skip_cells $::env(OUT)/final.v
extract_wires $::env(OUT)/final.spef
report_scenes final
close $record

set report $reports/final_timing.rpt
report_design_area > $report
foreach scene [get_scenes] {
    set name [get_name $scene]
    report_checks -path_delay max -scenes $name -group_path_count 1 -fields {slew capacitance} -digits 1 >> $report
    report_checks -path_delay min -scenes $name -group_path_count 1 -fields {slew capacitance} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
check_antennas -report_file $reports/final_antennas.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt
