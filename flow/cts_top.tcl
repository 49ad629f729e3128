source $::env(FLOW_DIR)/load_top.tcl
read_db $::env(OUT)/6_place_detail.odb
read_modes
read_wire_values
set_wire_rc -clock -layer $clock_wire_layer

# one tree a clock; the lanes' clock pins are sinks that the tree reaches early by the insertion
# delay that the lane's view gives
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# port budgets count from the mean arrival at the registers from here on
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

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
