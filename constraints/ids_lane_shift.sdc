# times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

# clocks: the test clock enters on clk_core, and the vin mux selects clk_core in this mode
set scan_period 10000.0
create_clock -name scan_clk -period $scan_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clock muxes select the test clock and resets are held released
set_case_analysis 1 [get_ports scan_mode]
# scan flops shift and clock gates are held open
set_case_analysis 1 [get_ports scan_en]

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

set scan_outside [at_mean_arrival scan_clk]

# strip-facing ports: 40% of the test period outside the lane
set strip_budget [expr {0.4 * $scan_period}]
set strip_inputs [get_ports {mreq_ready mret_valid mret_data[*] mwr_ready mdone_valid mflush csr_valid csr_write csr_addr[*] csr_wdata[*]}]
set strip_outputs [get_ports {mreq_valid mreq_write mreq_addr[*] mreq_beats[*] mreq_strb[*] mret_pull mwr_valid mwr_data[*] mwr_last csr_rvalid csr_rdata[*]}]
set_input_delay {*}$scan_outside -max $strip_budget $strip_inputs
set_input_delay {*}$scan_outside -min 0 $strip_inputs
set_output_delay {*}$scan_outside -max $strip_budget $strip_outputs
set_output_delay {*}$scan_outside -min 0 $strip_outputs

# video port: the top's 5 ns for every port in shift, plus its port buffer and wire
set video_budget [expr {5000.0 + 50.0}]
set_input_delay {*}$scan_outside -max $video_budget [get_ports {vin_data[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {vin_data[*]}]

# scan ports: the top's 5 ns plus up to 500 ps of repeated wire between the east pins and this lane
set scan_budget [expr {5000.0 + 500.0}]
set_input_delay {*}$scan_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# resets are held released by scan_mode in this mode, but the port still reaches the
# synchronizers' asynchronous pins; only a bound on that path is kept
set_max_delay 673.4 -ignore_clock_latency -from [get_ports {rst_core_n rst_vin_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_vin_n}]
