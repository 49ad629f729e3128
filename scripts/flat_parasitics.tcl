source $::env(FLOW_DIR)/load.tcl
read_db $::env(DATABASE)
source $platform/setRC.tcl

# netlist and wire estimates from one session, so that their net names agree
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
write_verilog $::env(FLAT_NETLIST)
