source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# synthesis buffers go, since placement and repair choose their own
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# die from the lane outline
set lane_master [$db findMaster $lane_cell]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set row_height [microns [[$db findMaster $tap_cell] getHeight]]
set spine [expr {$spine_rows * $row_height}]
set north_strip [expr {$north_strip_rows * $row_height}]
set width [expr {2 * $strip_width + 3 * $lane_width + 2 * $channel_width}]
set height [expr {2 * $lane_height + $spine + $north_strip}]
puts [format "die: %.3f x %.3f um from lanes of %.3f x %.3f um" $width $height $lane_width $lane_height]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# lanes: the north row mirrored so that every lane's pins face the spine
set north_y [expr {$lane_height + $spine}]
foreach names $lane_rows y [list $north_y 0] orientation {MX R0} {
    foreach name $names column {0 1 2} {
        if {[$block findInst $name] eq "NULL"} {
            error "floorplan: no lane $name"
        }
        set x [expr {$strip_width + $column * ($lane_width + $channel_width)}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
}

# unit regions in the strips and the spine
set east_x [expr {$width - $strip_width}]
set third [expr {$width / 3}]
set region_boxes [dict create \
    west_strip [list 0 0 $strip_width $north_y] \
    spine_west [list $strip_width $lane_height $third $north_y] \
    spine_east [list [expr {2 * $third}] $lane_height $east_x $north_y] \
    east_strip [list $east_x 0 $width $north_y] \
    north_strip [list 0 [expr {$north_y + $lane_height}] $width $height]]
foreach region $regions {
    lassign $region region_name patterns
    lassign [dict get $region_boxes $region_name] x0 y0 x1 y1
    set db_region [odb::dbRegion_create $block $region_name]
    odb::dbBox_create $db_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $db_region $region_name]
    set members 0
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} {
        error "floorplan: region $region_name takes no cell"
    }
    puts "region $region_name: $members cells"
}

# rows held for repeaters along the middle of the spine and of each channel
set band_low [expr {$lane_height + ($spine - $repeater_band) / 2}]
create_blockage -soft -region [list 0 $band_low $width [expr {$band_low + $repeater_band}]]
foreach column {1 2} {
    set channel_x [expr {$strip_width + $column * $lane_width + ($column - 1) * $channel_width}]
    set band_x [expr {$channel_x + ($channel_width - $repeater_band) / 2}]
    create_blockage -soft -region [list $band_x 0 [expr {$band_x + $repeater_band}] $height]
}

# pins by side, in plan order
proc expand_pins {patterns} {
    set ports {}
    foreach pattern $patterns {
        if {[regexp {^(\w+)\[(\d+)-(\d+)\]$} $pattern -> base first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend ports "$base\[$bit\]"
            }
        } else {
            set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
            if {![llength $matched]} {
                error "floorplan: pin pattern $pattern matches no port"
            }
            lappend ports {*}$matched
        }
    }
    return $ports
}

set placed_ports {}
foreach side_plan $pin_plan {
    lassign $side_plan side patterns
    set ports [expand_pins $patterns]
    set layers [lindex [lsearch -index 0 -inline $side_layers $side] 1]
    set length [expr {$side eq "top" ? $width : $height}]
    set step [expr {($length - 2 * $pin_margin) / ([llength $ports] - 1)}]
    set index 0
    foreach port $ports {
        if {[get_ports $port] eq ""} {
            error "floorplan: no port $port"
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set pitch [microns [[$tech findLayer $layer] getPitch]]
        set along [expr {round(($pin_margin + $index * $step) / $pitch) * $pitch}]
        switch $side {
            left {set location [list 0 $along]}
            right {set location [list $width $along]}
            top {set location [list $along $height]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        lappend placed_ports $port
        incr index
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_name $port] ni $placed_ports} {
        error "floorplan: port [get_name $port] has no place in the pin plan"
    }
}

# rows, taps and keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid: rails in the top's rows, straps over everything, the lanes joined at their M5 pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $straps {
    lassign $strap layer strap_width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $spacing -pitch $pitch \
        -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
set layers [concat M2 [lmap strap $straps {lindex $strap 0}]]
for {set index 0} {$index < [llength $layers] - 1} {incr index} {
    set pair [lrange $layers $index $index+1]
    set cut [lsearch -inline -index 0 [lmap item $cut_pitches {list [lrange $item 0 1] [lindex $item 2]}] $pair]
    if {$cut ne ""} {
        add_pdn_connect -grid core -layers $pair -cut_pitch [lindex $cut 1]
    } else {
        add_pdn_connect -grid core -layers $pair
    }
}
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_cell
add_pdn_connect -grid lanes -layers [list $lane_supply_layer $lane_strap_layer]
pdngen

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $::env(OUT)/1_floorplan.odb
write_def $::env(OUT)/1_floorplan.def
