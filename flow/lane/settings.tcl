# floorplan
set die_width 158.16
set die_height 250.8
set core_margin 1.08
set macro_halo 2.0
set window_gap 3.0
# between stacked window macros: abutted, the lowest pin of a macro has no room from the one below
set window_stack_gap 0.48
set history_pitch 38.0
set history_offset 12.0
set fifo_x 70.0
set vector_gap 3.0

# pins
set north_pin_span {20.0 138.0}
set video_pin_span {40.0 68.0}
set scan_pin_span {90.0 150.0}

# power grid
set m5_strap_pitch 1.35
set m5_strap_width 0.12
set m6_strap_pitch 2.7
set m6_strap_width 0.288
set centred_sram_straps {fakeram7_64x28 7.315 fakeregfile_64x64 4.18}
set centred_strap_pitch 1.35
set centred_strap_width 0.408

# placement; the video registers stay under this height, with margin to the 30 um limit
set place_density 0.70
set video_band_height 27.0

# clock tree and hold
set timing_corners {ss tt ff}
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 55
set clock_useful_skew 30
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set video_delay_cell BUFx2_ASAP7_75t_R
set video_delay_step 20.0
set video_delay_limit 16
set hold_margin 6

# repairs: cell area is cheap against the period here, with rows about 68% full
set area_per_period 20

# routing
set route_adjustment 0.15
# fillers of every threshold voltage, since each row segment takes the implant of its neighbours
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# clock budgets in the lane, in ps at every corner: insertion from the lane's pin to any register,
# and skew, which the specification bounds for clk_core alone; in shift the test clock takes the
# clk_core tree and, through the mux, the vin tree
set clock_budgets {
    func {clk_core {280 60} vin {380 none}}
    shift {scan_clk {280 60}}
}

# repairs
set scan_enable_slew_margin 20
# Every strip-facing output gets a buffer at its pin. The read data of the csr bus met a long
# wire at the top (0.325 ns of slew at SS, top-whole-1). The other outputs were driven from deep
# in the lane: the lane view gave mreq_addr[17] 31.9 fF of its own wire and 280 ps of slew at no
# load, so the top's sign-off failed the slew limit at that pin of every lane (331.5 ps against
# 320, top-signoff-5) and setup on lane outputs into the arbiter (-8.9 ps), where the top had put
# three repeaters between the pin and its buffer 5 um away.
set buffered_ports {rst_core_n rst_vin_n csr_rdata* csr_rvalid mreq_valid mreq_write mreq_addr*
    mreq_beats* mreq_strb* mret_pull mwr_valid mwr_data* mwr_last}
set shift_input_hold_margin {}
set port_buffer_cell BUFx4f_ASAP7_75t_R
