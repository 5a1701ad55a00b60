source [file join [file dirname [info script]] read_layout.tcl]
read_layout $::env(MIX_LEFS) $::env(MIX_DEF)

set limit 28.0
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set flavours {RVT R LVT L SLVT SL}

foreach kind {logic physical} {
  foreach {flavour suffix} $flavours {
    dict set count $kind $flavour 0
    dict set area $kind $flavour 0.0
  }
}

# Fill, taps and decaps take the implant of the row around them and carry no logic, so they
# are counted apart and left out of the share; macros and the lanes at the top are other levels.
set unknown {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set kind [expr {[regexp {^(TAPCELL|FILLER|DECAP)} $name] ? "physical" : "logic"}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
    lappend unknown $name
    continue
  }
  set flavour [dict get {R RVT L LVT SL SLVT} $suffix]
  dict set count $kind $flavour [expr {[dict get $count $kind $flavour] + 1}]
  set cell_area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
  dict set area $kind $flavour [expr {[dict get $area $kind $flavour] + $cell_area}]
}

set out [open $::env(MIX_REPORT) w]
proc say {text} {
  global out
  puts $text
  puts $out $text
}

set failures 0
foreach kind {logic physical} {
  set total($kind) 0
  set total_area($kind) 0.0
  foreach {flavour suffix} $flavours {
    incr total($kind) [dict get $count $kind $flavour]
    set total_area($kind) [expr {$total_area($kind) + [dict get $area $kind $flavour]}]
  }
}
say "macros and hardened blocks, not counted: $macros"
say "fill, taps and decaps, not counted: $total(physical) cells"
foreach {flavour suffix} $flavours {
  set cells [dict get $count logic $flavour]
  set share [expr {$total(logic) ? 100.0 * $cells / $total(logic) : 0.0}]
  set area_share [expr {$total_area(logic) > 0 ? 100.0 * [dict get $area logic $flavour] / $total_area(logic) : 0.0}]
  say [format "%-5s %7d cells %6.2f%%   %9.2f um2 %6.2f%% of area" $flavour $cells $share \
    [dict get $area logic $flavour] $area_share]
}

if {[llength $unknown] > 0} {
  say "MIX FAIL [llength $unknown] cells of no known threshold flavour, first [lindex $unknown 0]"
  incr failures
}
if {$total(logic) == 0} {
  say "MIX FAIL no standard cell read from $::env(MIX_DEF)"
  exit 1
}
set share [expr {100.0 * [dict get $count logic SLVT] / $total(logic)}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
say [format "MIX %s SLVT %d of %d cells, %.2f%%, limit %.1f%%" $verdict [dict get $count logic SLVT] \
  $total(logic) $share $limit]
if {$verdict eq "FAIL"} {
  incr failures
}
close $out
exit [expr {$failures ? 1 : 0}]
