# times in ps, capacitance in fF

source /opt/signoff/sdc.tcl

# clocks: the test clock reaches every register through the clk_core, clk_fab and pclk muxes
set scan_period 10000.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clock muxes select the test clock and resets are held released
set_case_analysis 1 [get_ports scan_mode]
# scan flops shift and clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# the lanes' vin muxes select the test clock, so the video clocks are held low in this mode
set_case_analysis 0 [get_ports vin*_clk]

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

# every data port is timed against the test clock, 5 ns outside
set resets [get_ports {rst_core_n rst_fab_n rst_apb_n rst_vin*_n}]
set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk_core|clk_fab|pclk|scan_clk|vin\d+_clk|rst_\w+_n|scan_mode|scan_en)$} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# resets are held released by scan_mode in this mode, but each port still reaches its
# synchronizers' asynchronous pins; only a bound on that path is kept
set_max_delay 673.4 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
