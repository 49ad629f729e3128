source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/6_place_detail.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# the top routes over the lane on M6 and M7, so every lane layer is closed but for the pins
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
write_timing_model -library_name ${design}_slow $::env(OUT)/${design}_slow.lib
