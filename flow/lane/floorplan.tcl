source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lane/settings.tcl

read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints

# die and rows
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# the core as the rows and sites snapped it
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

# Macros are let snap onto the routing grid, a few nm from the place asked for: a macro put
# exactly leaves its M4 pins off the tracks, and the router finds no access point to them.

# search window: field n-1 west and mirrored, field n+1 east, both columns against the north
# edge with their pins facing the matcher between them
set window [macros_of fakeram7_128x64]
set window_height 21.6
set window_width 16.72
set index 0
foreach name $window {
    set row [expr {$index % 4}]
    set y [expr {$core_top - ($row + 1) * $window_height - $row * $window_stack_gap}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $core_left $y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list [expr {$core_right - $window_width}] $y] -orientation R0
    }
    incr index
}
set window_bottom [expr {$core_top - 4 * $window_height - 3 * $window_stack_gap}]

# line history: a row across the lane under the window, a routing gap west of each macro at its pins
set history [macros_of fakeram_256x64]
set history_top [expr {$window_bottom - $window_gap}]
set history_bottom [expr {$history_top - 42.0}]
set x [expr {$core_left + $history_offset}]
foreach name $history {
    place_macro -macro_name $name -location [list $x $history_bottom] -orientation R0
    set x [expr {$x + $history_pitch}]
}

# input FIFO on the south edge, pins facing the video pins to its west
foreach name [macros_of fakeregfile_64x64] {
    place_macro -macro_name $name -location [list $fifo_x $core_bottom] -orientation R0
}

# vector rows in the south-east corner, under the filters and beside the median
set vector_width 14.63
set vector_height 6.0
set column 0
set row 0
foreach name [macros_of fakeram7_64x28] {
    set x [expr {$core_right - (2 - $column) * ($vector_width + $vector_gap) + $vector_gap}]
    set y [expr {$core_bottom + $row * ($vector_height + $vector_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    incr column
    if {$column == 2} { set column 0; incr row }
}

# taps, with rows kept clear of the macros' edges
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/lane/pdn.tcl

# pins: video, clocks, resets and scan chains south, strip-facing ports north; the chains face
# the top's scan pins under the lane, since in func their paths keep one clk_core period
set south_pins {}
foreach pattern {vin_data* rst_vin_n rst_core_n} {
    foreach port [get_ports $pattern] { lappend south_pins [get_full_name $port] }
}
set scan_pins {}
foreach pattern {scan_in* scan_out* scan_mode scan_en} {
    foreach port [get_ports $pattern] { lappend scan_pins [get_full_name $port] }
}
set north_pins {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[regexp {^(mreq_|mret_|mwr_|mdone_|mflush|csr_)} $name]} { lappend north_pins $name }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[regexp {^(mreq_|mret_|mwr_|mdone_|mflush|csr_)} $name]} { lappend north_pins $name }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:[join $video_pin_span -]
set_io_pin_constraint -pin_names $north_pins -region top:[join $north_pin_span -]
set_io_pin_constraint -pin_names $scan_pins -region bottom:[join $scan_pin_span -]
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pin -pin_name vin_clk -layer M5 -location [list [lindex $video_pin_span 1] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

source $::env(FLOW_DIR)/scan_swap.tcl

save_stage floorplan
