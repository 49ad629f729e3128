source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# synthesis buffers go, since placement and repair choose their own
remove_buffers

# settings of the place-and-route tool that the database keeps for every later stage
if {[info exists ::env(PNR_TOP_SETUP)]} {
    source $::env(PNR_TOP_SETUP)
}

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

# the rows stop one row short of the bottom and top edges, since a rail on the die edge would lie
# half outside it
set core_top [expr {$height - $row_height}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $row_height $width $core_top" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# lanes: the north row mirrored so that every lane's pins face the spine. The south row stands on
# the die edge, below the first row, so the lanes are placed in the database directly.
set north_y [expr {$lane_height + $spine}]
foreach names $lane_rows y [list $north_y 0] orientation {MX R0} {
    foreach name $names column {0 1 2} {
        set lane [$block findInst $name]
        if {$lane eq "NULL"} {
            error "floorplan: no lane $name"
        }
        set x [expr {$strip_width + $column * ($lane_width + $channel_width)}]
        $lane setOrient $orientation
        $lane setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $lane setPlacementStatus FIRM
        puts [format "lane %s at %.3f %.3f %s" $name $x $y $orientation]
    }
}

# unit regions in the strips and the spine
set east_x [expr {$width - $strip_width}]
set third [expr {$width / 3}]
set north_strip_y [expr {$north_y + $lane_height}]
set spine_middle [expr {$lane_height + $spine / 2}]
foreach name {west_strip east_strip} {
    set half [expr {[dict get $strip_region_height $name] / 2}]
    set low($name) [expr {$spine_middle - $half}]
    set high($name) [expr {$spine_middle + $half}]
}
set region_boxes [dict create \
    west_strip [list [list 0 $low(west_strip) $strip_width $high(west_strip)]] \
    east_strip [list [list $east_x $low(east_strip) $width $high(east_strip)]] \
    north_strip [list [list 0 $north_strip_y $width $height]]]

# each region inside the die and apart from the others, since a region's cells are legalized only
# inside its boxes and every other cell outside them
source $::env(FLOW_DIR)/regions.tcl
set faults [region_faults $region_boxes [list 0 0 $width $height]]
foreach fault $faults {
    puts "floorplan: $fault"
}
if {[llength $faults]} {
    error "floorplan: [llength $faults] faults in the placement regions"
}
puts "floorplan: [dict size $region_boxes] placement regions inside the die and apart"

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# registers of the named units
set region_registers {}
foreach region $regions {
    lassign $region region_name patterns exclusions
    set registers {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {[matches_any $patterns $name] && ![matches_any $exclusions $name] && [$inst getGroup] eq "NULL"} {
            lappend registers $inst
        }
    }
    if {![llength $registers]} {
        error "floorplan: region $region_name takes no cell"
    }
    dict set region_registers $region_name $registers
}

dict for {region_name registers} $region_registers {
    set db_region [odb::dbRegion_create $block $region_name]
    foreach box [dict get $region_boxes $region_name] {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $db_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $db_region $region_name]
    foreach inst $registers {
        $group addInst $inst
    }

    # the logic in front of the registers joins them, up to the next register, port or lane, unless
    # an earlier region took it. The placer keeps other cells out of a region's boxes, so logic
    # left outside would be pushed away from its registers.
    set logic 0
    set front $registers
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set cell [$driver getInst]
                    set master [$cell getMaster]
                    if {[$master isBlock] || [$master isSequential] || [$cell getGroup] ne "NULL"} {
                        continue
                    }
                    $group addInst $cell
                    lappend next $cell
                    incr logic
                }
            }
        }
        set front $next
    }
    puts "region $region_name: [llength $registers] registers, $logic cells of logic"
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

