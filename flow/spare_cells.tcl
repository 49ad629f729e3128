# Spare cells for metal-only fixes (floorplan document, Spare cells). A cluster is the plan's 14 LVT
# cells in two abutting rows: a tie cell whose output ties every input of the others, and outputs
# left open. The gates and the tie are dont_touch; the register is not, since the clock tree builder
# stops on a dont_touch register. Every spare's name begins with the level's spare_prefix, then the
# cluster's number and the cell's part in it, such as spare_07_nand_1; the tie net is spare_07_low.
# insert_spare_clusters places them (flow/spares.tcl), and check_spares, run by every later stage
# before it writes its database, stops the stage if a spare was moved, resized, untied or connected.

# the cluster's two rows, south then north, each cell with its part name
set spare_rows {
    {{flop SDFHx1_ASAP7_75t_L} {tie TIELOx1_ASAP7_75t_L} {xor XOR2xp5_ASAP7_75t_L} {buf BUFx4_ASAP7_75t_L}}
    {{inv_0 INVx2_ASAP7_75t_L} {inv_1 INVx2_ASAP7_75t_L} {nand_0 NAND2xp5_ASAP7_75t_L}
     {nand_1 NAND2xp5_ASAP7_75t_L} {nor_0 NOR2xp33_ASAP7_75t_L} {nor_1 NOR2xp33_ASAP7_75t_L}
     {and AND2x2_ASAP7_75t_L} {or OR2x2_ASAP7_75t_L} {ao21 AO21x1_ASAP7_75t_L} {hold HB1xp67_ASAP7_75t_L}}
}
set spare_tie_part tie
set spare_tie_net low
set spare_flop_part flop

# the list of the placed spares that the spare stage writes and later stages hold the layout to
proc spare_list_file {} {
    return $::env(OUT)/5_spares.tsv
}

proc spare_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# one edge of the core or of an instance, by query: {core ylo} or {u_lane0 xhi}, in dbu
proc spare_edge {ref} {
    lassign $ref object edge
    set block [ord::get_db_block]
    if {$object eq "core"} {
        set box [$block getCoreArea]
    } else {
        set inst [$block findInst $object]
        if {$inst eq "NULL"} {
            error "spares: no instance $object for the cluster grid"
        }
        set box [$inst getBBox]
    }
    switch -- $edge {
        xlo {return [$box xMin]}
        ylo {return [$box yMin]}
        xhi {return [$box xMax]}
        yhi {return [$box yMax]}
    }
    error "spares: no edge $edge of $object"
}

# The points of the cluster grid, in dbu, in the order of the pieces of spare_pieces: each piece is
# a box of the standard-cell area, given by the edges that bound it, cut into columns x rows equal
# tiles, with a point at the centre of each tile, from south to north and west to east.
proc spare_grid_points {} {
    set points {}
    foreach piece $::spare_pieces {
        lassign $piece name xlo ylo xhi yhi columns rows
        set x0 [spare_edge $xlo]
        set y0 [spare_edge $ylo]
        set x1 [spare_edge $xhi]
        set y1 [spare_edge $yhi]
        if {$x1 <= $x0 || $y1 <= $y0} {
            error "spares: the piece $name is empty"
        }
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / double($columns))}]
                set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / double($rows))}]
                lappend points [list $name $x $y]
            }
        }
    }
    return $points
}

