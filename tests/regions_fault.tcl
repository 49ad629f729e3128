# The floorplan's region check (flow/regions.tcl) on the compact die, from the level settings of the
# product that GRADE names: its own strip regions must pass, and the east strip's 230 um region of the
# other products must fail, since it passes the compact die's south edge and overlaps the north strip.
# Run from the project's root: GRADE=compact tclsh tests/regions_fault.tcl
source flow/regions.tcl
source flow/encoder_lane.tcl
lassign $outline lane_width lane_height
source flow/entropy_encoder.tcl
set row_height 0.27

# the boxes as the top's floorplan makes them
proc boxes {heights} {
    global lane_width lane_height strip_width channel_width spine_rows north_strip_rows row_height
    set spine [expr {$spine_rows * $row_height}]
    set width [expr {2 * $strip_width + 3 * $lane_width + 2 * $channel_width}]
    set height [expr {2 * $lane_height + $spine + $north_strip_rows * $row_height}]
    set spine_middle [expr {$lane_height + $spine / 2}]
    set north_strip_y [expr {2 * $lane_height + $spine}]
    foreach name {west_strip east_strip} {
        set half [expr {[dict get $heights $name] / 2}]
        set low($name) [expr {$spine_middle - $half}]
        set high($name) [expr {$spine_middle + $half}]
    }
    set regions [dict create \
        west_strip [list [list 0 $low(west_strip) $strip_width $high(west_strip)]] \
        east_strip [list [list [expr {$width - $strip_width}] $low(east_strip) $width $high(east_strip)]] \
        north_strip [list [list 0 $north_strip_y $width $height]]]
    return [list $regions [list 0 0 $width $height]]
}

lassign [boxes $strip_region_height] regions die
set faults [region_faults $regions $die]
puts "product $grade, die $die, regions $strip_region_height: [llength $faults] faults"
foreach fault $faults { puts "  $fault" }
if {[llength $faults]} {
    puts "MISS regions: the product's own strip regions fail the check"
    exit 1
}

set wrong [dict replace $strip_region_height east_strip 230]
lassign [boxes $wrong] regions die
set faults [region_faults $regions $die]
puts "product $grade, regions $wrong: [llength $faults] faults"
foreach fault $faults { puts "  $fault" }
set leaves [llength [lsearch -all -glob $faults "region east_strip: box * leaves the die *"]]
set overlaps [llength [lsearch -all -glob $faults "regions north_strip and east_strip overlap *"]]
incr overlaps [llength [lsearch -all -glob $faults "regions east_strip and north_strip overlap *"]]
if {!$leaves || !$overlaps} {
    puts "MISS regions: the check passed an east strip region of 230 um on the $grade die"
    exit 1
}
puts "regions: the check passes the product's regions and fails a 230 um east strip region, as it must"
