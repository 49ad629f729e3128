source $::env(FLOW_DIR)/load.tcl
read_db $::env(IR_DATABASE)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Static drop of a placed top before routing, for a first look at a die's bump grid. Sign-off
# extracts routed wires for its power, so it cannot judge a placed top. Each lane draws the power of
# its own sign-off run, which holds its memories; the top's cells take the timer's power with its
# default activity, which is small beside the lanes'.
set block [ord::get_db_block]
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_cell} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_LANE_MW) * 1e-3}]
        incr lanes
    }
}

# sources at the bumps' feed points on the M9 straps, as sign-off takes them
set supply 0.7
set points [open $::env(IR_POINTS) r]
set sources {}
while {[gets $points line] >= 0} {
    lassign $line net x y
    dict lappend sources $net [list $x $y]
}
close $points

set report [open $::env(IR_REPORT) w]
foreach net {VDD VSS} {
    set vsrc $::env(IR_OUT)/${net}_sources.txt
    set file [open $vsrc w]
    foreach point [dict get $sources $net] {
        puts $file [format "%s, %s, 2, %s" {*}$point [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $file
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $::env(IR_OUT)/${net}_voltage.csv

    # the worst instance pin against the rail's ideal voltage
    set worst 0.0
    set file [open $::env(IR_OUT)/${net}_voltage.csv r]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} {
            continue
        }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $file
    set line [format "ir placed: %s %.3f mV, %.3f%% of %.2f V, %d lanes at %.3f mW, %d sources" \
        $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply $lanes $::env(IR_LANE_MW) \
        [llength [dict get $sources $net]]]
    puts $line
    puts $report $line
}
close $report