# Sites that a spare may not take, row by row: every fixed or firm instance with its halo, every
# placement blockage (the repeater bands are soft ones), and the rows that the settings keep out
# (spare_keepout_rows: rows counted from an edge, such as the bus stages' landing rows). Cells that
# are only globally placed take no site: legalization moves them out of the spares' way. The result
# is a dict from a row's y to its blocked spans {xlo xhi}, in dbu.
proc spare_blocked_sites {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    if {[info exists ::spare_keepout_rows]} {
        foreach keepout $::spare_keepout_rows {
            lassign $keepout edge first last
            set base [spare_edge $edge]
            lappend boxes [list [$core xMin] [expr {$base + $first * $row_height}] \
                [$core xMax] [expr {$base + ($last + 1) * $row_height}]]
        }
    }
    set blocked {}
    foreach row [$block getRows] {
        dict set blocked [lindex [$row getOrigin] 1] {}
    }
    set row_ys [lsort -integer [dict keys $blocked]]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach y $row_ys {
            if {$y < $y1 && $y + $row_height > $y0} {
                dict lappend blocked $y [list $x0 $x1]
            }
        }
    }
    return $blocked
}

# the free spans of the rows at one y, in dbu, each with its row: the rows' extents less the blocked
# spans
proc spare_free_spans {rows_at blocked y} {
    set spans {}
    foreach row [dict get $rows_at $y] {
        set x0 [lindex [$row getOrigin] 0]
        set x1 [expr {$x0 + [$row getSiteCount] * [[$row getSite] getWidth]}]
        set pieces [list [list $x0 $x1]]
        foreach span [dict get $blocked $y] {
            lassign $span b0 b1
            set next {}
            foreach piece $pieces {
                lassign $piece p0 p1
                if {$b1 <= $p0 || $b0 >= $p1} {
                    lappend next $piece
                    continue
                }
                if {$b0 > $p0} {
                    lappend next [list $p0 $b0]
                }
                if {$b1 < $p1} {
                    lappend next [list $b1 $p1]
                }
            }
            set pieces $next
        }
        foreach piece $pieces {
            lappend spans [list {*}$piece $row]
        }
    }
    return $spans
}

