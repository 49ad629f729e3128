# Spare cells on a database that a metal-only ECO changed. The spares that the ECO lists (ECO
# list: instance, cell, cluster, PIN=NET connections) may leave their tie net, drive a net and lose
# dont_touch; every other spare must be as the spare stage left it. Every spare keeps its master and
# place, as the spare stage wrote them in its list.

proc read_eco_spares {path} {
    set used {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} {
            continue
        }
        lassign [split $line "\t"] name master cluster connections
        set pins {}
        foreach connection [split $connections " "] {
            lassign [split $connection "="] pin net
            dict set pins $pin $net
        }
        dict set used $name [list $master $cluster $pins]
    }
    close $file
    return $used
}

proc write_eco_spares {path used} {
    set file [open $path w]
    puts $file "# spares that the ECO uses: instance, cell, cluster, connections (PIN=NET)"
    dict for {name entry} $used {
        lassign $entry master cluster pins
        set connections {}
        dict for {pin net} $pins {
            lappend connections $pin=$net
        }
        puts $file [join [list $name $master $cluster [join $connections " "]] "\t"]
    }
    close $file
}

proc check_eco_spares {used} {
    set block [ord::get_db_block]
    set file [open [spare_list_file]]
    set listed {}
    set unchanged 0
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
        if {[dict exists $used $name]} {
            lassign [dict get $used $name] used_master used_cluster pins
            if {$used_master ne $master || $used_cluster != $cluster} {
                error "spares: the ECO lists $name as a $used_master of cluster $used_cluster, not a $master of cluster $cluster"
            }
            if {[$inst isDoNotTouch]} {
                error "spares: $name is used and still dont_touch"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
                if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net_name} {
                    error "spares: $name/$pin is on '$net_name', which the ECO list does not give"
                }
            }
            continue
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
        incr unchanged
    }
    close $file
    dict for {name entry} $used {
        if {![dict exists $listed $name]} {
            error "spares: the ECO uses $name, which is not a spare"
        }
    }
    foreach inst [$block getInsts] {
        if {[string match $::spare_prefix* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
            error "spares: [$inst getName] is not in the list of spares"
        }
    }
    puts "spares: [dict size $used] used as the ECO lists them, $unchanged in place, tied and open"
}

# the spare stage's list of the start database
proc spare_list_file {} {
    return $::env(SPARE_LIST)
}
