source $::env(FLOW_DIR)/common.tcl

# One corner a session: with several loaded, the fast view takes the slow corner's clock to
# output. The SDC's input driver is left out, since the model would count its delay into every
# arc and the top drives these pins with its own cells.
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $::env(RESULTS_DIR)/detail_route.odb
set ::clock_tree_built 1
set ::sdc_without_driver 1
read_constraints
read_spef $::env(RESULTS_DIR)/detail_route.spef

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
