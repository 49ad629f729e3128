source $::env(FLOW_DIR)/load_top.tcl
read_db $::env(OUT)/6_place_detail.odb
read_modes
read_wire_values
set_wire_rc -clock -layer $clock_wire_layer

# a buffer beside the pin of each port that meets logic, a register, a lane or more than one cell,
# other than the clocks and scan_en, which is constant in both modes. A port on a buffer or an
# inverter alone keeps it. A lane's view is sequential to the timer and a register is no logic to
# it, but sign-off counts both as logic: a bus input on its stage register alone failed sign-off's
# port buffer check once repair had left it without a buffer.
proc buffer_ports {} {
    set block [ord::get_db_block]
    set buffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {core_clk fabric_clk scan_en}} {
            continue
        }
        set cells [$net getITerms]
        set master [[[lindex $cells 0] getInst] getMaster]
        # a port that already has its kept buffer
        if {[lsearch -glob [lmap cell $cells {[$cell getInst] getName}] port_buffer*] >= 0} {
            continue
        }
        if {[llength $cells] > 1 || [$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
            lassign [$bterm getFirstPinLocation] found x y
            # kept from repair, which would take the buffer out again on a tight path
            set buffer [insert_buffer -buffer_cell $::port_buffer -net [get_nets [$net getName]] \
                -location [list [expr {double($x) / 1000}] [expr {double($y) / 1000}]] -buffer_name port_buffer]
            set_dont_touch $buffer
            lappend buffered $name
        }
    }
    puts "port buffers: [llength $buffered] ports, [join $buffered {, }]"
    return [llength $buffered]
}
set block [ord::get_db_block]
buffer_ports
detailed_placement

# each array of clock gates at the centre of its registers
source $::env(FLOW_DIR)/clock_gates.tcl
gather_gate_arrays $clock_gate_masters $clock_gate_output $clock_gate_array_reach
detailed_placement

# one tree a clock; the lanes' clock pins are sinks that the tree reaches early by the insertion
# delay that the lane's view gives
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

# The tree balances the lanes' clock pins by the insertion delay of the lane's view, which is not
# the mean latency at the lane's registers, and its skew bound leaves the lane columns up to 20 ps
# apart. Each lane's clock pin therefore gets the buffer of lane_clock_buffers, or none, that
# brings the lane's registers nearest the mean arrival at the top's core_clk registers, counting
# the lane's own mean register latency from its views.
source $::env(LANE_CLOCK)
set ::clock_tree_built 1
read_modes

proc lane_skew {lane} {
    estimate_parasitics -placement
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set pin_arrival [get_property [get_pins $lane/core_clk] arrival_max_rise]
    return [expr {$pin_arrival + $::lane_register_latency - $sum / $count}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_cell} {
        continue
    }
    set lane [$inst getName]
    set best_skew [lane_skew $lane]
    set best none
    set choices [list "none [format %+.1f $best_skew]"]

    lassign [[$inst findITerm core_clk] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell [lindex $lane_clock_buffers 0] -load_pins [get_pins $lane/core_clk] \
        -location [list [expr {double($x) / 1000}] [expr {double($y) / 1000}]] -buffer_name lane_clock_buffer]
    foreach master $lane_clock_buffers {
        replace_cell $buffer $master
        set skew [lane_skew $lane]
        lappend choices "$master [format %+.1f $skew]"
        if {abs($skew) < abs($best_skew)} {
            set best_skew $skew
            set best $master
        }
    }
    if {$best eq "none"} {
        remove_buffers [list [get_name $buffer]]
    } else {
        replace_cell $buffer $best
        set_dont_touch $buffer
    }
    puts [format "lane clock: %s takes %s, registers %+.1f ps from the top's (%s)" $lane $best $best_skew \
        [join $choices {, }]]
}
detailed_placement

# the scan chains in a new order that follows the tree
source $::env(FLOW_DIR)/scan_order.tcl
order_scan_chains
global_connect
detailed_placement

# port budgets count from the mean arrival at the registers from here on
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
repair_design {*}$constant_net_options -slew_margin $slew_margin

# setup at the slow corner, hold at both, in every mode
with_slvt {repair_timing -setup -hold -hold_margin $hold_margin -skip_pin_swap}
detailed_placement

# Repair may take out the lone buffer that a port kept and hang logic on the port again, as it did
# with fabric_rst_n in one top, so every port is looked at once more.
if {[buffer_ports]} {
    detailed_placement
}
check_placement

set reports $::env(OUT)/reports
file mkdir $reports
report_clock_skew > $reports/cts_timing.rpt
report_worst_slack -max >> $reports/cts_timing.rpt
report_worst_slack -min >> $reports/cts_timing.rpt

# the spare clusters as the spare stage left them
check_spares

write_db $::env(OUT)/7_cts.odb
