source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set_thread_count $::env(THREADS)
read_db $::env(DATABASE)

# the DEF of this database, which must equal the DEF that sign-off judged
write_def $::env(DATABASE_DEF)

# netlist with the supply connections, without the cells that carry no signal
write_verilog -include_pwr_gnd -remove_cells $netlist_skip_cells $::env(SUPPLY_NETLIST)

# Every layer in use is closed over the die, M8 and M9 included, since their straps are supply
# wiring. The supply pins on M9 lie inside that obstruction, as the lane's M5 pins lie inside its
# own, which the top's router reached.
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
