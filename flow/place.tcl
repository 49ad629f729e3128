source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/4_scan_stitch.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# timing-driven placement from the first one, then limits and the scan enable tree
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design -case_ports

write_db $::env(OUT)/5_place.odb
write_def $::env(OUT)/5_place.def
