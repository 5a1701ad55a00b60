source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/clocking.tcl

read_libraries $timing_corners
read_db $::env(RESULTS_DIR)/place.odb
read_constraints

# clocks on M4 to M7, the trunk on M6 and M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers $signal_estimate_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set sram_clocks [detach_sram_clocks]

# clk_core loads: the eight lane pins, and the strip registers, which move to the strip branch
set core_net [$block findNet [get_full_name [get_nets -of_objects [get_pins u_core_clock_mux.u_mux/Y]]]]
set lane_pins {}
set strip_pins {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster ids_lane]} {
        set box [$iterm getBBox]
        lappend lane_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm]
    } else {
        lappend strip_pins $iterm
    }
}
set lane_pins [lsort -real -index 0 $lane_pins]
foreach iterm [concat [lmap pair $lane_pins { lindex $pair 1 }] $strip_pins] {
    $iterm disconnect
}

# trunk cells: placed where the plan puts them and kept as built
proc trunk_buffer {x y input {cell ""}} {
    if {$cell eq ""} { set cell $::trunk_cell }
    set name trunk_[incr ::trunk_count]
    place_inst -name $name -cell $cell -location [list $x $y] -status PLACED
    set inst [[ord::get_db_block] findInst $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [ord::get_db_block] ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_nets $output
    return $output
}

# repeaters about evenly spaced between two places, the last one standing at the far place
proc trunk_run {from to input} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, round($length / $::trunk_spacing))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set net [trunk_buffer [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}] \
            [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}] $net]
    }
    return $net
}

# The trunk runs from the mux to the far lane's pin with nothing on it but its repeaters and,
# where it passes a nearer lane or the strip's branch, a tap: a small buffer that hangs on the
# trunk there. A lane's tap drives its pin through delay cells that bring it to the far lane's
# arrival. The stops are each repeater's place and its output.
proc trunk_line {x0 x1 input} {
    set stages [expr {max(1, round(abs($x1 - $x0) / $::trunk_spacing))}]
    set stops [list [list $x0 $input]]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
        set net [trunk_buffer $x $::trunk_y $net]
        lappend stops [list $x $net]
    }
    return $stops
}

proc passing_net {stops x} {
    set net [lindex $stops 0 1]
    foreach stop $stops {
        if {[lindex $stop 0] <= $x} { set net [lindex $stop 1] }
    }
    return $net
}

# the clk_core/scan_clk mux at the south-west corner, by the clk_core pin
set trunk_count 0
set trunk_nets {}
set tapped_lanes {}
set tap_nets {}
set tap_cells {}
set mux_x [expr {$side_margin / 2}]
place_inst -name u_core_clock_mux.u_mux -location [list $mux_x $trunk_y] -status PLACED
replace_cell u_core_clock_mux.u_mux $core_mux_cell
set centre [expr {([lindex $lane_pins 3 0] + [lindex $lane_pins 4 0]) / 2.0}]
# a repeater right at the mux, whose and-or gate is too weak for the first stretch of wire
set mux_net [trunk_buffer [expr {$mux_x + 1.0}] $trunk_y $core_net]

set stops [trunk_line [expr {$mux_x + 1.0}] [lindex $lane_pins 7 0] $mux_net]
[lindex $lane_pins 7 1] connect [lindex $stops end 1]
foreach pair [lrange $lane_pins 0 6] {
    lassign $pair x iterm
    set tap [trunk_buffer $x [expr {$trunk_y + 1.0}] [passing_net $stops $x] $lane_tap_cell]
    $iterm connect $tap
    lappend tapped_lanes $iterm
    lappend tap_nets $tap
    lappend tap_cells trunk_$trunk_count
}
set strip_head [trunk_buffer $centre [expr {$trunk_y + 1.0}] [passing_net $stops $centre]]

