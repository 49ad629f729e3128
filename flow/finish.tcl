source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(OUT)/10_eco.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

# every gap in the rows filled
filler_placement $filler_cells
global_connect
check_placement

# the spare clusters as the spare stage left them
check_spares

# the database and DEF are written before extraction, which drops the router's patches
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog -remove_cells $netlist_skip_cells $::env(OUT)/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $::env(OUT)/final.spef
}

# the port budgets follow the clock tree, so the constraints are read again on the extracted wires,
# as sign-off reads them
read_modes

# reports at every corner in every mode
set reports $::env(OUT)/reports
file mkdir $reports
set report $reports/final_timing.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
foreach scene [get_scenes] {
    set name [get_name $scene]
    report_checks -path_delay max -scenes $name -group_path_count 1 -fields {slew capacitance} -digits 1 >> $report
    report_checks -path_delay min -scenes $name -group_path_count 1 -fields {slew capacitance} -digits 1 >> $report
    report_checks -path_delay min_max -scenes $name -group_path_count 10 -format end -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
report_clock_latency >> $report
