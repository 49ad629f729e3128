if {[llength $argv] != 4} {
    error "usage: gatesyn tools/synthesis.tcl encoder_lane|entropy_encoder OUT rtl|DEPTH SOURCES"
}
lassign $argv top out depth sources
if {$top ni {encoder_lane entropy_encoder}} {
    error "the top must be encoder_lane or entropy_encoder, not $top"
}
file mkdir $out

# the speed grade, from the environment (constraints/grade.tcl), and the thresholds it offers: LVT and
# RVT in every product, SLVT in the 1 GHz grade too, where gatesyn takes the leakier twin only on paths
# that need it (its leak_price). SYNTH_VTS overrides the list for trial runs.
source constraints/grade.tcl
set vts [expr {$grade_slvt ? {LVT RVT SLVT} : {LVT RVT}}]
if {[info exists ::env(SYNTH_VTS)]} {
    set vts $::env(SYNTH_VTS)
}
puts "synthesis: grade $grade, core_clk $grade_core_period ps, thresholds $vts"

# libraries: slow corner, the first threshold first, memories last since the first library sets the units
set kit $::env(FLOW_HOME)/platforms/asap7
set cell_libraries {}
foreach vt $vts {
    lappend cell_libraries \
        $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$cell_libraries
read_liberty build/macros/lib/fakeram7_256x32.lib build/macros/lib/fakeram7_128x64.lib build/macros/lib/fakeram_256x128.lib
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef build/macros/lef/fakeram7_256x32.lef build/macros/lef/fakeram7_128x64.lef build/macros/lef/fakeram_256x128.lef

# cells that scan or the kit rule out
#   DFFHQx4 has no scan twin, falling-edge flops, latches and set/reset flops have none either,
#   scan flops and clock gates come only from the scan step and the clock_gate wrapper,
#   and the kit keeps its fractional-drive cells out to ease congestion
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*
}

set_thread_count 4

# registers pair by name with the RTL, so that equivalence and the rtl check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files {}
set list [open $sources r]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend files $line
    }
}
close $list
# the product's RTL defines (the reorder bank organisation), NAME=VALUE words from the environment
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend defines -define $define
    }
}
puts "synthesis: RTL defines [join [lmap {flag define} $defines {set define}] { }]"
if {$top eq "encoder_lane" && $depth ne "rtl"} {
    read_rtl -top $top {*}$defines -parameter SUBSTREAM_DEPTH=$depth {*}$files
    set_reset_inputs rst_n
} elseif {$top eq "encoder_lane"} {
    read_rtl -top $top {*}$defines {*}$files
    set_reset_inputs rst_n
} else {
    read_rtl -top $top {*}$defines -blackbox encoder_lane {*}$files
}
link_design $top

# instantiated clock gates stay, even where their enable is constant, and synchronizer flops stay under the keep policy
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# functional constraints
set TIMING_MODE func
read_sdc -read_dir /opt/signoff constraints/$top.sdc

synthesize -stages $out/stages
write_netlist $out/synth.v
write_reference -findings $out/reference.found $out/reference.v
write_register_record $out/registers.tsv

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_check_types > $out/checks.txt

# cell counts by kind
set counts [dict create cells 0 registers 0 buffers 0 inverters 0 ties 0 clock_gates 0 macros 0]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[string match DFF* $master]} {
        dict incr counts registers
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
}
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out/cell_count.txt w]
puts $report "top $top"
puts $report "substream_depth $depth"
dict for {kind count} $counts {
    puts $report "$kind $count"
}
close $report
