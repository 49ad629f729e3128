source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_order.tcl
source [file join [file dirname [info script]] cell_census_rules.tcl]

set input $::env(SCAN_LINKS_INPUT)
if {![file exists $input]} {
    error "scan links: no $input"
}
if {[file extension $input] ne ".odb"} {
    error "scan links: $input is not a layout database"
}
read_db $input
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "scan links: $input holds [$block getName], not $design"
}

# clock path of every scan flop, which must reach a port; the spare registers are on no chain
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    set path [scan_clock_path $inst]
    if {![llength $path] || [$block findBTerm [lindex $path 0]] eq "NULL"} {
        error "scan links: the clock of [$inst getName] stops at [expr {[llength $path] ? [lindex $path 0] : {its CLK pin}}]"
    }
    set clock_path($inst) $path
    lappend flops $inst
}
if {![llength $flops]} {
    error "scan links: $input holds no scan flop"
}

# each SI pin back to the flop or port that drives it, and the cells that serve that link alone
set heads 0
set sources {}
set counts {}
foreach inst $flops {
    lassign [scan_source [$inst findITerm SI]] kind source net buffers
    if {$kind eq "port"} {
        if {![string match {scan_in\[*\]} $source]} {
            error "scan links: [$inst getName]/SI comes from the port $source"
        }
        incr heads
        continue
    }
    if {[dict exists $sources $source]} {
        error "scan links: [$source getName] drives the SI of both [[dict get $sources $source] getName] and [$inst getName]"
    }
    dict set sources $source $inst
    set levels [scan_unshared $clock_path($source) $clock_path($inst)]
    set hold 0
    foreach buffer $buffers {
        if {[lindex [census_kind $buffer] 1] eq "hold"} {
            incr hold
        }
    }
    if {![dict exists $counts $levels]} {
        dict set counts $levels {0 0 0}
    }
    lassign [dict get $counts $levels] count hold_cells other_cells
    dict set counts $levels [list [incr count] [incr hold_cells $hold] \
        [incr other_cells [expr {[llength $buffers] - $hold}]]]
}

# every chain has one head and one tail, so each flop but the tails drives exactly one link
set links [dict size $sources]
if {$links + $heads != [llength $flops]} {
    error "scan links: [llength $flops] scan flops, but $links links between flops and $heads from ports"
}
set tails [expr {[llength $flops] - $links}]
if {$tails != $heads} {
    error "scan links: $heads chain heads and $tails flops that end a chain"
}

# Price as in the record of the scan order in runs/: 20 um times the hold cells a link, with the
# rate rounded to two decimals as that record gives it, and 20 um from seven levels on. A level
# without links gets no price of its own.
proc price_by_rate {levels links cells} {
    if {$levels >= 7} {
        return 20
    }
    if {!$links} {
        return -
    }
    set rate [format %.2f [expr {double($cells) / $links}]]
    return [format %g [expr {round(200 * $rate) / 10.0}]]
}

set deepest [tcl::mathfunc::max 7 {*}[dict keys $counts]]
set channel [open $::env(SCAN_LINKS_OUT) w]
puts $channel [join {levels links hold_cells other_cells cells_per_link price committed_price} \t]
puts [format "%-8s %7s %6s %6s %6s %7s %9s" levels links hold other rate price committed]
set hold_total 0
set other_total 0
for {set levels 0} {$levels <= $deepest} {incr levels} {
    lassign {0 0 0} count hold other
    if {[dict exists $counts $levels]} {
        lassign [dict get $counts $levels] count hold other
    }
    set rate -
    if {$count} {
        set rate [format %.3f [expr {double($hold) / $count}]]
    }
    set price [price_by_rate $levels $count $hold]
    set committed [format %g [scan_link_price $levels]]
    puts $channel [join [list $levels $count $hold $other $rate $price $committed] \t]
    puts [format "%-8s %7d %6d %6d %6s %7s %9s" $levels $count $hold $other $rate $price $committed]
    incr hold_total $hold
    incr other_total $other
}
close $channel

puts "scan links: $links links in $heads chains of $input, $hold_total hold cells and $other_total other cells on them"
