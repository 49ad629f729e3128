# worst setup slack by unit of a synthesized netlist at the slow corner, ideal clocks and no wires
set platform $::env(PLATFORM_DIR)
source constraints/grade.tcl
set_thread_count $::env(THREADS)
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set ::TIMING_MODE func
read_sdc $::env(SDC)

# endpoints grouped by the unit of their register or port
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 200] {
    set end [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $end ./] 0]
    regsub {\[.*$} $unit {} unit
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
    if {$slack < 0} {
        dict incr count $unit
    }
}
set channel [open $::env(OUT) w]
puts $channel "unit\tworst_slack_ps\tfailing_endpoints"
foreach {unit slack} [lsort -stride 2 -index 1 -real $worst] {
    puts $channel [format "%s\t%.1f\t%d" $unit $slack [expr {[dict exists $count $unit] ? [dict get $count $unit] : 0}]]
}
close $channel
puts "unit slack: [dict size $worst] units within 200 ps of failing, grade $grade"
