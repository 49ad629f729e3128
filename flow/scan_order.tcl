# Scan chains ordered again once the clock tree stands. A scan link joins one flop's QN straight to
# the next flop's SI, so its hold slack is the clock-to-output delay less the hold time, the
# uncertainty and the derates on the part of the two clock paths that they do not share, which
# reconvergence pessimism does not take back. Where the two paths part only at the leaf or a few
# levels above it, the link holds without help; where they part near the root, it needs hold cells.
# The first stitch orders flops by place alone, before the tree is known. Here the flops of each
# domain take a serpentine over horizontal bands of scan_order_band microns, and within each window
# of scan_order_window flops along it each next flop is the nearest by wire plus a price for the
# levels of the clock tree that the link does not share (scan_link_price: from a count of levels
# on, a price in microns). The order is then cut into chains of equal length on the same ports.

# the clock path of a flop, from the port down to the cell that drives its clock pin
proc scan_clock_path {inst} {
    set path {}
    set iterm [$inst findITerm CLK]
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        if {[llength [$net getBTerms]]} {
            set path [linsert $path 0 [[lindex [$net getBTerms] 0] getName]]
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set path [linsert $path 0 [$driver getName]]
        set master_name [[$driver getMaster] getName]
        if {[regexp {^ICG} $master_name]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set iterm [$driver findITerm A]
        } else {
            error "scan order: [$inst getName] is clocked through [$driver getName] ($master_name)"
        }
    }
    return $path
}

# levels of the longer of two clock paths below the last cell that they share
proc scan_unshared {path_a path_b} {
    set shared 0
    foreach a $path_a b $path_b {
        if {$a ne $b} {
            break
        }
        incr shared
    }
    return [expr {max([llength $path_a], [llength $path_b]) - $shared}]
}

proc scan_link_price {levels} {
    set price 0
    dict for {from value} $::scan_link_price {
        if {$levels >= $from} {
            set price $value
        }
    }
    return $price
}

# the flop that drives an SI pin, through buffers and inverters; those that drive only the pin are returned
# too, since they go with the old link
proc scan_source {iterm} {
    set buffers {}
    set shared 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan order: [[$iterm getInst] getName]/SI is not connected"
        }
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName] $net $buffers]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "scan order: the net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            return [list flop $inst $net $buffers]
        }
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            error "scan order: [[$iterm getInst] getName]/SI is driven by [$inst getName], neither a flop, a buffer nor an inverter"
        }
        # a buffer goes with the link only if it and every buffer after it drive nothing else
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads > 1} {
            set shared 1
        }
        if {!$shared} {
            lappend buffers $inst
        }
        set iterm [$inst findITerm A]
    }
}

# the pin at which a scan output's path leaves the last flop's logic: the port itself, or the input
# of the buffers or inverters that drive the port and nothing else
proc scan_tail {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan order: no port $name"
    }
    set sink [list bterm $bterm]
    set net [$bterm getNet]
    while 1 {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            error "scan order: $name has no driver"
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads > 1 || [regexp {^SDFH} [[$driver getMaster] getName]]} {
            return $sink
        }
        if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            error "scan order: $name is driven by [$driver getName], neither a flop, a buffer nor an inverter"
        }
        set sink [list iterm [$driver findITerm A]]
        set net [[lindex $sink 1] getNet]
    }
}

