source $::env(FLOW_DIR)/load_top.tcl
read_db $::env(OUT)/8_route_global.odb
set ::clock_tree_built 1
read_modes
read_wire_values

set reports $::env(OUT)/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt
check_wiring

# the spare clusters as the spare stage left them
check_spares

write_db $::env(OUT)/9_route.odb