# The nearest free place for a cluster to a point: two abutting rows with a common free span as wide
# as the wider row of the cluster, its left edge on the sites of both rows. Returns
# {distance x y south_row north_row}, x and y the south-west corner, in dbu.
proc spare_nearest_place {rows_at blocked x y width reach} {
    set row_ys [lsort -integer [dict keys $rows_at]]
    set best {}
    set index 0
    foreach south_y $row_ys {
        incr index
        set north_y [lindex $row_ys $index]
        if {$north_y eq ""} {
            break
        }
        set south_row [lindex [dict get $rows_at $south_y] 0]
        set height [[$south_row getSite] getHeight]
        if {$north_y != $south_y + $height} {
            continue
        }
        set centre_y [expr {$south_y + $height}]
        if {abs($centre_y - $y) > $reach} {
            continue
        }
        foreach south [spare_free_spans $rows_at $blocked $south_y] {
            lassign $south s0 s1 srow
            set site [[$srow getSite] getWidth]
            foreach north [spare_free_spans $rows_at $blocked $north_y] {
                lassign $north n0 n1 nrow
                set lo [expr {max($s0, $n0)}]
                set hi [expr {min($s1, $n1)}]
                if {$hi - $lo < $width} {
                    continue
                }
                # the left edge nearest to centring the cluster on the point, on the sites of both rows
                set origin [lindex [$srow getOrigin] 0]
                set left [expr {$x - $width / 2}]
                set left [expr {max($lo, min($hi - $width, $left))}]
                set left [expr {$origin + round(double($left - $origin) / $site) * $site}]
                while {$left < $lo} {
                    incr left $site
                }
                while {$left + $width > $hi} {
                    incr left -$site
                }
                if {$left < $lo || ([lindex [$nrow getOrigin] 0] - $left) % $site != 0} {
                    continue
                }
                set distance [expr {hypot($left + $width / 2.0 - $x, $centre_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $left $south_y $srow $nrow]
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free place within [spare_um $reach] um of ([spare_um $x], [spare_um $y])"
    }
    return $best
}

proc spare_name {cluster part} {
    return [format "%s%02d_%s" $::spare_prefix $cluster $part]
}

# Inserts a cluster at every point of the grid. Each cluster's cells are placed firm, so that no
# later legalization moves them; its tie net and its gates are dont_touch.
proc insert_spare_clusters {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set rows_at {}
    foreach row [$block getRows] {
        dict lappend rows_at [lindex [$row getOrigin] 1] $row
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set width 0
    foreach cells $::spare_rows {
        set row_width 0
        foreach cell $cells {
            set master [$db findMaster [lindex $cell 1]]
            if {$master eq "NULL"} {
                error "spares: no cell [lindex $cell 1]"
            }
            incr row_width [$master getWidth]
        }
        set width [expr {max($width, $row_width)}]
    }
    set blocked [spare_blocked_sites]
    set placed {}
    set cluster 0
    foreach point [spare_grid_points] {
        lassign $point piece x y
        lassign [spare_nearest_place $rows_at $blocked $x $y $width [spare_dbu $::spare_reach]] \
            distance left south_y south_row north_row
        set tie_net [odb::dbNet_create $block [spare_name $cluster $::spare_tie_net]]
        set insts {}
        foreach cells $::spare_rows row [list $south_row $north_row] {
            set cursor $left
            set row_y [lindex [$row getOrigin] 1]
            foreach cell $cells {
                lassign $cell part master_name
                set inst [odb::dbInst_create $block [$db findMaster $master_name] [spare_name $cluster $part]]
                $inst setOrient [$row getOrient]
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus FIRM
                incr cursor [[$inst getMaster] getWidth]
                lappend insts $inst
                lappend placed [list [$inst getName] $master_name $cluster $piece [$inst getOrient] \
                    {*}[$inst getLocation]]
            }
            # the cells just placed block the sites for the next cluster
            dict lappend blocked $row_y [list $left $cursor]
        }
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm getIoType] eq "INPUT" || [[$inst getMaster] getName] eq [spare_master $::spare_tie_part]} {
                    $iterm connect $tie_net
                }
            }
            if {![string match *_$::spare_flop_part [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        puts [format "spares: cluster %02d (%s) at (%.2f, %.2f) um, %.2f um from its grid point" \
            $cluster $piece [spare_um [expr {$left + $width / 2}]] [spare_um [expr {$south_y + [[$south_row getSite] getHeight]}]] \
            [spare_um $distance]]
        incr cluster
    }
    global_connect
    set file [open [spare_list_file] w]
    puts $file "# spare cells as the spare stage placed them: instance, cell, cluster, piece, orientation, x, y (dbu)"
    foreach entry $placed {
        puts $file [join $entry "\t"]
    }
    close $file
    puts "spares: [llength $placed] cells in $cluster clusters"
}

proc spare_master {part} {
    foreach cells $::spare_rows {
        foreach cell $cells {
            if {[lindex $cell 0] eq $part} {
                return [lindex $cell 1]
            }
        }
    }
    error "spares: no part $part"
}

# Every spare of the list in place, unresized, tied and with open outputs, the gates dont_touch and
# the register not, and no other instance with the spare prefix. Stops the stage on the first miss.
proc check_spares {} {
    set block [ord::get_db_block]
    set path [spare_list_file]
    if {![file exists $path]} {
        error "spares: no list $path"
    }
    set file [open $path]
    set listed {}
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} {
            continue
        }
        lassign [split $line "\t"] name master cluster piece orient x y
        dict set listed $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "spares: $name is gone"
        }
        if {[[$inst getMaster] getName] ne $master} {
            error "spares: $name is a [[$inst getMaster] getName], not a $master"
        }
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            error "spares: $name moved from ($x, $y) $orient to ([join [$inst getLocation] {, }]) [$inst getOrient]"
        }
        set tie_name [spare_name $cluster $::spare_tie_net]
        set is_tie [expr {$name eq [spare_name $cluster $::spare_tie_part]}]
        set is_flop [expr {$name eq [spare_name $cluster $::spare_flop_part]}]
        if {[$inst isDoNotTouch] == $is_flop} {
            error "spares: $name is [expr {$is_flop ? {} : {not }}]dont_touch"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$is_tie || [$iterm getIoType] eq "INPUT"} {
                if {$net eq "NULL" || [$net getName] ne $tie_name} {
                    error "spares: $name/$pin is not on its tie net $tie_name"
                }
            } elseif {$net ne "NULL"} {
                error "spares: the output $name/$pin drives [$net getName]"
            }
        }
    }
    close $file
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} {
            incr count
            if {![dict exists $listed [$inst getName]]} {
                error "spares: [$inst getName] is not in the list of spares"
            }
        }
    }
    foreach net [$block getNets] {
        if {[string match $::spare_prefix*_$::spare_tie_net [$net getName]]} {
            foreach iterm [$net getITerms] {
                if {![string match $::spare_prefix* [[$iterm getInst] getName]]} {
                    error "spares: [[$iterm getInst] getName] is on the tie net [$net getName]"
                }
            }
        }
    }
    puts "spares: $count cells in place, unresized and tied, outputs open"
}

