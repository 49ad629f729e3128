source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/5_place.odb

# Spare clusters for metal-only fixes, once global placement stands and the top's placement regions
# are gone, and before repair and the clock tree: one at each point of the level's cluster grid,
# at the nearest free sites (flow/spare_cells.tcl, floorplan document, Spare cells)
insert_spare_clusters
check_spares
report_spare_distance

write_db $::env(OUT)/5_spares.odb
write_def $::env(OUT)/5_spares.def
