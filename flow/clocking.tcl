# The SRAM clock pins leave their nets before the tree is built and are hung on the register tree
# afterwards. Left on, the builder gives them a macro tree of their own, clocked far from the
# registers around them, which costs hold buffers at every SRAM pin. Each entry keeps the pin and
# the registers that shared its net; clock gates are left out, since the tree reaches them early.
proc detach_sram_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "ids_lane"} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set registers {}
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[$other isInputSignal] && [regexp {^(SDF|DFF)} [$master getName]] && [[$other getMTerm] getSigType] eq "CLOCK"} {
                    lappend registers $other
                }
            }
            lappend detached [list $iterm $net $registers]
            $iterm disconnect
        }
    }
    return $detached
}

# Each SRAM clock pin gets a buffer of its own on the net that feeds the leaf buffer of the
# nearest register of its clock, so that it sees about the arrival of that register. Hung on the
# leaf net itself, a lane's window macro was clocked 100 ps after the registers around it.
proc attach_sram_clocks {detached tree_cells buffer_cell} {
    set hooked 0
    foreach entry $detached {
        lassign $entry iterm net registers
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set target $net
        set best ""
        foreach pin $registers {
            lassign [[$pin getInst] getLocation] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set target [$pin getNet]
            }
        }
        set leaf [$target getFirstOutput]
        if {$leaf ne "NULL" && [[[$leaf getInst] getMaster] getName] in $tree_cells} {
            $iterm connect [[[$leaf getInst] findITerm A] getNet]
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            insert_buffer -load_pins $pin -buffer_cell $buffer_cell \
                -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
                -buffer_name sram_clock -net_name sram_clock
            incr hooked
        } else {
            $iterm connect $target
        }
    }
    puts "SRAM clock pins on buffers of their own: $hooked of [llength $detached]"
}

# the mean of the early and late arrival of a clock's rising edge at one pin
proc pin_arrival {pin clock corner} {
    set head "([get_name [get_clocks $clock]] ^) r "
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2}]
}

# The mean of the earliest and latest register clock arrival that a block's Liberty view gives
# for one clock pin (min_ and max_clock_tree_path, rising), at an input slew.
proc liberty_clock_latency {file pin slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "$file has no pin $pin"
    }
    set latencies {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "$file has no $kind at pin $pin"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "$file has no index for $template"
        }
        set slews [split $index ,]
        set delays [split $values ,]
        set low 0
        while {$low < [llength $slews] - 2 && [lindex $slews $low+1] < $slew} { incr low }
        set s0 [lindex $slews $low]
        set s1 [lindex $slews $low+1]
        set d0 [lindex $delays $low]
        set d1 [lindex $delays $low+1]
        lappend latencies [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    return [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2}]
}