# The distance from every standard cell (no spare, tap or filler) to the centre of the nearest
# cluster, the worst of each piece and of the level, and the cells that lie farther than
# spare_distance; at the placement stages this is a report, the floorplan check holds the placed
# and routed levels to the rule.
proc report_spare_distance {} {
    set block [ord::get_db_block]
    set clusters {}
    foreach inst [$block getInsts] {
        if {[regexp "^${::spare_prefix}(\\d+)_" [$inst getName] -> cluster]} {
            set box [$inst getBBox]
            if {![dict exists $clusters $cluster]} {
                dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lassign [dict get $clusters $cluster] x0 y0 x1 y1
                dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            }
        }
    }
    set centres {}
    dict for {cluster box} $clusters {
        lassign $box x0 y0 x1 y1
        lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    set skip [concat $::tap_cell $::filler_cells]
    set worst {}
    set far 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $skip || [string match $::spare_prefix* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest Inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        set piece outside
        foreach entry $::spare_pieces {
            lassign $entry name xlo ylo xhi yhi
            if {$x >= [spare_edge $xlo] && $x <= [spare_edge $xhi] && $y >= [spare_edge $ylo] && $y <= [spare_edge $yhi]} {
                set piece $name
                break
            }
        }
        if {![dict exists $worst $piece] || $nearest > [lindex [dict get $worst $piece] 0]} {
            dict set worst $piece [list $nearest [$inst getName] $x $y]
        }
        if {[spare_um $nearest] > $::spare_distance} {
            incr far
        }
    }
    # the same over the whole area of each piece, on a grid of spare_area_step microns: the farthest
    # that a cell anywhere in the piece could stand from a cluster
    set step [spare_dbu $::spare_area_step]
    foreach entry $::spare_pieces {
        lassign $entry name xlo ylo xhi yhi
        set far_point {0 0 0}
        for {set x [spare_edge $xlo]} {$x <= [spare_edge $xhi]} {incr x $step} {
            for {set y [spare_edge $ylo]} {$y <= [spare_edge $yhi]} {incr y $step} {
                set nearest Inf
                foreach centre $centres {
                    lassign $centre cx cy
                    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
                }
                if {$nearest > [lindex $far_point 0]} {
                    set far_point [list $nearest $x $y]
                }
            }
        }
        lassign $far_point nearest x y
        puts [format "spares: %s: the farthest point of the piece, (%.1f, %.1f) um, is %.1f um from a cluster" \
            $name [spare_um $x] [spare_um $y] [spare_um $nearest]]
    }
    dict for {piece entry} $worst {
        lassign $entry nearest name x y
        puts [format "spares: %s: worst cell %s at (%.1f, %.1f) um, %.1f um from a cluster" \
            $piece $name [spare_um $x] [spare_um $y] [spare_um $nearest]]
    }
    puts "spares: $far standard cells farther than $::spare_distance um from a cluster, [dict size $clusters] clusters"
}
