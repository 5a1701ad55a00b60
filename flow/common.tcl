# libraries and constraints shared by every stage of both levels

proc read_libraries {{corners ss}} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }

    # up to placement the slow corner alone; from the clock tree on, hold is repaired at every corner
    set libs $platform/lib/NLDM
    set several [expr {[llength $corners] > 1}]
    if {$several} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set process [string toupper $corner]
        set option [expr {$several ? [list -corner $corner] : {}}]
        foreach vt {RVT LVT SLVT} {
            foreach file [list \
                    asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
                    asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
                    asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
                    asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
                read_liberty {*}$option $libs/$file
                lappend ::corner_libraries($corner) $libs/$file
            }
        }
        # the SRAM macros have one typical view, which serves every corner; a hardened block
        # has a view for each corner, named with % for the corner
        foreach lib $::env(ADDITIONAL_LIBS) {
            read_liberty {*}$option $lib
            lappend ::corner_libraries($corner) $lib
        }
        if {[info exists ::env(CORNER_LIBS)]} {
            foreach lib $::env(CORNER_LIBS) {
                read_liberty {*}$option [string map [list % $corner] $lib]
                lappend ::corner_libraries($corner) [string map [list % $corner] $lib]
            }
        }
    }
}

proc read_constraints {{modes func}} {
    set_mode func
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {"shift" in $modes} {
        read_shift_constraints
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
}

# Both modes hold scan_en by case analysis, so its slew is never propagated and repair leaves its
# tree alone; sign-off's slew check does not. The tree is repaired with the port let free, and
# a fifth of margin for the routed wires (27 pins at 0.377 ns in run lane-signoff-1).
proc repair_design_and_scan_enable {} {
    repair_design
    set_mode func
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::scan_enable_slew_margin
    set_case_analysis 0 [get_ports scan_en]
}

# Every listed port gets a buffer at its pin, registered ones too: sign-off wants one between
# each port and logic (a reset synchronizer counts as logic), and the top's registers drive
# outputs from far inside the die. Timing repair removes buffers that it finds on a path, so
# these are kept from it.
proc buffer_port_nets {ports cell} {
    foreach port [get_ports $ports] {
        set name [get_full_name $port]
        set net [get_nets -of_objects $port]
        if {![llength [get_pins -quiet -of_objects $net]]} continue
        set safe [regsub -all {[^A-Za-z0-9_]} $name _]
        set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $cell -buffer_name ${safe}_port \
            -net_name ${safe}_port -location [port_location $name]]
        set_dont_touch $buffer
    }
}

# a point just inside the core from a port's pin
proc port_location {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
    write_verilog $::env(RESULTS_DIR)/$name.v
}

proc report_stage {name} {
    set reports $::env(REPORTS_DIR)
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/$name.paths.rpt
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/$name.ends.rpt
    report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/$name.hold.rpt
    report_worst_slack -max -digits 1 > $reports/$name.summary.rpt
    report_tns -digits 1 >> $reports/$name.summary.rpt
    report_worst_slack -min -digits 1 >> $reports/$name.summary.rpt
    report_design_area >> $reports/$name.summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt
}

proc report_clocks {name} {
    set file $::env(REPORTS_DIR)/$name.clock.rpt
    with_output_to_variable text {
        report_clock_latency -digits 1
        report_clock_skew -setup -digits 1
        report_clock_skew -hold -digits 1
    }
    set out [open $file w]
    puts $out $text
    close $out
}

# the registers of a clock whose cell reaches above a height, and the highest one
proc report_band_registers {clock height} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set outside 0
    set highest 0.0
    foreach register [get_cells [all_registers -clock $clock]] {
        set top [expr {[[[$block findInst [get_full_name $register]] getBBox] yMax] / double($dbu)}]
        set highest [expr {max($highest, $top)}]
        if {$top > $height} { incr outside }
    }
    puts "registers of $clock above $height um: $outside, highest edge at [format %.2f $highest] um"
}

# Global routing with its overflow kept: the tracks over capacity in the final congestion table
# of a full route, and the edges that an incremental route leaves over. Where the router says
# that every such edge still has free tracks, the edges only reach into the reserve of the layer
# adjustments and are counted apart. The router writes its congestion report only when there is
# overflow, so that file alone can be stale.
source tools/log_patterns.tcl
set ::route_overflow 0
set ::route_reserve 0
proc global_route_counted {args} {
    if {"-end_incremental" ni $args && "-verbose" ni $args} {
        lappend args -verbose
    }
    tee -variable text [list global_route {*}$args]
    set found 0
    set over 0
    foreach {line total} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text] {
        set found 1
        set over $total
    }
    foreach {line edges} [regexp -all -inline -line $::route_reserve_edges_pattern $text] {
        set found 1
        set over [expr {max($over, $edges)}]
    }
    if {!$found && "-end_incremental" ni $args} {
        error "global route printed no congestion table"
    }
    if {[regexp $::route_reserve_free_pattern $text]} {
        set ::route_reserve $over
        set ::route_overflow 0
    } elseif {$found} {
        set ::route_reserve 0
        set ::route_overflow $over
    }
}

proc report_overflow {} {
    puts "global route overflow: $::route_overflow; gcell edges into the reserve, with free tracks: $::route_reserve"
    if {$::route_overflow} {
        error "global route left an overflow of $::route_overflow"
    }
}

# The shift constraints as a second mode, timed at every corner beside the functional ones, so
# that hold repair sees the test clock too. The scenes come first: the SDC places its port
# delays from the clock arrivals in them.
proc read_shift_constraints {} {
    set_mode shift
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach corner [lsort [array names ::corner_libraries]] {
        if {"${corner}_shift" ni $scenes} {
            define_scene ${corner}_shift -mode shift -liberty $::corner_libraries($corner)
        }
    }
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    # Sign-off takes each corner's own mean-arrival register as the ports' reference, and the flow
    # one register for all corners; on the scan inputs into the lanes that differed by 40 ps of
    # hold at FF, so the flow repairs those inputs with the margin given.
    foreach {ports margin} $::shift_input_hold_margin {
        set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$margin}] [get_ports $ports]
    }
    set_mode func
}
