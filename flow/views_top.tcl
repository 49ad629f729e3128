source $::env(FLOW_DIR)/load_top.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_modes

# Each corner is written in a session of its own, because with several corners loaded the model of
# every corner takes the slow clock-to-output. TIMING_VIEWS drops set_driving_cell from the
# constraints, which would otherwise be counted into every arc from a port.
set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name ${design}_$corner $::env(VIEW)
