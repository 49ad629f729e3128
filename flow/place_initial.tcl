source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/2_scan_swap.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# a first placement only to give the scan chains their order
global_placement -density $place_density

write_db $::env(OUT)/3_place_initial.odb
write_def $::env(OUT)/3_place_initial.def
