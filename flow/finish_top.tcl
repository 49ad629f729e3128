source $::env(FLOW_DIR)/load_top.tcl
read_db $::env(OUT)/10_eco.odb
set ::clock_tree_built 1
read_modes
read_wire_values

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

extract_wires $::env(OUT)/final.spef

# the port budgets follow the clock tree, so the constraints are read again on the extracted wires,
# as sign-off reads them
read_modes

# reports of every scene
set reports $::env(OUT)/reports
file mkdir $reports
set report $reports/final_timing.rpt
report_design_area > $report
foreach scene [get_scenes] {
    set name [get_name $scene]
    set channel [open $report a]
    puts $channel [format "%-11s setup %8.1f ps  hold %8.1f ps" $name \
        [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    close $channel
    report_checks -path_delay max -scenes $name -group_path_count 1 -fields {slew capacitance} -digits 1 >> $report
    report_checks -path_delay min -scenes $name -group_path_count 1 -fields {slew capacitance} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
check_antennas -report_file $reports/final_antennas.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt
