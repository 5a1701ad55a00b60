source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(RESULTS_DIR)/detail_route.odb

# abstract for the level above: pins, supply pins and every used layer blocked over the block
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
