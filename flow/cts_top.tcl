source $::env(FLOW_DIR)/load_top.tcl
read_db $::env(OUT)/6_place_detail.odb
read_modes
read_wire_values
set_wire_rc -clock -layer $clock_wire_layer

# a buffer beside the pin of each port that meets logic or more than one cell, other than the
# clocks and scan_en, which is constant in both modes. A port on a register alone, a buffer or an
# inverter keeps it.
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
    if {[llength $cells] > 1 || (![$master isSequential] && ![regexp {^(BUF|INV|HB)} [$master getName]])} {
        lassign [$bterm getFirstPinLocation] found x y
        # kept from repair, which would take the buffer out again on a tight path
        set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -location [list [expr {double($x) / 1000}] [expr {double($y) / 1000}]] -buffer_name port_buffer]
        set_dont_touch $buffer
        lappend buffered $name
    }
}
puts "port buffers: [llength $buffered] ports, [join $buffered {, }]"
detailed_placement

# one tree a clock; the lanes' clock pins are sinks that the tree reaches early by the insertion
# delay that the lane's view gives
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

# The tree takes the lanes' insertion delay from their views, which is some 30 ps more than flat
# timing finds at the lanes' registers, so the lanes came out clocked early; each lane's clock
# pin gets a buffer of its own beside it, kept from repair.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_cell} {
        continue
    }
    set pin [$inst findITerm core_clk]
    lassign [$pin getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $lane_clock_buffer -load_pins [get_pins [$inst getName]/core_clk] \
        -location [list [expr {double($x) / 1000}] [expr {double($y) / 1000}]] -buffer_name lane_clock_buffer]
    set_dont_touch $buffer
}
detailed_placement

# port budgets count from the mean arrival at the registers from here on
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
repair_design {*}$constant_net_options -slew_margin $slew_margin

# setup at the slow corner, hold at both, in every mode
repair_timing -setup -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
check_placement

set reports $::env(OUT)/reports
file mkdir $reports
report_clock_skew > $reports/cts_timing.rpt
report_worst_slack -max >> $reports/cts_timing.rpt
report_worst_slack -min >> $reports/cts_timing.rpt

write_db $::env(OUT)/7_cts.odb
