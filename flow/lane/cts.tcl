source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lane/settings.tcl
source $::env(FLOW_DIR)/clocking.tcl

read_libraries $timing_corners
read_db $::env(RESULTS_DIR)/place.odb
read_constraints

set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

set sram_clocks [detach_sram_clocks]

# In shift the vin mux passes clk_core. Its clk_core input leaves the net before the tree is
# built and goes back onto the port's own net afterwards; left on, the builder hangs it on a
# leaf, and in shift the vin registers came a whole clk_core tree later than the others.
set mux_core_pins {}
foreach iterm [[$block findInst u_vin_clock_mux.u_mux] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "clk_core" && [$iterm isInputSignal]} {
        lappend mux_core_pins $iterm
        $iterm disconnect
    }
}

# The builder may stop at the vin clock mux, an and-or gate, so the net behind it gets its own
# tree in a second call, which keeps the clk_core tree. The mux must not be copied: a copy
# would lack the clk_core input, and the delay below would reach only part of the registers.
set video_net [get_full_name [get_nets -of_objects [get_pins u_vin_clock_mux.u_mux/Y]]]
# Skew on purpose is allowed up to the lane's budget of 60 ps less a margin for routing; the
# worst paths start at late leaves and end at early ones.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -useful_skew $clock_useful_skew -no_gate_clones
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -clk_nets [list $video_net] -no_gate_clones

foreach iterm $mux_core_pins {
    $iterm connect [$block findNet clk_core]
}

attach_sram_clocks $sram_clocks $clock_buffers $sram_clock_buffer

# In shift the vin tree hangs off clk_core through the mux, about 150 ps ahead of the clk_core
# registers, and every functional path from vin to clk_core would need that much hold delay.
# A chain of buffers at the mux output brings the vin registers' mean arrival up to that of
# clk_core instead, well inside the vin insertion budget.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk_core ss]
set video_arrival [mean_clock_arrival vin ss]
puts "mean arrival at ss before the vin delay: clk_core [format %.1f $core_arrival] ps, vin [format %.1f $video_arrival] ps"
set mux_location [[[ord::get_db_block] findInst u_vin_clock_mux.u_mux] getLocation]
set x [expr {[lindex $mux_location 0] / 1000.0}]
set y [expr {[lindex $mux_location 1] / 1000.0}]
set stages 0
while {$video_arrival + $video_delay_step / 2 < $core_arrival && $stages < $video_delay_limit} {
    insert_buffer -net $video_net -buffer_cell $video_delay_cell -location [list $x $y] \
        -buffer_name vin_delay -net_name vin_delay
    incr stages
    estimate_parasitics -placement
    set video_arrival [mean_clock_arrival vin ss]
}
puts "vin delay: $stages buffers, mean arrival at ss now [format %.1f $video_arrival] ps"
detailed_placement

# port budgets now count from the built tree; hold is repaired in both modes
read_constraints {func shift}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# setup first, then hold at every corner with a small margin for the routed wires
set_opt_config -area_per_period $area_per_period
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clocks cts
save_stage cts
