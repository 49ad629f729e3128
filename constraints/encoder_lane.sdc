# times in ps, loads in fF

# mode and variant, from Tcl or the environment
if {[info exists ::TIMING_MODE]} {
    set mode $::TIMING_MODE
} elseif {[info exists ::env(TIMING_MODE)]} {
    set mode $::env(TIMING_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "TIMING_MODE must be func or shift, not $mode"
}
set views [expr {[info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS)}]

# speed grade: the core clock's period in func, grade_core_period
source constraints/grade.tcl

# clock
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period $grade_core_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the kit's memories have a typical view only, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [list */$grade_bank_memory */fakeram_256x128]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [list */$grade_bank_memory */fakeram_256x128]]

# mode selection
if {$mode eq "shift"} {
    # shift mode: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
} else {
    # functional mode: scan is off
    set_case_analysis 0 [get_ports scan_en]
}

# scan_en and rst_n reach every flop, so the flow has to build trees for them
set_max_fanout 32 [current_design]

# loads
set lane_outputs [get_ports {in_credit busy table_valid load_fault avail0* avail1* word_*}]
set_load 6 $lane_outputs
set_load 6 [get_ports scan_out*]

# The top sees each output through the lane's timing view, whose slew already holds the lane's own
# wire to the pin. A chain that ended at the far edge gave scan_out[0] 260 ps there, which the top's
# wire took past the kit's 320 ps, so every output is held to 100 ps here.
set_max_transition 100 [concat $lane_outputs [get_ports scan_out*]]

# drivers, left out of the variant for timing views
set lane_inputs [get_ports {rst_n in_valid in_kind* in_data* pull_valid pull_stream}]
if {!$views} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in*}]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# port budgets of the grade, derived from the spine's wire in the constraints document
set port_budgets {800mhz {350 550} 1ghz {300 450} 128x64 {350 550} compact {350 550}}
lassign [dict get $port_budgets $grade] input_budget output_budget

# core_clk: dispatch, credits, reset and merger pulls from the spine
set_input_delay {*}$outside -max $input_budget $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# core_clk: status and words to the spine and the merger
set_output_delay {*}$outside -max $output_budget $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# scan chains to the top's north edge
set scan_budget [expr {0.2 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