proc order_scan_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # flops by clock domain, with their places and clock paths; the spare registers are on no chain
    set domains {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]] || [string match $::spare_prefix* [$inst getName]]} {
            continue
        }
        set path [scan_clock_path $inst]
        dict lappend domains [lindex $path 0] $inst
        set ::scan_path($inst) $path
        lassign [$inst getLocation] x y
        set ::scan_place($inst) [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }

    set removed 0
    foreach chain_set $::scan_chains {
        lassign $chain_set clock chains first_port
        if {![dict exists $domains $clock]} {
            error "scan order: no scan flops on $clock"
        }
        set flops [dict get $domains $clock]

        # the net at the head of each chain, and the buffer at its tail
        set heads {}
        set old_wire 0.0
        set old_price 0.0
        foreach inst $flops {
            lassign [scan_source [$inst findITerm SI]] kind source net buffers
            if {$kind eq "port"} {
                # buffers from the port stay: the new head of the chain takes the net at the old
                # head's scan input, behind them, and never the port's own net
                dict set heads $source [[$inst findITerm SI] getNet]
                continue
            } else {
                lassign $::scan_place($inst) x y
                lassign $::scan_place($source) sx sy
                set old_wire [expr {$old_wire + abs($x - $sx) + abs($y - $sy)}]
                set old_price [expr {$old_price + [scan_link_price [scan_unshared $::scan_path($source) $::scan_path($inst)]]}]
            }
            foreach buffer $buffers {
                lappend ::scan_buffers_to_remove $buffer
            }
        }

        # serpentine order over bands of scan_order_band microns
        set band_height $::scan_order_band
        set keyed {}
        foreach inst $flops {
            lassign $::scan_place($inst) x y
            set band [expr {int($y / $band_height)}]
            set along [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $band $along $inst]
        }
        set serpentine [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

        # within each window, the nearest flop by wire and price comes next
        set ordered {}
        set current ""
        set new_wire 0.0
        set new_price 0.0
        for {set start 0} {$start < [llength $serpentine]} {incr start $::scan_order_window} {
            set left [lrange $serpentine $start [expr {$start + $::scan_order_window - 1}]]
            while {[llength $left]} {
                if {$current eq ""} {
                    set best 0
                    set best_wire 0.0
                    set best_price 0.0
                } else {
                    lassign $::scan_place($current) cx cy
                    set best -1
                    set index 0
                    foreach inst $left {
                        lassign $::scan_place($inst) x y
                        set wire [expr {abs($x - $cx) + abs($y - $cy)}]
                        if {$best < 0 || $wire < $best_score} {
                            set price [scan_link_price [scan_unshared $::scan_path($current) $::scan_path($inst)]]
                            set score [expr {$wire + $price}]
                            if {$best < 0 || $score < $best_score} {
                                set best $index
                                set best_score $score
                                set best_wire $wire
                                set best_price $price
                            }
                        }
                        incr index
                    }
                }
                set current [lindex $left $best]
                set left [lreplace $left $best $best]
                lappend ordered $current
                set new_wire [expr {$new_wire + $best_wire}]
                set new_price [expr {$new_price + $best_price}]
            }
        }

        set length [expr {int(ceil(double([llength $ordered]) / $chains))}]
        if {$length > $::scan_chain_limit} {
            error "scan order: $clock needs chains of $length flops, over the limit of $::scan_chain_limit"
        }
        for {set chain 0} {$chain < $chains} {incr chain} {
            set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
            set port [expr {$first_port + $chain}]

            # a chain never ends on the first stage of a synchronizer
            set last [lindex $members end]
            foreach pattern $::sync_first_stage {
                if {[string match $pattern [string map {\\ ""} [$last getName]]]} {
                    set members [linsert [lrange $members 0 end-1] end-1 $last]
                    break
                }
            }

            set head_name "scan_in\[$port\]"
            if {![dict exists $heads $head_name]} {
                error "scan order: no chain starts at $head_name"
            }
            set previous [dict get $heads $head_name]
            foreach inst $members {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
                    [$inst findITerm QN] connect $previous
                }
            }
            lassign [scan_tail "scan_out\[$port\]"] kind sink
            $sink disconnect
            $sink connect $previous
            if {$kind eq "iterm"} {
                [$sink getInst] setLocation {*}[[lindex $members end] getLocation]
            }
        }
        puts [format "scan order: %s, %d chains, scan wire %.0f um to %.0f um, price %.0f um to %.0f um" \
            $clock $chains $old_wire $new_wire $old_price $new_price]
    }

    # buffers that fed only an SI pin, and nets left without loads
    set pending [lsort -unique $::scan_buffers_to_remove]
    while {[llength $pending]} {
        set kept {}
        foreach inst $pending {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
            } else {
                lappend kept $inst
            }
        }
        if {[llength $kept] == [llength $pending]} {
            error "scan order: [llength $kept] buffers of old links still drive loads, [[lindex $kept 0] getName] first"
        }
        set pending $kept
    }
    foreach net [$block getNets] {
        if {[string match scan_link_* [$net getName]] && [llength [$net getITerms]] < 2 && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    puts "scan order: $removed buffers of old links removed"
}
set scan_buffers_to_remove {}
