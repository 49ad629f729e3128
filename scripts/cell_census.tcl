source $::env(FLOW_DIR)/load.tcl
source [file join [file dirname [info script]] cell_census_rules.tcl]

# a database of the layout, or the synthesized netlist
set input $::env(CENSUS_INPUT)
if {![file exists $input]} {
    error "census: no $input"
}
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_verilog $input
    link_design $design
}

set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    lassign [census_kind $inst] class kind
    dict incr counts [list $class $kind [[$inst getMaster] getName]]
}
if {![dict size $counts]} {
    error "census: $input holds no instance"
}

set channel [open $::env(CENSUS_OUT) w]
puts $channel "class\tkind\tmaster\tcount"
dict for {key count} $counts {
    puts $channel "[join $key \t]\t$count"
}
close $channel
puts "census: [llength [$block getInsts]] instances of $input"
