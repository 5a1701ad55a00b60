read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
read_liberty $::env(GATE_INVBUF_LIB)
read_verilog tests/gate/two_flops.v
link_design two_flops

create_clock -name clk -period $::env(GATE_PERIOD_PS) [get_ports clk]
# GATE_UNTIMED=1 leaves the input without a delay, so the path into the first register is not timed
if {![info exists ::env(GATE_UNTIMED)] || $::env(GATE_UNTIMED) != 1} {
    set_input_delay 20 -clock clk [get_ports d]
}
set_output_delay 0 -clock clk [get_ports q]
report_worst_slack -max
report_worst_slack -min
