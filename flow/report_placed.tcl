source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/6_place_detail.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(OUT)/reports/placed_timing.rpt
file mkdir [file dirname $report]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# every endpoint and port constrained, both supplies whole
set open_ends $::env(OUT)/reports/placed_unconstrained.rpt
check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $open_ends
if {[file size $open_ends] > 0} {
    error "placed report: the constraints leave paths open, see $open_ends"
}
check_power_grid -net VDD
check_power_grid -net VSS
if {[info exists ::env(PNR_CHECKS)]} {
    source $::env(PNR_CHECKS)
}
