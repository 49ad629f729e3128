# Clock gates of one array (names equal but for their last index) drive registers that lie
# interleaved bit by bit over the same area, as the entries of a FIFO do. Placed beside their enable
# logic, such gates stand apart, the tree reaches them through different drivers, and a scan or data
# link between neighbouring registers of two entries then shares little of its clock paths: the
# derates on the rest cost it hold slack, which hold cells made up. Each array's gates are moved
# together to the centre of all their registers, so that the tree reaches them through one driver
# and each gate's own branch starts at the middle of its registers. An array whose gates' own
# registers lie further than clock_gate_array_reach microns from that centre spans separate places
# (one gate for each lane column, say) and stays as placed.
proc gather_gate_arrays {masters output reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrays {}
    foreach inst [$block getInsts] {
        if {![string match $masters [[$inst getMaster] getName]]} {
            continue
        }
        regsub {\\?\[[0-9]+\\?\]([^\[]*)$} [$inst getName] {[]\1} array
        dict lappend arrays $array $inst
    }
    set moved 0
    dict for {array gates} $arrays {
        if {[llength $gates] < 2} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set centres {}
        foreach inst $gates {
            set gated [$inst findITerm $output]
            set gate_x 0.0
            set gate_y 0.0
            set gate_count 0
            foreach iterm [[$gated getNet] getITerms] {
                if {$iterm eq $gated} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                set gate_x [expr {$gate_x + $x}]
                set gate_y [expr {$gate_y + $y}]
                incr gate_count
            }
            if {!$gate_count} {
                error "clock gates: [$inst getName] drives no registers"
            }
            set sum_x [expr {$sum_x + $gate_x}]
            set sum_y [expr {$sum_y + $gate_y}]
            incr count $gate_count
            lappend centres [list [expr {$gate_x / $gate_count}] [expr {$gate_y / $gate_count}]]
        }
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        set furthest 0.0
        foreach centre $centres {
            lassign $centre x y
            set furthest [expr {max($furthest, hypot($x - $centre_x, $y - $centre_y) / $dbu)}]
        }
        if {$furthest > $reach} {
            puts [format "clock gates: %d gates of %s stay, registers up to %.1f um from their centre" \
                [llength $gates] $array $furthest]
            continue
        }
        foreach inst $gates {
            $inst setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
            incr moved
        }
        puts [format "clock gates: %d gates of %s to %.1f %.1f, registers up to %.1f um from there" \
            [llength $gates] $array [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $furthest]
    }
    puts "clock gates: $moved gates moved to the centres of their arrays"
}