# landing sites of the bus stages: each stage spread evenly along its third of the spine, the bits
# of the south pins in the rows below the repeater band and those of the north pins above it, so
# that the bus leaves the spine for M6 over both lane rows along the whole third. The flops are
# fixed here, since the placer would crowd them at the end of the third nearest the other stage.
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set taken_sites {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken_sites [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc free_site {y x width} {
    set x_dbu [expr {round($x * $::dbu)}]
    set width_dbu [expr {round($width * $::dbu)}]
    set step [expr {round($::site_width * $::dbu)}]
    set y_dbu [expr {round($y * $::dbu)}]
    set spans [expr {[dict exists $::taken_sites $y_dbu] ? [dict get $::taken_sites $y_dbu] : {}}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span low high
            if {$x_dbu < $high && $x_dbu + $width_dbu > $low} {
                set x_dbu $high
                set moved 1
            }
        }
    }
    dict lappend ::taken_sites $y_dbu [list $x_dbu [expr {$x_dbu + $width_dbu}]]
    return $x_dbu
}
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set bus_flop_master [$db findMaster $bus_flop_cell]
foreach stage $bus_stages {
    lassign $stage prefix third
    set x_low [expr {max($strip_width, $third * $width / 3)}]
    set x_high [expr {min($width - $strip_width, ($third + 1) * $width / 3)}]
    set flops {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {[string first "$prefix\[" $name] == 0 && [regexp {^[^\[]*\[(\d+)\]} $name -> bit]} {
            dict set flops $bit $inst
        }
    }
    set half_bits [expr {[dict size $flops] / 2}]
    foreach rows [list $bus_rows_south $bus_rows_north] first [list 0 $half_bits] {
        lassign $rows row_low row_high
        set row_count [expr {$row_high - $row_low + 1}]
        set per_row [expr {int(ceil(double($half_bits) / $row_count))}]
        set pitch [expr {($x_high - $x_low) / $per_row}]
        for {set index 0} {$index < $half_bits} {incr index} {
            set inst [dict get $flops [expr {$first + $index}]]
            $inst swapMaster $bus_flop_master
            regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive threshold
            set flop_width [microns [[$db findMaster SDFH${drive}_ASAP7_75t_$threshold] getWidth]]
            set y [expr {$lane_height + ($row_low + $index % $row_count) * $row_height}]
            set x [expr {$x_low + ($index / $row_count + 0.5) * $pitch - $flop_width / 2}]
            set x [expr {floor($x / $site_width) * $site_width}]
            set y_dbu [expr {round($y * $dbu)}]
            $inst setOrient [dict get $row_orients $y_dbu]
            $inst setLocation [free_site $y $x $flop_width] $y_dbu
            $inst setPlacementStatus FIRM
        }
    }
    puts "bus stage $prefix: [dict size $flops] flops fixed in third $third"
    dict set stage_flops $prefix $flops
}

# bus repeaters: between the stages each bit runs over the lanes on M6 at the height of its west
# pin, so the bus spreads over the lane rows, and is repeated in the repeater band of each channel.
# The inverter between the stages becomes the first repeater and a buffer is added in the second
# channel. Both are kept from repair, which would move the bus back into the spine.
lassign $bus_stages first_stage second_stage
set first_flops [dict get $stage_flops [lindex $first_stage 0]]
lassign $bus_repeater_cells inverter_cell buffer_cell
set inverter_master [$db findMaster $inverter_cell]
set buffer_master [$db findMaster $buffer_cell]
set repeater_x {}
foreach column {1 2} {
    set channel_x [expr {$strip_width + $column * $lane_width + ($column - 1) * $channel_width}]
    lappend repeater_x [expr {$channel_x + ($channel_width - $repeater_band) / 2}]
}
set repeaters 0
dict for {bit flop} $first_flops {
    set link [[$flop findITerm QN] getNet]
    set inverter ""
    foreach iterm [$link getITerms] {
        if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            set inverter [$iterm getInst]
        }
    }
    if {$inverter eq ""} {
        error "floorplan: bus bit $bit has no inverter between its stages"
    }
    set pin_y [microns [[[$block findBTerm "bus_in\[$bit\]"] getBBox] yMin]]
    set row [expr {max(1, min(int($pin_y / $row_height), int($core_top / $row_height) - 1))}]
    set y [expr {$row * $row_height}]
    set y_dbu [expr {round($y * $dbu)}]

    $inverter swapMaster $inverter_master
    set far_net [[$inverter findITerm Y] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "bus_repeater_$bit"]
    set near_net [odb::dbNet_create $block "bus_link_$bit"]
    [$inverter findITerm Y] disconnect
    [$inverter findITerm Y] connect $near_net
    [$buffer findITerm A] connect $near_net
    [$buffer findITerm Y] connect $far_net
    foreach repeater [list $inverter $buffer] x $repeater_x {
        set width_um [microns [[$repeater getMaster] getWidth]]
        set x [expr {floor($x / $site_width) * $site_width}]
        $repeater setOrient [dict get $row_orients $y_dbu]
        $repeater setLocation [free_site $y $x $width_um] $y_dbu
        $repeater setPlacementStatus FIRM
        $repeater setDoNotTouch 1
    }
    $near_net setDoNotTouch 1
    incr repeaters
}
puts "bus repeaters: $repeaters bits repeated in both channels"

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
