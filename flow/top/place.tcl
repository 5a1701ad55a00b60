source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries
read_db $::env(RESULTS_DIR)/floorplan.odb
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