# strip branch up the channel between lanes 3 and 4 to the bottom of the strip
set lane_height [expr {[[[ord::get_db] findMaster ids_lane] getHeight] / double($dbu)}]
set strip_tap_y [expr {$south_margin + $lane_height + $strip_tap_gap}]
set strip_net [trunk_run [list $centre [expr {$trunk_y + 1.0}]] [list $centre $strip_tap_y] $strip_head]
foreach iterm $strip_pins {
    $iterm connect $strip_net
}

set core_trunk_count $trunk_count

# The clk_fab mux stands beside the strip tap, which feeds its scan_clk input below, and its
# clk_fab input comes down from the north pin through repeaters. Left to the placer, the mux
# went 230 um east of both: its unbuffered input took 203 ps at SS and the clk_fab registers
# under the AXI pins came 106 ps after the others (top-route-35 trial).
set fab_port [$block findBTerm clk_fab]
set fab_box [[lindex [$fab_port getBPins] 0] getBBox]
set fab_pin_x [expr {([$fab_box xMin] + [$fab_box xMax]) / 2.0 / $dbu}]
set fab_pin_y [expr {[$fab_box yMin] / double($dbu) - $side_margin / 2}]
set fab_mux_x [expr {$centre + $fab_mux_offset}]
place_inst -name u_fab_clock_mux.u_mux -location [list $fab_mux_x $strip_tap_y] -status PLACED
set fab_input {}
foreach iterm [[$block findInst u_fab_clock_mux.u_mux] getITerms] {
    if {[$iterm getNet] eq [$fab_port getNet]} { set fab_input $iterm }
}
if {$fab_input eq ""} { error "clk_fab does not reach u_fab_clock_mux.u_mux" }
$fab_input disconnect
$fab_input connect [trunk_run [list $fab_pin_x $fab_pin_y] [list $fab_mux_x $strip_tap_y] \
    [trunk_buffer $fab_pin_x $fab_pin_y [$fab_port getNet]]]

# The pclk mux stands beside the strip tap too, west of it, and its pclk input comes from the port
# buffer at the east pin through repeaters; pclk's period leaves room for that run. Left to the
# placer, the mux went 300 um east of the tap and 190 um east of most of its 208 registers, and
# in shift its registers came 203 ps at FF after the clk_fab registers that feed their
# synchronizers, which then missed hold by up to 17.2 ps (top-route-41).
set apb_mux_x [expr {$centre - $apb_mux_offset}]
place_inst -name u_apb_clock_mux.u_mux -location [list $apb_mux_x $strip_tap_y] -status PLACED
set apb_input [[$block findInst u_apb_clock_mux.u_mux] findITerm A1]
set apb_source [$apb_input getNet]
set apb_buffer ""
foreach iterm [$apb_source getITerms] {
    if {[$iterm isOutputSignal]} { set apb_buffer [$iterm getInst] }
}
if {$apb_buffer eq "" || "pclk" ni [lmap term [[[$apb_buffer findITerm A] getNet] getBTerms] { $term getName }]} {
    error "u_apb_clock_mux.u_mux takes pclk from something other than the port buffer"
}
lassign [$apb_buffer getLocation] x y
$apb_input disconnect
$apb_input connect [trunk_run [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    [list $apb_mux_x $strip_tap_y] $apb_source]
puts "clk_core trunk: $core_trunk_count repeaters and taps, strip branch at [format %.1f $centre] um"

# In shift the test clock enters at the east pins and must reach the clk_core mux at the
# south-west corner: repeaters run down the east margin and west along the south margin.
set scan_port [$block findBTerm scan_clk]
set scan_box [[lindex [$scan_port getBPins] 0] getBBox]
set scan_x [expr {[$scan_box xMin] / double($dbu)}]
set scan_y [expr {([$scan_box yMin] + [$scan_box yMax]) / 2.0 / $dbu}]
set scan_net [$scan_port getNet]
set east_x [expr {$scan_x - $side_margin / 2}]

# the placement's buffers on scan_clk go; the muxes' scan_clk inputs (B1) are wired anew
set mux_scan_pins {}
foreach mux {u_core_clock_mux.u_mux u_fab_clock_mux.u_mux u_apb_clock_mux.u_mux} {
    set iterm [[$block findInst $mux] findITerm B1]
    lappend mux_scan_pins $iterm
    $iterm disconnect
}
set nets [list $scan_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            error "scan_clk reaches [$inst getName], which the trunk does not serve"
        }
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            lappend nets $output
        }
    }
    if {$net ne $scan_net} {
        odb::dbNet_destroy $net
    }
}
set scan_corner_net [trunk_run [list $east_x $scan_y] [list $east_x $scan_trunk_y] \
    [trunk_buffer $east_x $scan_y $scan_net]]
