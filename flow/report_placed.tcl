source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/6_place_detail.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# every endpoint and port constrained, both supplies whole. The spare registers, whose clock pins are
# tied low until a metal fix uses them, are the one exception: the report lists them, and any other
# line, or another count of unclocked pins, fails the stage.
set open_ends $::env(OUT)/reports/placed_unconstrained.rpt
file mkdir [file dirname $open_ends]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops > $open_ends
set spare_clocks 0
set others {}
set stream [open $open_ends]
while {[gets $stream line] >= 0} {
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> unclocked]} {
        continue
    }
    if {[regexp "^\\s+${spare_prefix}\\d+_${spare_flop_part}/CLK\$" $line]} {
        incr spare_clocks
    } elseif {[string trim $line] ne ""} {
        lappend others $line
    }
}
close $stream
if {[llength $others] || ([info exists unclocked] && $unclocked != $spare_clocks)} {
    error "placed report: the constraints leave paths open, see $open_ends"
}
puts "placed report: every path constrained but the clock pins of $spare_clocks spare registers"

check_power_grid -net VDD
check_power_grid -net VSS
if {[info exists ::env(PNR_CHECKS)]} {
    source $::env(PNR_CHECKS)
}

# the timing report is the stage's target, so it is written only once every check has passed
set report $::env(OUT)/reports/placed_timing.rpt
report_worst_slack -max > $report.new
report_worst_slack -min >> $report.new
report_tns >> $report.new
report_design_area >> $report.new
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 >> $report.new
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report.new
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.new
file rename -force $report.new $report
