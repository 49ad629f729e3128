set design encoder_lane

# cells: the clock inverters (CKINVDC) are clock-tree cells and kept out of data repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DH* DL* CKINVDC*}

# floorplan
set utilization 0.54
set aspect_ratio [expr {104.0 / 98.0}]
set width_step 0.432
# the outline that the 800 MHz lane's area gives at that utilization, which the top's lane slots and
# every product keep
set outline {106.704 113.400}
set macro_halo 2.0
set stack_gap 0.288
set row_min_width 14.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set bank0_pattern {*g_bank*0*}
set bank1_pattern {*g_bank*1*}
set cdf_pattern {u_cdf.*}
set cdf_orientation R0
# The derivative's CDF memory stands east of the middle, so that its pin edge and bank 0's, which
# face each other where the bank stack overlaps it, get 34 um between them and bank 1's pins 22 um
# in front of its back (floorplan record of the derivative lane). The compact lane's stands 4 um
# east, which gives bank 0's side, with two pin edges, the wider room (floorplan record of the
# compact lane).
set cdf_shift {128x64 6.0 compact 4.0}

# pins along the spine edge, west to east
set pin_layers {M5 M3}
set pin_margin 2.0
set pin_order {
    in_valid in_kind* in_data*
    in_credit busy table_valid load_fault
    rst_n core_clk scan_en scan_in* scan_out*
    pull_valid pull_stream avail0* avail1*
    word_valid word_stream word_start word_end word_count* word_tile* word_data*
}

# power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.264
set strap_pitch 4.608
set strap_offset 0.996

# routing
set signal_layers M2-M5
set clock_layers M2-M5
set route_adjustment 0.25

# scan: clock, chain count, first chain port
set scan_chains {{core_clk 20 0}}
set scan_chain_limit 500
set sync_first_stage ""

# scan chains ordered again after the clock tree (scan_order.tcl): bands of 20 rows, windows of 256
# flops, and for a link whose flops share the tree down to this many levels above the lower of them,
# a price in microns of scan wire. The price is 20 um for each hold cell that such links needed on
# average at the lane's global route, in the record of the scan order in runs/.
set scan_order_band 5.4
set scan_order_window 256
set scan_link_price {1 0.4 2 1 3 1.3 4 4 5 10.4 6 16 7 20}

# placement
set place_density 0.62
set place_keep_repairs 1

# a buffer at every switching input
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# skew limit of the tree: with 30 ps the tree came out 22 to 26 ps wide and sign-off read the
# registers 25 to 35 ps apart at SS; with 12 ps it comes out near 13 ps (record of the clock tree in
# runs/)
set clock_max_skew 12
set clock_detached_masters fakeram*
set clock_macro_buffer BUFx4_ASAP7_75t_L
set clock_gate_masters ICG*
set clock_gate_output GCLK
set clock_gate_divider u_cdf.u_ram
set clock_gate_array_reach 25
set hold_margin 6
# Setup repair of the clock tree and global route stages keeps this much in hand (ps). Without it the
# repair resizes meeting paths down to a floor of 20 to 30 ps, which detailed routing then erodes.
set setup_margin 40
# The ECO on the extracted wires repairs only ends under its margin, which lies past the stages'
# margin by what sign-off's extraction read under the flow's (1.3 ps on the lane) and a little more.
set eco_hold_margin 9

# slew kept in hand before routing, and the ports that the constraints hold constant in each mode
set slew_margin 20
set constant_ports scan_en

# The kit's delay cells, which the cell bar above leaves out, carry three times a small buffer's
# delay for its area. Hold repair alone may use them, since they drive too weakly to buffer a net.
set hold_cells {HB*xp67_ASAP7*}

# In the 1 GHz grade the CDF memory's address takes its hold cells on the write branch only: the
# read from the reorder banks is the lane's longest path, and the memory's 50 ps hold at every pin
# rules out a later clock there.
set read_segment_grades {1ghz}
set read_segment_starts {u_reorder.g_bank*.u_bank.*/rd_out*}
set read_segment_ends {u_cdf.u_ram/addr_in*}

# spare clusters (floorplan document, Spare cells): their instance prefix; the pieces of the cluster
# grid, each a box of standard-cell area between the edges named by query ({name west south east
# north columns rows}); the distance rule; and how far a cluster may stand from its grid point
set spare_prefix spare_
set spare_pieces {
    {west {core xlo} {core ylo} {u_cdf.u_ram xlo} {core yhi} 3 3}
    {east {u_cdf.u_ram xhi} {core ylo} {core xhi} {core yhi} 3 3}
    {band {u_cdf.u_ram xlo} {u_cdf.u_ram yhi} {u_cdf.u_ram xhi} {core yhi} 1 2}
}
set spare_distance 25
set spare_area_step 0.5
set spare_reach 15

# finishing
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set netlist_skip_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# The compact product (release 3.1) lays the 800 MHz lane out at 62% of a smaller outline, set on the
# grid (229 width steps, 394 rows); the settings that it changes are listed here by product and
# replace those above, which every other product keeps.
source constraints/grade.tcl
set product_settings {
    compact {
        utilization 0.62
        outline {98.928 106.380}
        place_density 0.70
    }
}
if {[dict exists $product_settings $grade]} {
    dict for {name value} [dict get $product_settings $grade] {
        set $name $value
    }
}
