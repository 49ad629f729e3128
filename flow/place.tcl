source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/4_scan_stitch.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# timing-driven placement from the first one; the placer's own buffering and sizing is kept up to
# the overflow that the settings give (0: none)
global_placement -timing_driven -skip_initial_place -density $place_density \
    -keep_resize_below_overflow $place_keep_repairs

# unit regions guide global placement only. Cells that repair and the clock tree add join no region,
# and legalizing would keep them out of the regions' boxes, far from their loads; the spare clusters
# go in after them (flow/spares.tcl).
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

write_db $::env(OUT)/5_place.odb
write_def $::env(OUT)/5_place.def
