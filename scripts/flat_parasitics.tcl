source $::env(FLOW_DIR)/load.tcl
read_db $::env(DATABASE)
source $platform/setRC.tcl

# extracted wires once the level is routed, else estimates from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# netlist and wires from one session, so that their net names agree
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
}
write_verilog $::env(FLAT_NETLIST)
