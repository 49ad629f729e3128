source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT)/3_place_initial.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^ICG} $master_name]} {
            return [clock_root [$inst findITerm CLK]]
        }
        if {[regexp {^(BUF|INV|HB)} $master_name]} {
            return [clock_root [$inst findITerm A]]
        }
        return ""
    }
    return ""
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
}
set planned [lmap chain_set $scan_chains {lindex $chain_set 0}]
foreach domain [dict keys $domains] {
    if {$domain ni $planned} {
        error "scan stitch: [llength [dict get $domains $domain]] scan flops are clocked from '$domain', which has no chains"
    }
}

# the scan output gets a net of its own, and the tie or buffers that held it low go
proc free_scan_output {bterm} {
    set old [$bterm getNet]
    $bterm disconnect
    set net [odb::dbNet_create $::block "[$bterm getName]_chain"]
    $bterm connect $net
    while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
        set inst [[lindex [$old getITerms] 0] getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|TIE)} $master_name]} {
            error "scan stitch: [$bterm getName] was driven by [$inst getName], not by a tie"
        }
        set next NULL
        if {[regexp {^BUF} $master_name]} {
            set next [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $next
    }
    return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach chain_set $scan_chains {
    lassign $chain_set clock chains first_port
    set flops [dict get $domains $clock]
    set bands [expr {2 * $chains}]
    set band_height [expr {$die_height / $bands}]

    # serpentine order over horizontal bands, cut into chains of equal length
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $dbu / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set length [expr {int(ceil(double([llength $ordered]) / $chains))}]
    if {$length > $scan_chain_limit} {
        error "scan stitch: $clock needs chains of $length flops, over the limit of $scan_chain_limit"
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set port [expr {$first_port + $chain}]

        # a chain never ends on the first stage of a synchronizer
        set last [lindex $members end]
        foreach pattern $sync_first_stage {
            if {[string match $pattern [string map {\\ ""} [$last getName]]]} {
                set members [linsert [lrange $members 0 end-1] end-1 $last]
                break
            }
        }

        set scan_in [$block findBTerm "scan_in\[$port\]"]
        if {$scan_in eq "NULL"} {
            error "scan stitch: no port scan_in\[$port\]"
        }
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$port"]
            $scan_in connect $previous
        }
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }

        set scan_out [$block findBTerm "scan_out\[$port\]"]
        if {$scan_out eq "NULL"} {
            error "scan stitch: no port scan_out\[$port\]"
        }
        set output [free_scan_output $scan_out]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output
        lassign [[lindex $members end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan stitch: chain $port on $clock, [llength $members] flops"
    }
}
global_connect

write_db $::env(OUT)/4_scan_stitch.odb
write_def $::env(OUT)/4_scan_stitch.def
