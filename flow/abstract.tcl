source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(RESULTS_DIR)/detail_route.odb

# abstract for the top: pins, supply pins on M6 and every used layer blocked over the lane
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/ids_lane.lef
