lassign $argv source copy ports

set channel [open $source]
set text [read $channel]
close $channel

# port list of the module header
set start [string first "module " $text]
set open [string first "(" $text $start]
set close [string first ");" $text $open]
if {$start < 0 || $open < 0 || $close < 0} {
    puts "netlist copy: no module header in $source"
    exit 1
}
set names {}
foreach name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ","] {
    lappend names [string trim $name]
}
foreach port $ports {
    if {$port ni $names} {
        puts "netlist copy: $port is no port of $source"
        exit 1
    }
}
set kept {}
foreach name $names {
    if {$name ni $ports} {
        lappend kept $name
    }
}
set text [string replace $text [expr {$open + 1}] [expr {$close - 1}] [join $kept ",\n    "]]

# each removed output stays as a net of the same width
foreach port $ports {
    set pattern "^(\[ \t]*)output(\[ \t]+\\\[\[^\]]*\\\])?\[ \t]+$port\[ \t]*;"
    if {[regsub -line $pattern $text "\\1wire\\2 $port;" text] != 1} {
        puts "netlist copy: no declaration of the output $port"
        exit 1
    }
    puts "netlist copy: output $port removed"
}

# instances without a single connection (fill, decap, tap) hold no logic
set pattern {(?:^|\n)[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+[^ \t\n(]+[ \t]*\([ \t]*\)[ \t]*;}
array set count {}
foreach {match cell} [regexp -all -inline $pattern $text] {
    incr count($cell)
}
regsub -all $pattern $text "" text
foreach cell [lsort [array names count]] {
    puts "netlist copy: $count($cell) unconnected $cell removed"
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
