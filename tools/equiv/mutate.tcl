lassign $argv source copy

set channel [open $source]
set text [read $channel]
close $channel

# readers of each net, and the net that each instance drives
set outputs {}
foreach {match name} [regexp -all -inline -line {^[ \t]*output[ \t]+(?:\[[^\]]*\][ \t]+)?([A-Za-z_][A-Za-z0-9_]*)} $text] {
    lappend outputs $name
}
set cells [dict create]
set readers [dict create]
set driven [dict create]
set order {}
set pattern {\n[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+([^ \t\n(]+)[ \t]*\(([^;]*)\);}
foreach {match cell instance pins} [regexp -all -inline $pattern $text] {
    dict set cells $instance $cell
    lappend order $instance $match
    foreach {pin_match pin nets} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $pins] {
        foreach net [split [string trim $nets " \t\n{}"] ","] {
            set net [string trim $net]
            if {$net eq ""} {
                continue
            }
            if {$pin in {Y QN Q GCLK CON SN}} {
                dict set driven $instance $net
            } else {
                dict lappend readers $net $instance
            }
        }
    }
}

# true where a net, followed through buffers and inverters, reaches only memory macro pins
proc macro_only {net} {
    global cells readers driven outputs
    regexp {^([^\[ ]+)} $net -> base
    if {$base in $outputs || ![dict exists $readers $net]} {
        return 0
    }
    foreach reader [dict get $readers $net] {
        set cell [dict get $cells $reader]
        if {[string match fake* $cell]} {
            continue
        }
        if {![regexp {^(BUF|INV|HB)} $cell] || ![dict exists $driven $reader] || ![macro_only [dict get $driven $reader]]} {
            return 0
        }
    }
    return 1
}

# The mutant is an AND2 that feeds memory pins alone, so that every register keeps its partner and
# the fault shows at a macro pin. A NAND2 in a register's next state ended with no answer (exit 2).
foreach {instance match} $order {
    set cell [dict get $cells $instance]
    if {![regexp {^AND2x[0-9]+_ASAP7_75t_([A-Z]+)$} $cell -> vt]} {
        continue
    }
    if {![dict exists $driven $instance] || ![macro_only [dict get $driven $instance]]} {
        continue
    }
    set new NAND2x2_ASAP7_75t_$vt
    set start [expr {[string first $match $text] + [string first $cell $match]}]
    set text [string replace $text $start [expr {$start + [string length $cell] - 1}] $new]
    puts "mutant: $instance $cell -> $new, output [dict get $driven $instance]"

    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    exit 0
}
puts "mutant: no AND2 in $source feeds memory pins alone"
exit 1
