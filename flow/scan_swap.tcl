source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}

# every plain flop becomes its scan twin of the same drive and threshold, with the same name and nets
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^SDFH} $master_name] || ![$master isSequential]} {
        continue
    }
    if {[regexp {^ICG} $master_name]} {
        continue
    }
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} {
        error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$threshold]
    set name [$inst getName]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    if {$status ne "NONE"} {
        $scan_inst setOrient $orientation
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops"
global_connect

write_db $::env(OUT)/2_scan_swap.odb
write_def $::env(OUT)/2_scan_swap.def
