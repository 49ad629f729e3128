source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/6_place_detail.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# global and detailed route of the placed lane, to see whether the memories' pins are reached
set reports $::env(OUT)/reports
file mkdir $reports
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/route_trial_congestion.rpt -verbose
detailed_route -output_drc $reports/route_trial_drc.rpt -droute_end_iter 20
write_db $::env(OUT)/route_trial.odb
