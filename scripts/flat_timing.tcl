set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out $::env(FLAT_OUT)
set_thread_count $::env(THREADS)
file mkdir $out

# cells of every threshold and the memories at one corner
set corner_code [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner_code}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner_code}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner_code}_nldm_211120.lib.gz
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# both levels linked flat, the lane's wires read once for each placement
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design entropy_encoder
read_spef $::env(TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5} {
    read_spef -path $lane $::env(LANE_SPEF)
}

# functional mode, with the port budgets counted from the built trees once they exist
set ::env(TIMING_MODE) func
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}

# port budgets count from the mean clock arrival at the top's own registers, as at the top's sign-off,
# so the lanes' registers are hidden from the constraints while they are read
rename all_registers all_registers_flat
proc all_registers {args} {
    set found [all_registers_flat {*}$args]
    if {"-clock_pins" ni $args} {
        return $found
    }
    set kept {}
    foreach pin $found {
        if {![string match {u_lane[0-9]/*} [get_full_name $pin]]} {
            lappend kept $pin
        }
    }
    return $kept
}
read_sdc $::env(TOP_SDC)
rename all_registers {}
rename all_registers_flat all_registers
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# the port loads come from the constraints, and a load set after the wires counts only once they are read again
read_spef $::env(TOP_SPEF)

# the lane's own constraint on its memories, whose views are typical only
set memories [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# reports
set report $out/timing.rpt
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
check_setup -verbose -no_clock -unconstrained_endpoints -loops > $out/setup.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_clock_latency -digits 1 > $out/clock_latency.rpt

# clock arrival at the registers of the top and of each lane, which means something only once
# the trees are built
set clock_report [open $out/clock_arrival.tsv w]
puts $clock_report "clock\tgroup\tregisters\tearliest\tlatest\tmean"
foreach clock [expr {$::env(CLOCKS) eq "propagated" ? [get_clocks *] : {}}] {
    set clock_name [get_name $clock]
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set group [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
        dict lappend arrivals $group [get_property $pin arrival_max_rise]
    }
    dict for {group values} $arrivals {
        set values [lsort -real $values]
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        puts $clock_report [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock_name $group [llength $values] \
            [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
    }
}
close $clock_report

# a driver without wires matters only where its net has a load
set unannotated {}
set annotation [open $out/annotation.rpt]
foreach line [split [read $annotation] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports] > 0} {
        lappend unannotated $name
    }
}
close $annotation

# verdict
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [open $out/summary.txt w]
puts $summary [format "corner %s setup %.1f hold %.1f setup_tns %.1f hold_tns %.1f" $corner $setup $hold \
    [total_negative_slack -max] [total_negative_slack -min]]
close $summary
if {[llength $unannotated] > 0} {
    puts "flat timing: [llength $unannotated] loaded nets have no parasitics, such as [lindex $unannotated 0]"
    exit 1
}
# The spare registers of the top and the lanes (SPARE_PREFIX), whose clock pins are tied low until a
# metal fix uses them, are the one exception: any other line of the report, or another count of
# unclocked pins than the spare clock pins listed, fails.
set spare_clocks 0
set others {}
set stream [open $out/setup.rpt]
while {[gets $stream line] >= 0} {
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> unclocked]} {
        continue
    }
    if {[regexp "^\\s+(\\S+/)?$::env(SPARE_PREFIX)\\d+_\\w+/CLK\$" $line]} {
        incr spare_clocks
    } elseif {[string trim $line] ne ""} {
        lappend others $line
    }
}
close $stream
if {[llength $others] || ([info exists unclocked] && $unclocked != $spare_clocks)} {
    puts "flat timing: registers without a clock, open endpoints or loops, see $out/setup.rpt"
    exit 1
}
puts "flat timing: every register clocked but $spare_clocks spare registers, no open endpoint or loop"
if {$setup < 0 || $hold < 0} {
    puts [format "flat timing: negative slack at the %s corner, setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    exit 1
}
puts [format "flat timing: %s corner meets setup (%.1f ps) and hold (%.1f ps)" $corner $setup $hold]
