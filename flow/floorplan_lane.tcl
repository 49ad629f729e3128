source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# synthesis buffers go, since placement and repair choose their own
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc instances_of {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height [microns [[[ord::get_db] findMaster $tap_cell] getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {ceil(sqrt($core_area * $aspect_ratio) / $row_height) * $row_height}]
set width [expr {ceil($core_area / $height / $width_step) * $width_step}]
puts [format "outline from the area: %.3f x %.3f um" $width $height]

# every product keeps the outline of the top's lane slots
lassign $outline width height

# The rows stop one row short of the south and north edges, since a rail on the outline would put
# half its width and its vias outside the lane, where the top's router and the chip's GDS see them.
set core_top [expr {$height - $row_height}]
set core_height [expr {$core_top - $row_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, rows %.3f um high at %.1f%%" \
    $cell_area $macro_area $width $height $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $core_height)}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $row_height $width $core_top" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# memories: each reorder bank is two macros of the product's bank memory
set bank0 [instances_of $grade_bank_memory $bank0_pattern]
set bank1 [instances_of $grade_bank_memory $bank1_pattern]
set cdf [instances_of fakeram_256x128 $cdf_pattern]
if {[llength $bank0] != 2 || [llength $bank1] != 2 || [llength $cdf] != 1} {
    error "floorplan: expected two macros per reorder bank and one CDF macro"
}
set bank_master [[lindex $bank0 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set cdf_master [[lindex $cdf 0] getMaster]
set cdf_short [microns [$cdf_master getWidth]]
set tech [ord::get_db_tech]
set m4_pitch [microns [[$tech findLayer M4] getPitch]]
set stack_pitch [expr {$bank_height + $stack_gap}]
set stack_bottom [expr {floor(($height - $bank_height - $stack_pitch) / $m4_pitch) * $m4_pitch}]

# The memories stand flush with the outline, past the first and last rows, and are placed directly
# since the macro placer keeps them inside the core. A gap between a memory and the outline would
# be a channel too narrow to route, which global routing fills all the same.
proc place_memory {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
}

# bank 0 west with its pins turned east, bank 1 east facing west, both on the M4 tracks at the
# spine edge. The two macros of a bank keep a gap, since a pin next to an abutting macro has no
# room for its access wire.
foreach inst $bank0 y [list $stack_bottom [expr {$stack_bottom + $stack_pitch}]] {
    place_memory $inst 0 $y MY
}
foreach inst $bank1 y [list $stack_bottom [expr {$stack_bottom + $stack_pitch}]] {
    place_memory $inst [expr {$width - $bank_width}] $y R0
}

# the CDF macro stands between the logic on the far edge, its pins facing the mapper
set cdf_x [expr {($width - $cdf_short) / 2}]
if {[dict exists $cdf_shift $grade]} {
    set cdf_x [expr {$cdf_x + [dict get $cdf_shift $grade]}]
}
place_memory [lindex $cdf 0] $cdf_x 0 $cdf_orientation

# pins along the spine edge between the bank stacks, in data-flow order
set ports {}
foreach pattern $pin_order {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {![llength $matched]} {
        error "floorplan: pin pattern $pattern matches no port"
    }
    lappend ports {*}$matched
}
set all_ports [lmap port [all_inputs] {get_name $port}]
lappend all_ports {*}[lmap port [all_outputs] {get_name $port}]
foreach port $all_ports {
    if {$port ni $ports} {
        error "floorplan: port $port has no place in the pin order"
    }
}
set pin_x0 [expr {$bank_width + $macro_halo + $pin_margin}]
set pin_x1 [expr {$width - $bank_width - $macro_halo - $pin_margin}]
set step [expr {($pin_x1 - $pin_x0) / ([llength $ports] - 1)}]
set index 0
foreach port $ports {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set x [expr {$pin_x0 + $index * $step}]
    set x [microns [expr {round($x * $dbu / $pitch) * $pitch}]]
    place_pin -pin_name $port -layer $layer -location [list $x $height] -force_to_die_boundary
    incr index
}

# rows, taps and keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid memories -layers [list M4 $strap_layer]
pdngen

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $::env(OUT)/1_floorplan.odb
write_def $::env(OUT)/1_floorplan.def
