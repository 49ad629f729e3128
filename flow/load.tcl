source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set_thread_count $::env(THREADS)

# technology and cells of the grade, then the memories
source $::env(FLOW_DIR)/cells.tcl
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# slow corner
foreach lib [concat [kit_libs SS] $::env(MACRO_LIBS)] {
    read_liberty $lib
}
bar_cells

# spare clusters: their cells, and the check that each stage makes of them
source $::env(FLOW_DIR)/spare_cells.tcl
