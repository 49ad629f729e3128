source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(OUT)/6_place_detail.odb
read_modes
source $platform/setRC.tcl
set block [ord::get_db_block]

# every input that switches gets a buffer at its pin
buffer_ports -inputs -buffer_cell $port_buffer
detailed_placement

# The clock gates of the substream FIFO entries each reach registers on both sides of the CDF
# memory, and their branches all crossed the one band north of it, which crowded that band. Each
# such gate gets a copy for its registers west of the memory, so that only the gate's enable and
# clock input cross.
if {[info exists clock_gate_divider]} {
    set divider [[$block findInst $clock_gate_divider] getBBox]
    set divide_x [expr {([$divider xMin] + [$divider xMax]) / 2}]
    set copies 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match $clock_gate_masters [$master getName]]} {
            continue
        }
        set gated [$inst findITerm $clock_gate_output]
        set gated_net [$gated getNet]
        set west {}
        set east 0
        foreach iterm [$gated_net getITerms] {
            if {$iterm eq $gated} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$x < $divide_x} {
                lappend west $iterm
            } else {
                incr east
            }
        }
        if {![llength $west] || !$east} {
            continue
        }

        set copy [odb::dbInst_create $block $master "[$inst getName]_west"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$iterm ne $gated && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_west"]
        [$copy findITerm $clock_gate_output] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach iterm $west {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {$sum_x / [llength $west]}] [expr {$sum_y / [llength $west]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
    global_connect
    detailed_placement
    puts "clock tree: $copies clock gates copied for their registers west of $clock_gate_divider"
}

# each array of clock gates at the centre of its registers
source $::env(FLOW_DIR)/clock_gates.tcl
gather_gate_arrays $clock_gate_masters $clock_gate_output $clock_gate_array_reach
detailed_placement

# The tree builder would put the memories on a tree of their own, clocked well before the
# registers, so their clock pins leave the clock net while the tree is built.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set detached {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $clock_detached_masters [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] in $clock_nets} {
            lappend detached $iterm
            $iterm disconnect
        }
    }
}

# the tree, with its trunks estimated on the top layer of the block
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options

# Each memory gets a buffer of its own beside the ungated leaf buffer that stands nearest its clock
# pin, fed from the same net, since its clock pin loads as much as forty registers and would slow
# that leaf. A leaf behind a clock gate would stop the memory's clock with the gate.
proc ungated {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "" || ![string match clkbuf* [$inst getName]]} {
            return 0
        }
    }
}
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match $clock_gate_masters [$master getName]]} {
            incr registers
        }
    }
    if {$registers && $driver ne "" && [string match clkbuf* [$driver getName]] && [ungated $driver]} {
        lappend leaves $driver
    }
}
set macro_buffer_master [[ord::get_db] findMaster $clock_macro_buffer]
foreach iterm $detached {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach inst $leaves {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    set name [[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$name"]
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block "clknet_macro_$name"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "clock tree: $name beside [$nearest getName]"
}
global_connect
detailed_placement

# the scan chains in a new order that follows the tree
source $::env(FLOW_DIR)/scan_order.tcl
order_scan_chains
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
repair_design_all -slew_margin $slew_margin

# setup at the slow corner, hold at both, in every mode
with_slvt {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap}
repair_hold -hold_margin $hold_margin
repair_design_all -slew_margin $slew_margin
detailed_placement
check_placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# this stage ends on placement, supplies, clocks and constraints; limits and slack are judged on the
# routed lane
if {[info exists ::env(PNR_CHECKS)]} {
    source $::env(PNR_CHECKS)
}

# the spare clusters as the spare stage left them
check_spares

write_db $::env(OUT)/7_cts.odb
