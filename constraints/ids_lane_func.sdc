# times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

# clocks
set core_period 673.4
set vin_period 13468.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name vin -period $vin_period [get_ports vin_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $vin_period}] [get_clocks vin]
set_clock_uncertainty -hold 8 [all_clocks]

# clock muxes select the mission clocks and reset bypasses are off
set_case_analysis 0 [get_ports scan_mode]
# scan flops take their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros have a typical view only
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_64x28 fakeregfile_64x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# drivers and loads
if {![info exists ::sdc_without_driver] || !$::sdc_without_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# strip-facing ports, and the scan ports, which are idle in this mode
set strip_budget [expr {0.4 * $core_period}]
set strip_inputs [get_ports {mreq_ready mret_valid mret_data[*] mwr_ready mdone_valid mflush csr_valid csr_write csr_addr[*] csr_wdata[*] scan_in[*]}]
set strip_outputs [get_ports {mreq_valid mreq_write mreq_addr[*] mreq_beats[*] mreq_strb[*] mret_pull mwr_valid mwr_data[*] mwr_last csr_rvalid csr_rdata[*] scan_out[*]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max $strip_budget $strip_inputs
set_input_delay {*}$core_outside -min 0 $strip_inputs
set_output_delay {*}$core_outside -max $strip_budget $strip_outputs
set_output_delay {*}$core_outside -min 0 $strip_outputs

# video port: the top's 6.0 ns plus its port buffer and wire to the lane pin
# The top passes data and clock straight from its pins, so both ends count from the clock at the
# lane's pin and the lane makes up its own tree's latency. The budget's end therefore stands the
# tree's latency later, bounded here by 0.3 ns (vin insertion is 0.25 ns at SS). Counted from the
# mean arrival, the hold end was 1,280 hold buffers at the top. A delay with no reference pin
# beside one with a reference takes the reference away from both.
set video_budget [expr {6000.0 + 50.0}]
set vin_latency_bound 300.0
set_input_delay -clock vin -max [expr {$video_budget + $vin_latency_bound}] [get_ports {vin_data[*]}]
set_input_delay -clock vin -min 0 [get_ports {vin_data[*]}]

# resets: asserted asynchronously and released through the reset synchronizers, so only a bound
# on the recovery path is kept
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_vin_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_vin_n}]

# crossings: vin to clk_core by the input FIFO's Gray pointers and the reset synchronizer, clk_core
# to vin by the read pointer, the configuration enable and the reset synchronizer; every one lands
# on a two-flop synchronizer, so the delay is bounded to one clk_core period and hold is not checked
set_max_delay $core_period -ignore_clock_latency -from [get_clocks vin] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks vin] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks vin]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks vin]
