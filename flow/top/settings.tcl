# floorplan
set die_height 362.16
set core_margin 1.08
set side_margin 7.0
set south_margin 8.0
set lane_channel 8.0
set macro_halo 2.0
# the buffers' pins all face west, into the gap beside the next buffer
set buffer_gap 16.0
# M5 tracks start at 0.012 um
set m5_pitch 0.048

# pins
set axi_pin_span 300.0
set east_pin_span {20.0 240.0}

# power grid
set strap_pitch 10.8
# M5 and M6 straps four and two times as close as the M7 ones: with M5 every 10.8 um the strip's
# cells dropped 6.2% at its centre (top_ir1), most of it along the 0.018 um rails between stacks
set m5_strap_pitch 2.7
set m5_strap_offset 2.0
set m6_strap_pitch 10.8
set m6_strap_offset 6.0
# M8 and M9 straps of 2 um, the deck's widest, a VDD and VSS pair every 7.2 um: with pairs of
# 1.6 um every 21.6 um the drop reached 4.57% (top-signoff-2) in a bowl over the strip's centre,
# about 30 mV from bumps 43 um apart, most of it spreading along the thin top straps (0.4 ohm a
# square); these carry 3.75 times as much metal each way
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 7.2
# straps over the buffer macros, measured from the macro edge
set buffer_strap_centre 4.18
set buffer_strap_pitch 1.35
set buffer_strap_width 0.408

# placement
set place_density 0.65
# no cells in a band above each lane, where its strip-facing pins come up
set lane_pin_band 4.0

# clock trunk: SLVT repeaters along the south margin, about 220 um apart
set timing_corners {ss tt ff}
set trunk_cell BUFx12f_ASAP7_75t_SL
# the clk_core mux in SLVT: its and-or gate took 48 ps at SS in RVT (top-route-18, flat)
set core_mux_cell AO22x2_ASAP7_75t_SL
# The trunk runs east and west on M8 at its minimum width, below the first M8 strap of the
# grid, and north and south on M7. By the kit's extraction rules a 139 um M8 wire has 1,195 to
# 1,364 ohm and 8.7 fF, against 1,666 to 1,804 ohm and 13.3 fF on M6, and with the kit's
# BUFx12f tables a stage takes least time per micron at about 220 to 250 um there (0.196 ps/um
# at 220, against 0.284 on M6 at 140). Wider M6 wires are no way out: the rules file has one
# width a layer, so the sign-off's extraction takes a 0.16 um wire at the minimum width's
# resistance, where the router's takes it at a quarter (top-route-21).
set trunk_spacing 220.0
set trunk_layers M7-M8
set trunk_y 4.0
set scan_trunk_y 2.0
set strip_tap_gap 3.0
# slew at the lane pins, at which the lane view's clock latency is read
set trunk_slew 30.0
# Trunk wires at twice the minimum spacing, at the minimum width. A rule's width must be one of
# the layer's LEF58_WIDTHTABLE (M6 and M7: 0.032, 0.16, 0.288, ...), or the router draws the
# wire at the minimum and marks it TAPER: the rules of two and four times the width of
# top-routes 17 to 20 gave minimum-width trunks.
set trunk_ndr_spacing 2

# clock trees and hold
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 40
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set strip_delay_cell BUFx2_ASAP7_75t_R
set strip_delay_step 20.0
set strip_delay_limit 16
# Delay buffers at the strip tap, a count read from a routed run; empty, the placement estimate
# sets them. With the trunk on M8 that estimate gave three, and the global routes then put the
# strip registers 160 ps after the lanes' (top-route-22).
set strip_delay_buffers 0
set hold_margin 6
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# 8 ps since top-route-25 (was 5): sign-off read hold 6.4 ps under this flow's extraction at
# one end in shift at FF (top-slack-24). That end stayed 0.6 ps short at 8 ps too, and the
# routed stage's hold ECO mends it (detail_route.tcl).
set routed_hold_margin 8
# sign-off read setup 6 ps below the flow's extraction at one end (top-route-18)
set routed_setup_margin 10

# repairs
set scan_enable_slew_margin 20
# every port but the scan controls and the clocks, which have trees of their own; pclk meets
# its mux far from the east edge
set buffered_ports {pclk rst_* vin*_data* axi_* apb_* scan_in* scan_out*}
# The APB and AXI inputs missed shift hold at FF by up to 6.5 ps at sign-off (top-signoff-1)
set lane_scan_inputs {}
for {set chain 0} {$chain < 64} {incr chain} { lappend lane_scan_inputs "scan_in\[$chain\]" }
set top_scan_inputs {}
for {set chain 64} {$chain < 72} {incr chain} { lappend top_scan_inputs "scan_in\[$chain\]" }
# The top's own chains 64 to 71 keep 20 ps: in func they are bound by one clk_core period from
# the east pins, which scan_in[67] and scan_in[66] missed by 9.6 and 5.9 ps with 50 ps of hold
# buffers (top-signoff-2)
set shift_input_hold_margin [list \
    $lane_scan_inputs 50 \
    $top_scan_inputs 20 \
    {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} 10 \
    {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid} 10 \
]
set port_buffer_cell BUFx4f_ASAP7_75t_R
# delay cells ahead of the lane pins of the chains that start in the lane's video domain
set lane_video_chains {1 2 3 4}
set lane_scan_delay_cells {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# lane outputs into the strip, each buffered at its pin
set lane_output_pattern {^(mreq_|mret_|mwr_|csr_r)}
set area_per_period 20

# routing
# The top uses about 5% of its tracks, all at the lanes' north edges, where every lane pin
# comes up into the strip; a larger reserve left edges over the reserve with free tracks.
set route_adjustment 0.05
set strip_layer_adjustment 0.0
# fillers of every threshold voltage, since each row segment takes the implant of its neighbours
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