set scan_mux_net [trunk_run [list $east_x $scan_trunk_y] [list [expr {$mux_x + 1.0}] $scan_trunk_y] $scan_corner_net]

[lindex $mux_scan_pins 0] connect $scan_mux_net

# trunk wires east and west on M6, the channel branch and the east run of the scan trunk on M7
lassign [split $trunk_layers -] trunk_bottom trunk_top
create_ndr -name trunk -spacing "$trunk_bottom:$trunk_top *$trunk_ndr_spacing"
foreach net $trunk_nets {
    assign_ndr -ndr trunk -net [$net getName]
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}
detailed_placement
set_dont_touch [get_cells trunk_*]
foreach net $trunk_nets {
    if {$net ne $strip_net && $net ni $tap_nets} { set_dont_touch [get_nets [$net getName]] }
}

# trees under the trunk's strip tap and behind the clk_fab and pclk muxes
set fab_net [get_full_name [get_nets -of_objects [get_pins u_fab_clock_mux.u_mux/Y]]]
set apb_net [get_full_name [get_nets -of_objects [get_pins u_apb_clock_mux.u_mux/Y]]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -clk_nets [list [$strip_net getName] $fab_net $apb_net]
attach_sram_clocks $sram_clocks $clock_buffers $sram_clock_buffer

set ::clock_tree_built 1
read_constraints

# Lane taps: delay cells between each tap and its lane pin bring the nearer lanes to the far
# lane's arrival. The trunk's wires are estimated here at what the kit's extraction rules give
# the minimum-width M6 trunk at double spacing, 1,666 to 1,804 ohm and 13.3 fF for 139 um
# (top-route-20); the default estimate takes them at single spacing, 0.161 fF/um, and put a
# 166 um stage at 61 ps against 42 ps.
estimate_from_wire_rc 1
set_wire_rc -clock -resistance [lindex $trunk_wire_rc 0] -capacitance [lindex $trunk_wire_rc 1]
estimate_parasitics -placement
unset_dont_touch [get_cells $tap_cells]
for {set stage 1} {$stage <= $core_trunk_count} {incr stage} {
    lassign [[$block findInst trunk_$stage] getLocation] x y
    puts [format "trunk_%d at (%.1f, %.1f) um: %.1f ps at ss" $stage [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [pin_arrival [get_pins trunk_$stage/Y] clk_core ss]]
}
proc lane_clock_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/clk_core"]
}
set target [pin_arrival [lane_clock_pin [lindex $lane_pins 7 1]] clk_core ss]
for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach iterm $tapped_lanes {
        set pin [lane_clock_pin $iterm]
        set short [expr {$target - [pin_arrival $pin clk_core ss]}]
        set cells [expr {int(floor($short / $lane_delay_step + 0.5))}]
        for {set cell 0} {$cell < $cells} {incr cell} {
            insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell $lane_delay_cell \
                -location [list [expr {[lindex $lane_pins [lsearch -exact -index 1 $lane_pins $iterm] 0] - 3.0}] [expr {$trunk_y + 1.0}]] \
                -buffer_name trunk_delay -net_name trunk_delay
            incr added
        }
    }
    if {!$added} break
    estimate_parasitics -placement
}
foreach pair $lane_pins {
    set pin [lane_clock_pin [lindex $pair 1]]
    puts [format "%s: %.1f ps at ss, target %.1f ps" [get_full_name $pin] [pin_arrival $pin clk_core ss] $target]
}
estimate_from_wire_rc 0
detailed_placement
set_dont_touch [get_cells trunk_*]
foreach net $tap_nets { set_dont_touch [get_nets [$net getName]] }
foreach pin [get_pins -quiet trunk_delay*/Y] { set_dont_touch [get_nets -of_objects $pin] }

