source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lane/settings.tcl

read_libraries
read_db $::env(RESULTS_DIR)/floorplan.odb
read_constraints

set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# The video registers are held in a band along the south edge, by the video pins, so that the
# top's port paths to them stay short. Their logic is free to follow them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set video_region [odb::dbRegion_create $block video_band]
odb::dbBox_create $video_region [$core xMin] [$core yMin] [$core xMax] [expr {round($video_band_height * $dbu)}]
$video_region setRegionType INCLUSIVE
set video_group [odb::dbGroup_create $video_region video_band]
foreach register [get_cells [all_registers -clock vin]] {
    $video_group addInst [$block findInst [get_full_name $register]]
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
report_band_registers vin $video_band_height

estimate_parasitics -placement
report_stage place
save_stage place
