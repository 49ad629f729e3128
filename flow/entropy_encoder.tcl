set design entropy_encoder

# cells: the clock inverters (CKINVDC) are clock-tree cells and kept out of data repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DH* DL* CKINVDC*}

# floorplan: two rows of three lanes with the spine between them, channels between the columns,
# strips on the west, east and north
set lane_cell encoder_lane
set lane_rows {{u_lane3 u_lane4 u_lane5} {u_lane0 u_lane1 u_lane2}}
set spine_rows 37
set channel_width 8.208
set strip_width 9.936
set north_strip_rows 15
set macro_halo 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# unit regions for registers, with the names they take and those they leave out: the strips and
# the north strip. The placer keeps every other cell out of a region, so the ack queue, the merger
# and the egress FIFO's pointers, which serve both ends of the spine, are left to it. Each strip
# region is centred on the spine, with the height given here.
set regions {
    {west_strip {u_ingress_parser.* u_lane_dispatch.head_*} {u_ingress_parser.ack_*}}
    {east_strip {u_egress_fifo.storage* u_egress_slice.*} {}}
    {north_strip {u_core_reset_sync.* u_fabric_reset_sync.*} {}}
}
set strip_region_height {west_strip 110 east_strip 230}

# bus stages: register name and the third of the spine that holds it, and the spine rows, counted
# from its south edge, for the bits of the south and the north pins
set bus_stages {{u_bus_pipe.west_stage 0} {u_bus_pipe.bus_out 2}}
set bus_rows_south {9 15}
set bus_rows_north {21 27}
set bus_repeater_cells {INVx4_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# the bus flops drive up to 220 um of wire each, so they take the strongest plain flop whose scan
# twin the swap finds
set bus_flop_cell DFFHQNx3_ASAP7_75t_R

# rows held for repeaters: a band along the middle of the spine and of each channel
set repeater_band 1.08

# pins: west and east on the horizontal layers, north on the vertical ones, south to north
# and west to east
set side_layers {{left {M4 M6}} {right {M4 M6}} {top {M5 M7}}}
set pin_margin 1.0
set pin_plan {
    {left {bus_in[0-255] npu_* bus_in[256-511]}}
    {right {bus_out[0-255] egress_* bus_out[256-511]}}
    {top {scan_in[0-19] scan_out[0-19] scan_in[60-79] scan_out[60-79]
          core_clk core_rst_n scan_en scan_in[120-127] scan_out[120-127]
          scan_in[20-39] scan_out[20-39] scan_in[80-99] scan_out[80-99]
          fabric_clk fabric_rst_n scan_in[128-135] scan_out[128-135]
          scan_in[40-59] scan_out[40-59] scan_in[100-119] scan_out[100-119]}}
}

# power grid: rails, M5 straps in the top's own rows, M6 and M7 straps over the lanes, M8 and M9
# for power only
set rail_width 0.018
set straps {
    {M5 0.12 0.072 2.4 0.6}
    {M6 0.288 0.096 5.4 0.5}
    {M7 0.544 0.192 10.8 1.0}
    {M8 2.0 1.0 6.0 1.0}
    {M9 2.0 1.0 6.0 1.0}
}
set cut_pitches {{M6 M7 0.078} {M8 M9 0.114}}
set supply_pin_layer M9
set lane_supply_layer M5
set lane_strap_layer M6

# routing
set signal_layers M2-M7
set clock_layers M2-M7

# scan: clock, chain count, first chain port
set scan_chains {{core_clk 12 120} {fabric_clk 4 132}}
set scan_chain_limit 500
set sync_first_stage {*first_stage* *reset_sync.stage?0?*}

# scan chains ordered again after the clock tree, as in the lane, with the lane's prices
set scan_order_band 5.4
set scan_order_window 256
set scan_link_price {1 0.4 2 1 3 1.3 4 4 5 10.4 6 16 7 20}

# placement
set place_density 0.70

# The placer's own repairs during timing-driven placement put 4,022 buffers on 2,286 nets of the
# top (scan_en, ports, flops and logic alike, one or two a net) while its worst slack stood at
# +106 ps. None of them is kept: the repairs after placement add those that limits and timing need.
set place_keep_repairs 0

# a buffer at each port that meets logic
set port_buffer BUFx4_ASAP7_75t_R

# clock tree: LVT buffers, wires estimated as on M5, skew bounded so that port registers stay near
# the mean arrival
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 60

# arrays of clock gates gathered at the centres of their registers
set clock_gate_masters ICG*
set clock_gate_output GCLK
set clock_gate_array_reach 25
set hold_margin 10
# the ECO's hold margin, past the stages' one as in the lane
set eco_hold_margin 13

# buffers that a lane's clock pin may get, to bring its registers to the top's mean arrival
set lane_clock_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
    BUFx12f_ASAP7_75t_R}

# Slew kept in hand before routing, also on scan_en, which is constant in both modes, so the
# repairs on the routed top do not see it again.
set slew_margin 20
set constant_ports {scan_en}

# spare clusters (floorplan document, Spare cells), as in the lane: the strips and channels in
# columns of clusters, the spine and the north strip in rows; the bus stages' landing rows are kept
# free of them
set spare_prefix spare_
set spare_pieces {
    {west_strip {core xlo} {core ylo} {u_lane0 xlo} {core yhi} 1 4}
    {channel_1 {u_lane0 xhi} {core ylo} {u_lane1 xlo} {u_lane3 yhi} 1 4}
    {channel_2 {u_lane1 xhi} {core ylo} {u_lane2 xlo} {u_lane3 yhi} 1 4}
    {east_strip {u_lane2 xhi} {core ylo} {core xhi} {core yhi} 1 4}
    {spine {u_lane0 xlo} {u_lane0 yhi} {u_lane2 xhi} {u_lane3 ylo} 3 1}
    {north_strip {core xlo} {u_lane3 yhi} {core xhi} {core yhi} 5 1}
}
set spare_keepout_rows [list [list {u_lane0 yhi} {*}$bus_rows_south] [list {u_lane0 yhi} {*}$bus_rows_north]]
set spare_distance 40
set spare_area_step 0.5
set spare_reach 20

# global routing: a share of every layer held back for the detailed router
set route_adjustment 0.2

# finishing: fillers, and the cells that the netlist leaves out
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set netlist_skip_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# The compact product (release 3.1) lays the 800 MHz top out on the die that the compact lane gives
# (333.072 x 226.800 um). The east strip's region, 230 um high and centred on the spine, would pass
# the die's south edge by 3.6 um and overlap the north strip's region there, so it takes 216 um. The
# settings that it changes are listed here by product and replace those above, which every other
# product keeps.
source constraints/grade.tcl
set product_settings {
    compact {
        strip_region_height {west_strip 110 east_strip 216}
    }
}
if {[dict exists $product_settings $grade]} {
    dict for {name value} [dict get $product_settings $grade] {
        set $name $value
    }
}
