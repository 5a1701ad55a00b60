source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries $timing_corners
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints {func shift}
# Estimates on the global routes foretell the kit's extraction. By the layers' own values they put
# the strip's clock 80 to 91 ps later than the routed extraction did (top-route-37, top-route-43),
# and hold repair here then padded paths from the lanes into the strip that the extraction found up
# to 82.8 ps short of setup (top-route-43).
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $route_adjustment
set_global_routing_layer_adjustment M6 $strip_layer_adjustment

# Overflow is accepted here so that the database and the congestion report are written; the
# stage fails at its end if any is left.
file delete $::env(REPORTS_DIR)/global_route.congestion.rpt
global_route_counted -congestion_report_file $::env(REPORTS_DIR)/global_route.congestion.rpt -allow_congestion

# repair on the global routes, which are updated where cells change
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_and_scan_enable
set_opt_config -area_per_period $area_per_period
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
global_route_counted -end_incremental

# The routes that the repair's changes needed left lane 7's write-data captures 2.2 ps short of
# setup (top-route-44). A last pass on the updated routes only sizes cells, so it adds no delay
# cells and takes out none.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap -sequence size
detailed_placement
global_route_counted -end_incremental

# ASAP7 has no antenna rules, so this finds nothing; it stays for a kit that has them
check_antennas -report_file $::env(REPORTS_DIR)/global_route.antenna.rpt

estimate_parasitics -global_routing
report_stage global_route
report_clocks global_route
save_stage global_route
report_overflow
