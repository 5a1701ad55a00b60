source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries $timing_corners
read_db $::env(RESULTS_DIR)/global_route.odb
set ::clock_tree_built 1
read_constraints {func shift}
set_routing_layers -signal M2-M7 -clock M4-M7

# Fillers go in ahead of the router, so that it sees their rails; decaps placed after routing
# can break spacing to the wires.
filler_placement $filler_cells
check_placement -verbose

set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route -output_drc $::env(REPORTS_DIR)/detail_route.drc.rpt {*}$route_options -verbose 1
check_wiring
save_stage detail_route

# repair on extracted wires; the timer sees an extraction only once it is read back. Sign-off
# read a few ends up to 4 ps worse than this extraction (top-whole-1), hence the margins.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -hold_margin $routed_hold_margin -repair_args [list -skip_pin_swap -setup_margin $routed_setup_margin] \
    -extract_args [list -ext_model_file $rules] \
    -route_args $route_options
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/detail_route.spef
read_spef $::env(RESULTS_DIR)/detail_route.spef

report_stage detail_route
report_clocks detail_route
save_stage detail_route
