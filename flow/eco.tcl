source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(OUT)/9_route.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

# extracted wires at every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/9_route.spef
foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $::env(OUT)/9_route.spef
}

set reports $::env(OUT)/reports
file mkdir $reports
report_worst_slack -max > $reports/eco_before.rpt
report_worst_slack -min >> $reports/eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_before.rpt

# the pins of each net and where their cells stand, to find the nets that the repair changes
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set before [net_pins]

# the last slew, load, setup and hold misses
global_route -start_incremental
repair_design_all
with_slvt {repair_timing -setup -skip_pin_swap}
repair_hold -hold_margin $eco_hold_margin {*}$hold_options
detailed_placement

# nets whose pins changed or moved lose their wires and are routed again
set block [ord::get_db_block]
set rerouted 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt

# the spare clusters as the spare stage left them
check_spares

write_db $::env(OUT)/10_eco.odb
