source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lane/settings.tcl

read_libraries $timing_corners
read_db $::env(RESULTS_DIR)/$::env(CLOCK_STAGE).odb
set ::clock_tree_built 1
read_constraints
read_spef $::env(RESULTS_DIR)/$::env(CLOCK_STAGE).spef
set mode $::env(CLOCK_MODE)

# Insertion is the latest late arrival at a register clock pin, from the lane's clock pin with
# the derates. Skew is the spread of late arrivals at one corner. SRAM clock pins and clock
# gates are no registers here, as in the specification's budgets.
proc register_arrivals {clock corner} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        set at [string first $head $text]
        if {$at < 0} {
            # a register that the clock's source reaches only through a mux input held off here
            incr ::unreached
            continue
        }
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "unreadable arrival of $clock at [get_full_name $pin] at $corner"
        }
        lappend arrivals [list [get_full_name $pin] $early $late]
    }
    if {![llength $arrivals]} {
        error "$clock reaches no register at $corner"
    }
    return [lsort -real -index 2 $arrivals]
}

set failures 0
set report [open $::env(REPORTS_DIR)/$::env(CLOCK_STAGE).clocks.$mode.rpt w]
puts $report [format "%-6s %-6s %-9s %9s %11s %11s %9s %13s %10s" mode corner clock registers \
    earliest_ps insertion_ps skew_ps insertion_max skew_max]
set latest_pins {}
foreach clock [dict keys [dict get $clock_budgets $mode]] {
    lassign [dict get $clock_budgets $mode $clock] insertion_limit skew_limit
    foreach corner $timing_corners {
        set ::unreached 0
        set arrivals [register_arrivals $clock $corner]
        lappend latest_pins "$mode $corner $clock: latest [lindex $arrivals end 0], earliest late [lindex $arrivals 0 0], $::unreached registers not reached in this mode"
        set earliest [tcl::mathfunc::min {*}[lmap row $arrivals { lindex $row 1 }]]
        set lates [lmap row $arrivals { lindex $row 2 }]
        set latest [tcl::mathfunc::max {*}$lates]
        set skew [expr {$latest - [tcl::mathfunc::min {*}$lates]}]
        set verdict ""
        if {$latest > $insertion_limit} { append verdict " insertion over" }
        if {$skew_limit ne "none" && $skew > $skew_limit} { append verdict " skew over" }
        if {$verdict ne ""} { incr failures }
        puts $report [format "%-6s %-6s %-9s %9d %11.1f %11.1f %9.1f %13.1f %10s%s" $mode $corner $clock \
            [llength $arrivals] $earliest $latest $skew $insertion_limit $skew_limit $verdict]
    }
}
foreach line $latest_pins {
    puts $report $line
}

# hold in this mode at each corner, for the record; the stages repair hold in func alone
foreach corner $timing_corners {
    puts $report [format "%-6s %-6s worst hold slack %.1f ps" $mode $corner [worst_slack -min -scene $corner]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/$::env(CLOCK_STAGE).clocks.$mode.rpt]
if {$failures} {
    error "$failures clock figures over their budgets in $mode"
}
