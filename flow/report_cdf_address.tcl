source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(OUT)/final.odb
set ::clock_tree_built 1
read_modes
read_spef $::env(CDF_SPEF)

# The read path from the reorder banks and the write address (load_pointer) meet in a select ahead
# of the CDF memory's address. Hold cells belong on the write branch only: one on the shared segment
# or the read branch would sit on the lane's longest path.
set report [open $::env(OUT)/reports/cdf_address.rpt w]
set misplaced 0
foreach pin [get_pins u_cdf.u_ram/addr_in*] {
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    foreach path $paths {
        set cells {}
        set hold {}
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin direction] ne "output"} {
                continue
            }
            set inst [get_cells -of_objects $point_pin]
            set master [get_property $inst ref_name]
            lappend cells "[get_full_name $inst] $master"
            if {[string match $hold_cells $master]} {
                lappend hold [get_full_name $inst]
            }
        }
        puts $report [format "%s slack %.1f ps, %d cells, hold cells %d %s" [get_full_name $pin] \
            [get_property $path slack] [llength $cells] [llength $hold] $hold]
        foreach cell $cells {
            puts $report "    $cell"
        }
        incr misplaced [llength $hold]
    }
}

# every hold cell in the address's fan-in, by the start points that reach it
set branches [dict create]
foreach inst [get_fanin -to [get_pins u_cdf.u_ram/addr_in*] -only_cells -flat] {
    set master [get_property $inst ref_name]
    if {![string match $hold_cells $master]} {
        continue
    }
    set starts {}
    foreach start [get_fanin -to [get_pins -of_objects $inst -filter "direction == input"] -startpoints_only -flat] {
        lappend starts [regsub {\[[0-9]+\].*$|/.*$} [get_full_name $start] {}]
    }
    set starts [lsort -unique $starts]
    puts $report "hold cell [get_full_name $inst] $master from $starts"
    dict incr branches $starts
}
dict for {starts count} $branches {
    puts $report "hold cells from $starts: $count"
}
puts $report "hold cells on the longest address paths: $misplaced"

# the longest read from the reorder banks to the address, through the half select where the product
# has one
set read_paths [find_timing_paths -through [get_pins u_reorder.g_bank*/rd_out*] \
    -to [get_pins u_cdf.u_ram/addr_in*] -path_delay max -group_path_count 1]
if {![llength $read_paths]} {
    error "no timed path from the reorder banks to the CDF memory's address"
}
set read_path [lindex $read_paths 0]
set read_cells {}
foreach point [get_property $read_path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] eq "output"} {
        set inst [get_cells -of_objects $point_pin]
        lappend read_cells "[get_full_name $inst] [get_property $inst ref_name]"
    }
}
set read_summary [format "bank read to %s: slack %.1f ps, %d cells after the memory" \
    [get_full_name [get_property $read_path endpoint]] [get_property $read_path slack] [expr {[llength $read_cells] - 1}]]
puts $report $read_summary
foreach cell $read_cells {
    puts $report "    $cell"
}
close $report
puts "cdf address: $read_summary"
puts "cdf address: $misplaced hold cells on the longest address paths, [dict size $branches] groups of hold cells in the fan-in"
