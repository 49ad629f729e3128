source $::env(FLOW_DIR)/$::env(LOADER).tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_modes

# The constraints are handed over as the timer writes them, with the mode fixed and each port's
# reference register resolved on this layout. The committed file chooses its mode from a Tcl
# variable and measures the clock tree through the sign-off command's SDC procedures, which the
# chip's tools lack.
set mode $::env(TIMING_MODES)
set written $::env(SDC_OUT).written
write_sdc -mode $mode -digits 6 $written

# write_sdc leaves the units to the reader's first library, so they are stated at the top
set input [open $written]
set text [read $input]
close $input
set output [open $::env(SDC_OUT) w]
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $text
close $output
file delete $written
