source $::env(FLOW_DIR)/load_top.tcl
read_db $::env(OUT)/7_cts.odb
set ::clock_tree_built 1
read_modes
read_wire_values
set_wire_rc -clock -layer $clock_wire_layer

set reports $::env(OUT)/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on the routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_all_nets {*}$constant_net_options -slew_margin $slew_margin
with_slvt {repair_timing -setup -hold -hold_margin $hold_margin -skip_pin_swap {*}$hold_options}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

# Setup repair can put weak cells on a long net whose route it has not seen: the 1 GHz top's east bus
# stage input came out at 328 ps against the limit of 320 once its new net was routed. The limits
# are repaired again on the new routes, and once more where that repair's own reroute around the
# congestion leaves a miss (361 ps at a 1 GHz bus_out input after sizing-only placement repair).
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    if {$round > 1 && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
        break
    }
    global_route -start_incremental
    repair_design_all_nets {*}$constant_net_options -slew_margin $slew_margin
    detailed_placement
    global_route -end_incremental
}
check_placement

estimate_parasitics -global_routing
set report $reports/route_global_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

# the spare clusters as the spare stage left them
check_spares

write_db $::env(OUT)/8_route_global.odb
