source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(OUT)/final.odb
set ::clock_tree_built 1
read_modes
read_spef $::env(OUT)/final.spef

# One corner a session, since with several loaded every view takes the slow clock-to-output. The
# constraints leave out set_driving_cell here, which would be counted into every arc.
set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name ${design}_$corner $::env(OUT)/${design}_$corner.lib

# the top routes over the lane on M6 and M7, so every lane layer is closed but for the pins
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef

    # mean clock latency at the registers, to which the top brings its lanes' clock pins
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set latency [open $::env(OUT)/${design}_clock.tcl w]
    puts $latency [format "set lane_register_latency %.1f" [expr {$sum / $count}]]
    close $latency
    puts [format "views: mean clock latency %.1f ps at %d registers" [expr {$sum / $count}] $count]
}
