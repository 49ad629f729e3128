# The top's placement regions: each box lies inside the die and no two boxes overlap. The north
# strip's box reaches the die's north edge, one row past the last row, so the boxes are held to the
# die and not to the rows. region_faults takes a dict of region names and their box lists ({x0 y0 x1
# y1} in um) and the die's box, and returns one line for each fault, none when the regions are sound.
proc region_faults {region_boxes die} {
    lassign $die die_x0 die_y0 die_x1 die_y1
    set epsilon 1e-6
    set faults {}
    set boxes {}
    dict for {name list} $region_boxes {
        foreach box $list {
            lassign $box x0 y0 x1 y1
            if {$x0 >= $x1 || $y0 >= $y1} {
                lappend faults [format "region %s: box {%s} is empty" $name $box]
            }
            if {$x0 < $die_x0 - $epsilon || $y0 < $die_y0 - $epsilon || $x1 > $die_x1 + $epsilon || $y1 > $die_y1 + $epsilon} {
                lappend faults [format "region %s: box (%.3f %.3f) (%.3f %.3f) leaves the die (%.3f %.3f) (%.3f %.3f)" \
                    $name $x0 $y0 $x1 $y1 $die_x0 $die_y0 $die_x1 $die_y1]
            }
            lappend boxes [list $name $x0 $y0 $x1 $y1]
        }
    }
    for {set first 0} {$first < [llength $boxes]} {incr first} {
        lassign [lindex $boxes $first] name_a ax0 ay0 ax1 ay1
        for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
            lassign [lindex $boxes $second] name_b bx0 by0 bx1 by1
            set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {$overlap_x > $epsilon && $overlap_y > $epsilon} {
                lappend faults [format "regions %s and %s overlap by %.3f x %.3f um" $name_a $name_b $overlap_x $overlap_y]
            }
        }
    }
    return $faults
}
