source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(OUT)/8_route_global.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

set reports $::env(OUT)/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt

# the spare clusters as the spare stage left them
check_spares

write_db $::env(OUT)/9_route.odb