# The strip registers are balanced to the lanes' mean register arrival: the arrival at a lane
# pin plus the lane's own clock latency from its slow view. Buffers at the strip tap delay
# the whole strip tree until it gets there.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers $signal_estimate_layers
estimate_parasitics -placement
set lane_pin [get_pins "[[[lindex $lane_pins 0 1] getInst] getName]/clk_core"]
set lane_latency [liberty_clock_latency [string map {% ss} [lindex $::env(CORNER_LIBS) 0]] clk_core $trunk_slew]
set lane_arrival [expr {[pin_arrival $lane_pin clk_core ss] + $lane_latency}]
set strip_arrival [mean_clock_arrival clk_core ss]
puts "mean arrival at ss: lane registers [format %.1f $lane_arrival] ps, strip registers [format %.1f $strip_arrival] ps"
lassign [[$block findInst trunk_$core_trunk_count] getLocation] x y
set stages 0
# A buffer goes in only while the strip stays at or below the lanes' mean: routed, the strip
# came 18 ps later against the lanes than this estimate, and with the strip 10 ps over the mean
# here its registers set the block's latest clock arrival (700.4 ps at SS, top-route-18).
proc strip_needs_delay {stages strip_arrival lane_arrival} {
    if {$::strip_delay_buffers ne ""} { return [expr {$stages < $::strip_delay_buffers}] }
    return [expr {$strip_arrival + $::strip_delay_step <= $lane_arrival && $stages < $::strip_delay_limit}]
}
while {[strip_needs_delay $stages $strip_arrival $lane_arrival]} {
    set loads [lmap iterm [$strip_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -load_pins $loads -buffer_cell $strip_delay_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name strip_delay -net_name strip_delay
    incr stages
    estimate_parasitics -placement
    set strip_arrival [mean_clock_arrival clk_core ss]
}
puts "strip delay: $stages buffers, strip registers now at [format %.1f $strip_arrival] ps"

# The scan_clk inputs of the clk_fab and pclk muxes are taken from the strip tap, ahead of the
# delay above. That is the same logic, since the clk_core mux passes scan_clk whenever these
# muxes do, and it puts the three domains behind one trunk in shift. Behind the delay, the
# clk_fab registers came 385 ps after the mean in shift, and the AXI inputs missed hold.
lassign $mux_scan_pins core_pin fab_pin apb_pin
$fab_pin connect $strip_net
$apb_pin connect $strip_net
detailed_placement

# every clock net but the trunk's on M4 to M7
set trunk_names [lmap net $trunk_nets { $net getName }]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_names} continue
    set_net_routing -layers M4-M7 [get_nets [$net getName]]
}

# port budgets now count from the built trees; hold is repaired in both modes
read_constraints {func shift}
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers $signal_estimate_layers
estimate_parasitics -placement
set_opt_config -area_per_period $area_per_period
repair_timing -setup -skip_pin_swap
# Hold at the video inputs takes each lane's vin insertion, since the top times the lane by its view
# and its own tree reaches no vin register. The delay cells give twice the delay of a BUFx2 for
# 1.4 times its area, so they are let in for hold alone.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_stage cts
report_clocks cts
save_stage cts
