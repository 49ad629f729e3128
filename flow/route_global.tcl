source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(OUT)/7_cts.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

set reports $::env(OUT)/reports
file mkdir $reports
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# timing on the global routes, with the routes kept up to date
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_all -slew_margin $slew_margin
with_slvt {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap}
repair_hold -hold_margin $hold_margin {*}$hold_options
repair_design_all -slew_margin $slew_margin
detailed_placement
global_route -end_incremental

# the rerouted nets that now run longer round the crowded band north of the CDF memory
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_all -slew_margin $slew_margin
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# this stage ends on placement, supplies, clocks and constraints; limits and slack are judged on the
# routed lane
if {[info exists ::env(PNR_CHECKS)]} {
    source $::env(PNR_CHECKS)
}

# the spare clusters as the spare stage left them
check_spares

write_db $::env(OUT)/8_route_global.odb
