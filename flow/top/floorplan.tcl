source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

# die: eight lanes side by side with narrow channels, the strip above them
set lane_master [$db findMaster ids_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set die_width [expr {2 * $side_margin + 8 * $lane_width + 7 * $lane_channel}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros and lanes are let snap onto the routing grid, a few nm from the place asked for, so
# that their pins stand on the router's tracks.

# lanes 0 to 7 west to east along the south edge, above their video pins
set lane 0
foreach name [instances_of ids_lane] {
    set x [expr {$side_margin + $lane * ($lane_width + $lane_channel)}]
    place_macro -macro_name $name -location [list $x $south_margin] -orientation R0
    incr lane
}
set lanes_top [expr {$south_margin + $lane_height}]

# read-return and write buffers in one row against the north edge under the AXI port, pins west
set buffers [instances_of fakeregfile_128x64]
set buffer_master [$db findMaster fakeregfile_128x64]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]
set row_width [expr {[llength $buffers] * ($buffer_width + $buffer_gap) - $buffer_gap}]
set x [expr {($die_width - $row_width) / 2}]
# Each buffer's west edge stands half an M5 pitch off the M5 tracks. With a track over its
# pin column, the router reached all 212 pins from that one track and left hundreds of markers.
foreach name $buffers {
    set edge [expr {floor($x / $m5_pitch) * $m5_pitch + $m5_pitch / 2}]
    place_macro -macro_name $name -location [list $edge [expr {$core_top - $buffer_height}]] -orientation R0
    set x [expr {$x + $buffer_width + $buffer_gap}]
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/top/pdn.tcl

# pins: AXI and clk_fab north at the middle, APB, pclk and the top's own scan east, video and
# the lane's scan chains under each lane, clk_core at the south-west corner; rst_core_n at the
# middle of the south edge, so that its bound of one clk_core period reaches both end lanes.
# A lane's chains leave the east pins because in func they keep a bound of one clk_core period,
# which 1.3 mm of strip to lane 0 cannot meet; from under the lane they cross it on M7.
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    return $names
}
set middle [expr {$die_width / 2}]
set axi_pins [concat [port_names axi_*] [port_names clk_fab] [port_names rst_fab_n]]
set_io_pin_constraint -pin_names $axi_pins \
    -region top:[expr {$middle - $axi_pin_span / 2}]-[expr {$middle + $axi_pin_span / 2}]
set top_scan_pins [concat [port_names scan_mode] [port_names scan_en] [port_names scan_clk]]
for {set chain 64} {$chain < 72} {incr chain} {
    lappend top_scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set east_pins [concat [port_names apb_*] [port_names pclk] [port_names rst_apb_n] $top_scan_pins]
set_io_pin_constraint -pin_names $east_pins -region right:[join $east_pin_span -]
for {set lane 0} {$lane < 8} {incr lane} {
    set x [expr {$side_margin + $lane * ($lane_width + $lane_channel)}]
    set lane_scan_pins {}
    for {set chain [expr {8 * $lane}]} {$chain < 8 * $lane + 8} {incr chain} {
        lappend lane_scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -pin_names [concat [port_names vin${lane}_*] [port_names rst_vin${lane}_n] $lane_scan_pins] \
        -region bottom:[expr {$x + 10}]-[expr {$x + $lane_width - 10}]
}
place_pin -pin_name clk_core -layer M4 -location [list 0 [expr {$south_margin / 2}]] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

source $::env(FLOW_DIR)/scan_swap.tcl

save_stage floorplan
