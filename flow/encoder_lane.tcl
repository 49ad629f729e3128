set design encoder_lane

# cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DH* DL*}

# floorplan
set utilization 0.54
set aspect_ratio [expr {104.0 / 98.0}]
set width_step 0.432
set macro_halo 2.0
set stack_gap 0.288
set row_min_width 14.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set bank0_pattern {*g_bank*0*}
set bank1_pattern {*g_bank*1*}
set cdf_pattern {u_cdf.*}
set cdf_placement between
set cdf_orientation R0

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

# scan: clock, chain count, first chain port
set scan_chains {{core_clk 20 0}}
set scan_chain_limit 500
set sync_first_stage ""

# placement
set place_density 0.62
