# floorplan
# 62% with the lanes' whole footprints: eight lanes of 158.16 x 250.8 um, the buffers and the
# strip's cells, over a core 1,333 um wide
set die_height 400.0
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
# Signal wires are estimated at M4 along x and M5 along y until global routing. The router put
# 59% of the top's wire on M4 and M6 and 17% on M3 and M5 (top-route-37), and global routes read
# the long wires between the strip and lanes 0 and 7 19 to 25 ps faster than the kit's one figure
# for all signal wires, which is close to M3's; with it the clock tree stage failed
# setup on two such wires, by 12.9 and 2.9 ps (top-route-40).
set signal_estimate_layers {M4 M5}
# no cells in a band above each lane, where its strip-facing pins come up
set lane_pin_band 4.0

# clock trunk: SLVT repeaters along the south margin
set timing_corners {ss tt ff}
set trunk_cell BUFx12f_ASAP7_75t_SL
# the clk_core mux in SLVT: its and-or gate took 48 ps at SS in RVT (top-route-18, flat)
set core_mux_cell AO22x2_ASAP7_75t_SL
# the clk_fab mux, east of the strip tap in the channel between lanes 3 and 4
set fab_mux_offset 2.0
# the pclk mux, west of the strip tap
set apb_mux_offset 2.0
# The trunk runs east and west on M6 at its minimum width and north on M7. A stage of BUFx12f
# and minimum-width M6, as the kit's extraction rules give that wire, takes 0.255, 0.251 and
# 0.253 ps/um at SS for 140, 180 and 220 um; 170 um keeps the slew at the next repeater near
# 24 ps. Wider wires gain nothing: the rules file has one width a layer.
set trunk_spacing 170.0
set trunk_layers M6-M7
set trunk_wire_rc {0.0125 0.0957}
set trunk_y 4.0
set scan_trunk_y 2.0
set strip_tap_gap 3.0
# slew at the lane pins, at which the lane view's clock latency is read
set trunk_slew 30.0
# Trunk wires at twice the minimum spacing, at the minimum width. A rule's width must be one of
# the layer's LEF58_WIDTHTABLE (M6 and M7: 0.032, 0.16, 0.288, ...), or the router draws the
# wire at the minimum and marks it TAPER.
set trunk_ndr_spacing 2
# lane taps and their delay cells; the step is set above a delay cell's own so that the first
# round falls short and the next ones add, since cells once placed are not taken out again
set lane_tap_cell BUFx4f_ASAP7_75t_SL
set lane_delay_cell BUFx4f_ASAP7_75t_SL
set lane_delay_step 20.0

# clock trees and hold
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 40
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set strip_delay_cell BUFx2_ASAP7_75t_R
set strip_delay_step 20.0
set strip_delay_limit 16
# Delay buffers at the strip tap, a count read from a routed run; empty, the placement estimate
# sets them. That estimate prices the trunk at M5's resistance, so the lanes seem late: it gave
# three, and the global routes then put the strip registers 160 ps after the lanes'
# (top-route-22).
set strip_delay_buffers 0
set hold_margin 6
# Hold repair's delay cells, in RVT. Named in LVT, hold repair took none of them and built hold
# from BUFx2 and BUFx4 RVT cells (top-route-34, reason not found), and hold buffers took 8.31% of
# the cell area, over the 7% limit. With RVT HB cells they took 5.35% (top-route-37), and the only
# miss was flat setup at axi_wstrb, then a gate after the W valid register, where HB cells sat
# both ahead of the gate and behind it; the strobe is now a register of its own, and hold
# buffers take 4.52% (top-route-45). The kit's tables give an HB cell's delay at SS as 1.97
# times that at FF in RVT and 1.78 times in LVT.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# 8 ps since top-route-25 (was 5): sign-off read hold 6.4 ps under this flow's extraction at
# one end in shift at FF (top-slack-24). That end stayed 0.6 ps short at 8 ps too, and the
# routed stage's hold ECO mends such ends (detail_route.tcl).
set routed_hold_margin 8
# ends whose last delay cell the routed stage's ECO enlarges; none on this floorplan yet
set hold_eco_pins {}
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
# The top's own chains 64 to 71 keep 5 ps: in func they are bound by one clk_core period from
# the east pins, which scan_in[67] and scan_in[66] missed by 9.6 and 5.9 ps with 50 ps of hold
# buffers (top-signoff-2), and scan_in[68] by 4.8 ps with 20 ps (top-signoff-7), where the FF
# view left 54 to 68 ps of shift hold at those inputs. The lane scan inputs keep 10 ps beside
# their fixed delay chains: with 50 ps, hold repair put HB3xp67 and HB4xp67 cells on chains of
# lanes 4 to 7 and ahead of their port buffers, where the FF view then showed 94 ps and more, and
# those cells took 185 ps at SS on lane 7's chain 6, whose func bound failed by 43.5 ps (flat,
# top-route-31).
set shift_input_hold_margin [list \
    $lane_scan_inputs 10 \
    $top_scan_inputs 5 \
    {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} 10 \
    {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid} 10 \
]
set port_buffer_cell BUFx4f_ASAP7_75t_R
# Delay cells ahead of every lane scan input. In shift these inputs need about 190 ps of hold
# delay at FF against the lane view's hold arcs, and in func they are bound by one clk_core
# period at SS. Built by hold repair from HB4xp67 cells, which are 3.2 times slower at SS than at
# FF, the delay took 590 ps at SS and broke that bound by 92 ps (flat, top-route-27); BUFx2 cells
# are 2.1 times slower. Eighteen of them (top-route-30) took 528 ps at SS, 58.5 ps over the func
# bound (flat), and left 150 ps of shift hold at FF at lane 7's inputs, the least, both flat and
# against the lane's FF view; each cell is about 29 ps at SS and 10.7 ps at FF. Twelve should leave
# about 115 ps of the bound and 85 ps of hold.
set lane_scan_chains {0 1 2 3 4 5 6 7}
set lane_scan_delay_cells [lrepeat 12 BUFx2_ASAP7_75t_R]
# Delay cells behind every lane scan output (place.tcl): four give about 92 ps at FF and 209 ps at
# SS on lane 0's scan_out[6], which needed 76 ps of hold with 234 ps of its func bound left
# (top-route-38).
set lane_scan_output_delay_cells [lrepeat 4 BUFx2_ASAP7_75t_L]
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
