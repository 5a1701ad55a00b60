# times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

# clocks
set core_period 673.4
set fab_period 1000.0
set apb_period 10000.0
set vin_period 13468.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
create_clock -name pclk -period $apb_period [get_ports pclk]
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name vin$lane -period $vin_period [get_ports vin${lane}_clk]
}
foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
}
set_clock_uncertainty -hold 8 [all_clocks]

# clock muxes select the mission clocks and reset bypasses are off
set_case_analysis 0 [get_ports scan_mode]
# scan flops take their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the buffer macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
if {![info exists ::sdc_without_driver] || !$::sdc_without_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# video inputs
for {set lane 0} {$lane < 8} {incr lane} {
    set video_outside [at_mean_arrival vin$lane]
    set_input_delay {*}$video_outside -max 6000 [get_ports vin${lane}_data[*]]
    set_input_delay {*}$video_outside -min 0 [get_ports vin${lane}_data[*]]
}

# AXI master
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set fab_outside [at_mean_arrival clk_fab]
set_input_delay {*}$fab_outside -max 400 $axi_inputs
set_input_delay {*}$fab_outside -min 0 $axi_inputs
set_output_delay {*}$fab_outside -max 400 $axi_outputs
set_output_delay {*}$fab_outside -min 0 $axi_outputs

# APB slave
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan inputs carry no functional data in this mode and have no budget in it, so they are
# bounded like asynchronous inputs; shift mode times them against scan_clk
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# scan outputs likewise, now that each lane's chains end by the pins under it
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# resets: asserted asynchronously and released through the reset synchronizers of each level,
# so only a bound on the recovery path is kept
set resets [get_ports {rst_core_n rst_fab_n rst_apb_n rst_vin*_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# crossings between clk_core and clk_fab: Gray pointers of the read-return and write buffers and
# of the request FIFOs, and the reset synchronizers; each lands on a two-flop synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# crossings between pclk and clk_core: the csr request and acknowledge, whose address and data
# are held stable from the request to the acknowledge, and the lane enables
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# crossings between pclk and clk_fab: the AXI error flags into the interrupt status, each bit a
# request and acknowledge handshake through synchronizers, and the reset state of each domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_fab]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks pclk]
