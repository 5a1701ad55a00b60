source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries
read_db $::env(RESULTS_DIR)/floorplan.odb
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Cells are kept out of a band above each lane's north edge. Packed against the lane pins,
# repeaters and hold buffers left the router thousands of markers there.
set block [ord::get_db_block]
set band [expr {round($lane_pin_band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ids_lane"} continue
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]]
    # soft, since the taps of those rows stand there already
    $blockage setSoft
}

global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location, before repair buffers the new nets
source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
repair_design_and_scan_enable
buffer_port_nets $buffered_ports $port_buffer_cell
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
