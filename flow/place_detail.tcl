source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/5_spares.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# limits and the scan enable tree, then legalization around the spare clusters and setup repair
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
with_slvt {repair_timing -setup -skip_pin_swap}
detailed_placement
check_placement
check_spares

write_db $::env(OUT)/6_place_detail.odb
write_def $::env(OUT)/6_place_detail.def
write_verilog $::env(OUT)/6_place_detail.v
