source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries
read_db $::env(RESULTS_DIR)/floorplan.odb
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers $signal_estimate_layers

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

# Each strip-facing lane output drives one buffer just above the pin band, so that the lane's
# view is read at a small load. Left to placement, lane 7's mwr_valid pin drove 37.9 fF of wire
# to its first repeater and missed setup by 20.0 ps at sign-off, where the flow read -0.1 ps
# (top-signoff-2). The buffers are kept from repair, which had taken out all but 164 of the
# 1,664 before the clock tree, and lane outputs drove up to 33 fF again (top-route-28).
proc buffer_lane_outputs {pattern cell band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ids_lane"} continue
        set lane_top [[$inst getBBox] yMax]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {![regexp $pattern $pin]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {double($lane_top) / $dbu + $band + 0.5}]
            set safe [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_$pin" _]
            set sta_net [get_nets -of_objects [get_pins "[$inst getName]/$pin"]]
            set buffer [insert_buffer -net [get_full_name $sta_net] -buffer_cell $cell -buffer_name ${safe}_out \
                -net_name ${safe}_out -location [list $x $y]]
            set_dont_touch $buffer
            incr count
        }
    }
    puts "lane outputs: $count buffers at the pins"
}

# A fixed chain of delay cells stands at each lane scan input. Chains 1 to 4 of each lane start
# at registers of its video domain, which in shift take the test clock through the lane's vin
# mux. The lane's view is written in func and times those scan inputs against vin_clk, which
# shift holds low, so neither the flow nor sign-off sees their hold at the top; flat timing
# across the levels missed it by 125.5 ps (top-route-17) and 53.1 ps (top-route-18) at SS, and
# by 43.2 ps at FF, with nothing but the port buffer between the pin of the top and that of the
# lane. make measure-flat is the check that the chains suffice.
proc delay_lane_scan_inputs {chains cells} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set barred [lsort -unique [lmap cell $cells { expr {$cell in $::hold_delay_cells ? $cell : [continue]} }]]
    if {[llength $barred]} { unset_dont_use $barred }
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ids_lane"} continue
        regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
        foreach chain $chains {
            set pin [get_pins "[$inst getName]/scan_in\[$chain\]"]
            set box [[$inst findITerm "scan_in\[$chain\]"] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {[$box yMin] / double($dbu) - 1.0}]
            set stage 0
            foreach cell $cells {
                # the tool appends a number to the names given, so the cell is taken as returned
                set delay [insert_buffer -load_pins $pin -buffer_cell $cell -location [list $x $y] \
                    -buffer_name lane${lane}_scan${chain}_delay[incr stage] -net_name lane${lane}_scan${chain}_delay$stage]
                set_dont_touch $delay
                incr count
            }
        }
    }
    if {[llength $barred]} { set_dont_use $barred }
    puts "lane scan inputs: $count delay cells"
}

# A fixed chain of delay cells follows each lane scan output. In shift at FF these ports need
# about 80 ps of hold delay against the top's test clock reference, which the lanes' clock pins
# precede, and in func at SS they are bound by one clk_core period, of which the lane takes about
# 390 ps and the port buffer 45 ps. Hold repair built that delay from RVT HB cells, which cost
# 2.6 to 2.8 ps at SS for each ps at FF on lane 0's scan_out[6], and broke the bound by up to
# 10.6 ps (top-route-38); LVT BUFx2 cells cost 2.3 ps, about 52 ps at SS and 23 ps at FF each
# there.
proc delay_lane_scan_outputs {chains cells} {
    set block [ord::get_db_block]
    set delays {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ids_lane"} continue
        regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
        foreach chain $chains {
            set net [get_full_name [get_nets -of_objects [get_pins "[$inst getName]/scan_out\[$chain\]"]]]
            set box [[$inst findITerm "scan_out\[$chain\]"] getBBox]
            set dbu [$block getDbUnitsPerMicron]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {[$box yMin] / double($dbu) - 1.0}]
            set stage [llength $cells]
            # each cell goes in at the lane pin, so the first named is the last before the port
            foreach cell $cells {
                lappend delays [insert_buffer -net $net -buffer_cell $cell -location [list $x $y] \
                    -buffer_name lane${lane}_scan_out${chain}_delay$stage -net_name lane${lane}_scan_out${chain}_delay$stage]
                incr stage -1
            }
        }
    }
    # kept from repair once the chains are whole, since a net at a kept cell takes no more
    foreach delay $delays { set_dont_touch $delay }
    puts "lane scan outputs: [llength $delays] delay cells"
}

# scan chains by location, before repair buffers the new nets
source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
repair_design_and_scan_enable
buffer_port_nets $buffered_ports $port_buffer_cell
buffer_lane_outputs $lane_output_pattern $port_buffer_cell $lane_pin_band
delay_lane_scan_inputs $lane_scan_chains $lane_scan_delay_cells
delay_lane_scan_outputs $lane_scan_chains $lane_scan_output_delay_cells
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
