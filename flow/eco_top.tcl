source $::env(FLOW_DIR)/load_top.tcl
read_db $::env(OUT)/9_route.odb
set ::clock_tree_built 1
read_modes
read_wire_values

# setup and hold of every scene on extracted wires, before and after the repair
proc report_scenes {title report} {
    set channel [open $report a]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts $channel [format "%-7s %-11s setup %8.1f ps  hold %8.1f ps" $title $name \
            [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    close $channel
}
set reports $::env(OUT)/reports
file mkdir $reports
set report $reports/eco_timing.rpt
file delete $report
extract_wires $::env(OUT)/9_route.spef
report_scenes routed $report

# one round of repair on the extracted wires; the changed nets are routed again, the rest stays
global_route -start_incremental
repair_design_all_nets {*}$constant_net_options
with_slvt {repair_timing -setup -hold -hold_margin $eco_hold_margin -skip_pin_swap {*}$hold_options}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt
check_wiring

extract_wires $::env(OUT)/10_eco.spef
report_scenes repaired $report

# the spare clusters as the spare stage left them
check_spares

write_db $::env(OUT)/10_eco.odb
