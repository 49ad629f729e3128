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

# clocks
if {$mode eq "shift"} {
    set core_period 10000
    set fabric_period 10000
} else {
    set core_period $grade_core_period
    set fabric_period 1666.7
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode selection
if {$mode eq "shift"} {
    # shift mode: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
} else {
    # functional mode: scan is off
    set_case_analysis 0 [get_ports scan_en]
}

# scan_en and the resets reach thousands of flops, so the flow has to build trees for them
set_max_fanout 32 [current_design]

# loads
set_load 4 [get_ports npu_ready]
set_load 10 [get_ports {egress_tvalid egress_tdata* egress_tkeep* egress_tlast egress_tid* egress_tuser*}]
set_load 10 [get_ports bus_out*]
set_load 4 [get_ports scan_out*]

# drivers, left out of the variant for timing views
if {!$views} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {npu_valid npu_data* npu_last}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {egress_tready bus_in*}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n fabric_rst_n scan_en scan_in*}]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# core_clk: ingress from the npu
set npu_inputs [get_ports {npu_valid npu_data* npu_last}]
set_input_delay {*}$core_outside -max 500 $npu_inputs
set_input_delay {*}$core_outside -min 0 $npu_inputs
set_output_delay {*}$core_outside -max 500 [get_ports npu_ready]
set_output_delay {*}$core_outside -min 0 [get_ports npu_ready]

# fabric_clk: egress to the noc
set egress_outputs [get_ports {egress_tvalid egress_tdata* egress_tkeep* egress_tlast egress_tid* egress_tuser*}]
set_input_delay {*}$fabric_outside -max 900 [get_ports egress_tready]
set_input_delay {*}$fabric_outside -min 0 [get_ports egress_tready]
set_output_delay {*}$fabric_outside -max 900 $egress_outputs
set_output_delay {*}$fabric_outside -min 0 $egress_outputs

# fabric_clk: pass-through bus
set_input_delay {*}$fabric_outside -max 750 [get_ports bus_in*]
set_input_delay {*}$fabric_outside -min 0 [get_ports bus_in*]
set_output_delay {*}$fabric_outside -max 750 [get_ports bus_out*]
set_output_delay {*}$fabric_outside -min 0 [get_ports bus_out*]

# scan chains: the last four are the top's fabric_clk chains, all others run on core_clk
set chain_count [llength [get_ports scan_in*]]
set core_chains {}
set fabric_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain < $chain_count - 4} {
        lappend core_chains "scan_in\[$chain\]"
    } else {
        lappend fabric_chains "scan_in\[$chain\]"
    }
}
set core_scan_in [get_ports $core_chains]
set fabric_scan_in [get_ports $fabric_chains]
set core_scan_out [get_ports [string map {scan_in scan_out} $core_chains]]
set fabric_scan_out [get_ports [string map {scan_in scan_out} $fabric_chains]]
set core_scan_budget [expr {0.2 * $core_period}]
set fabric_scan_budget [expr {0.2 * $fabric_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# reset pins
set reset_pins [get_ports {core_rst_n fabric_rst_n}]
# each reset pin gets its synchronizer's clock only as a start point for the timer, which otherwise leaves the first stage unconstrained. The bound below replaces the clock relation
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
# the reset pins are asynchronous and meet three-flop synchronizers, so they are bounded like a crossing, by one core period of the grade in both modes
set_max_delay $grade_core_period -ignore_clock_latency -from $reset_pins
# the reset pins have no hold relation to either clock
set_false_path -hold -from $reset_pins
# npu_ready must fall with core_rst_n in the same core cycle, so the pin-to-port path gets one core period with the outside 500 ps in it
set_max_delay $grade_core_period -from [get_ports core_rst_n] -to [get_ports npu_ready]
# egress_tvalid must fall with fabric_rst_n in the same fabric cycle. The outside 900 ps count in this bound and the pin-to-port path takes about 180 ps, so it stays 1250 ps in both grades, the longest bound allowed on an asynchronous input; it ends at a port, not at a register
set_max_delay 1250 -from [get_ports fabric_rst_n] -to [get_ports egress_tvalid]

# crossings between the asynchronous clocks
# core to fabric: Gray pointers, reset requests and egress FIFO words are held stable for a core period before use, so the bound is one core period of the grade
set_max_delay $grade_core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# core to fabric: the clocks have no phase relation, so no hold check applies
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# fabric to core: read pointer and acknowledge cross through synchronizers within a core period of the grade
set_max_delay $grade_core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# fabric to core: the clocks have no phase relation, so no hold check applies
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
