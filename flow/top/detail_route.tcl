source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries $timing_corners
read_db $::env(RESULTS_DIR)/global_route.odb
set ::clock_tree_built 1
read_constraints {func shift}
set_routing_layers -signal M2-M7 -clock M4-M7

# Fillers go in ahead of the router, so that it sees their rails; decaps placed after routing
# can break spacing to the wires.
filler_placement $filler_cells
check_placement -verbose

set route_options {-bottom_routing_layer M2 -top_routing_layer M7}
detailed_route -output_drc $::env(REPORTS_DIR)/detail_route.drc.rpt {*}$route_options -verbose 1
check_wiring
save_stage detail_route

# Port budgets count from the register nearest the mean clock arrival, which the SDC picks
# where it is read. Read above on the global routes' estimate, its pick left the AXI inputs
# 2.3 ps short of hold in shift at FF, as sign-off reads them on the extracted wires
# (top-route-23): the constraints are read again on the extraction, as sign-off reads them.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
read_constraints {func shift}

# repair on extracted wires; the timer sees an extraction only once it is read back. Sign-off
# read a few ends up to 4 ps worse than this extraction (top-whole-1), hence the margins.
repair_routed_timing -hold_margin $routed_hold_margin -repair_args [list -skip_pin_swap -setup_margin $routed_setup_margin] \
    -extract_args [list -ext_model_file $rules] \
    -route_args $route_options
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/detail_route.spef
read_spef $::env(RESULTS_DIR)/detail_route.spef

# Threshold voltage by slack: the routed repair aims at its setup margin and takes SLVT cells
# freely, which left 29.56% of the top's cells in SLVT (top-route-20) against the limit of 28%.
# SLVT cells whose every output keeps ample setup slack become LVT, in batches from the most
# slack down, each batch kept only if the worst setup slack stays above the margin. The flavours
# share their footprints and pins, so the wires stand as routed.
proc slvt_share {} {
    set logic 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr logic
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    }
    return [expr {100.0 * $slvt / $logic}]
}

# slacks in ps, whichever unit the timer gives
proc slack_ps {value} {
    return [expr {abs($value) < 1e-6 ? $value * 1e12 : $value}]
}

proc recover_slvt {share_goal slack_floor setup_margin batch} {
    set db [ord::get_db]
    # a batch may not take the worst setup slack below the margin, or below where it stands
    set setup_floor [expr {min($setup_margin, [slack_ps [sta::worst_slack_cmd max]]) - 0.5}]
    set taken_back 0
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} continue
        if {[regexp {^(trunk_|clkbuf|clkload|strip_delay|sram_clock|u_.*_clock_mux)} [$inst getName]]} continue
        set lvt [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
        if {[$db findMaster $lvt] eq "NULL"} continue
        set worst 1e30
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set worst 1e30; break }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF"} continue
            set slack [slack_ps $slack]
            if {$slack < $worst} { set worst $slack }
        }
        # cells with no timed output, the clock network's among them, stay as they are
        if {$worst < 1e29 && $worst >= $slack_floor} { lappend candidates [list $worst [$inst getName] $master $lvt] }
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    puts [format "SLVT share %.2f%%, %d SLVT cells with %.0f ps of setup slack or more" [slvt_share] [llength $candidates] $slack_floor]
    set swapped 0
    while {[llength $candidates] && [slvt_share] > $share_goal && $taken_back < 12} {
        set group [lrange $candidates 0 [expr {$batch - 1}]]
        set candidates [lrange $candidates $batch end]
        foreach entry $group { replace_cell [lindex $entry 1] [lindex $entry 3] }
        set worst [slack_ps [sta::worst_slack_cmd max]]
        if {$worst < $setup_floor} {
            foreach entry $group { replace_cell [lindex $entry 1] [lindex $entry 2] }
            puts [format "batch of %d taken back: worst setup slack %.1f ps" [llength $group] $worst]
            incr taken_back
            set batch [expr {max(1, $batch / 4)}]
            continue
        }
        incr swapped [llength $group]
    }
    puts [format "SLVT to LVT: %d cells; SLVT share %.2f%%, worst setup slack %.1f ps" $swapped [slvt_share] \
        [slack_ps [sta::worst_slack_cmd max]]]
}
# down to 26.5% of the cells (limit 28%), on cells with 40 ps of setup slack, 400 at a time
recover_slvt 26.5 40 $routed_setup_margin 400

# Hold ECO from sign-off: the last delay cell ahead of each end that sign-off finds short of
# hold, though this flow's extraction reads it above the routed margin, takes the next larger
# delay cell, placed and routed as an edit of the routed design; the ends are listed in
# settings.tcl. top-slack-25 found one, the strip's u_csr.bridge_rdata[23] into the APB
# register u_apb.apb_prdata[23] in shift at FF, -0.6 ps, alike with a routed hold margin of 5
# or 8 ps. That path also carries the 673.4 ps bound of the clk_core to pclk crossing in func,
# 620.8 ps at SS with its five delay cells: one more cell ahead of the pin, an HB2xp67 or a
# BUFx2, took it over that bound.
if {[llength $hold_eco_pins]} {
    set hold_eco_larger {HB1xp67 HB2xp67 HB2xp67 HB3xp67 HB3xp67 HB4xp67}
    # The edit's session would take every filler and decap out of the rows: they are fixed for it,
    # those of the resized cell's row within 2 um of it are taken out to give it room, and the
    # gaps are filled again once it is placed (without that, the first ECO of top-route-26 left
    # no filler at all, and 15,194 n-wells reached no tap in sign-off's lvs).
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend fillers $inst
        }
    }
    proc free_fillers_near {inst fillers} {
        set box [$inst getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set reach [expr {2 * $dbu}]
        set freed 0
        foreach filler $fillers {
            set other [$filler getBBox]
            if {[$other yMin] == [$box yMin] && [$other xMax] > [$box xMin] - $reach && [$other xMin] < [$box xMax] + $reach} {
                odb::dbInst_destroy $filler
                incr freed
            }
        }
        return $freed
    }
    follow_edits
    foreach pattern $hold_eco_pins {
        set pin [get_pins $pattern]
        if {[llength $pin] != 1} { error "hold ECO: $pattern names [llength $pin] pins" }
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(HB[1-3]xp67)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
            error "hold ECO: [get_full_name $pin] is driven by $master, no delay cell below HB4xp67"
        }
        set larger [dict get $hold_eco_larger $size]_$flavour
        puts "hold ECO: [free_fillers_near [[ord::get_db_block] findInst [get_full_name $cell]] $fillers] fillers taken out beside [get_full_name $cell]"
        replace_cell [get_full_name $cell] $larger
        puts "hold ECO: [get_full_name $cell] $master to $larger ahead of [get_full_name $pin]"
    }
    puts "hold ECO: [follow_edits -detailed -route_args $route_options -extract_args [list -ext_model_file $rules]]"
    # plain fillers alone: a decap placed after routing can break spacing to the wires
    filler_placement FILLERxp5_ASAP7_75t_R
    check_placement -verbose
    global_connect
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER_* [$inst getName]]} { $inst setPlacementStatus PLACED }
    }
    check_wiring
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/detail_route.spef
    read_spef $::env(RESULTS_DIR)/detail_route.spef
}

report_stage detail_route
report_clocks detail_route
save_stage detail_route
