# floorplan and scan targets of a placed level: CHECK_LEVEL (lane or top), CHECK_DEF, CHECK_LEFS
source [file join [file dirname [info script]] read_layout.tcl]
read_layout $::env(CHECK_LEFS) $::env(CHECK_DEF)

set level $::env(CHECK_LEVEL)
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FLOORPLAN FAIL $message"
}

proc um {value} {
  global unit
  return [expr {$value / $unit}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# instances by kind
set macros {}
set cell_area 0.0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match "DFF*" $name] || [string match "SDF*" $name]} {
    incr flops
    if {![string match "SDF*" $name]} {
      lappend plain_flops "[$inst getName] ($name)"
    }
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc macros_of {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# utilization as the specification defines it: placed standard cells with taps, and macros
# (a lane by its whole footprint), over the core
set macro_area 0.0
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "lane"} {
  set target 64.0
} else {
  set target 62.0
}
puts [format "utilization %.1f%% (target %.0f%%), cells %.0f um2, macros %.0f um2, core %.0f um2" \
  $utilization $target $cell_area $macro_area $core_area]

# The target holds within one point on the routed layout. A placed layout lacks the clock tree,
# hold buffers and the routed repair, which added 1.7 points in the lane (lane-route-16), so it
# may stand up to 3 points under.
set stage routed
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
set below [expr {$stage eq "placed" ? 3.0 : 1.0}]
if {$utilization < $target - $below || $utilization > $target + 1.0} {
  fail [format "utilization %.1f%% of the %s layout outside %.0f%% to %.0f%%" $utilization $stage \
    [expr {$target - $below}] [expr {$target + 1}]]
}

# every flop a scan flop; only the reset synchronizers keep asynchronous flops
set stray {}
foreach entry $plain_flops {
  if {![string match "*reset_sync*" $entry] && ![string match "*DFFASRHQN*" $entry]} {
    lappend stray $entry
  }
}
puts "flops $flops, not scan flops [llength $plain_flops]"
if {[llength $stray] > 0} {
  fail "[llength $stray] flops are not scan flops, first [lindex $stray 0]"
}

# a pin's edge from its position on the die
proc pin_edge {bterm} {
  global die_x1 die_y1
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set distances [list [list south $y] [list north [expr {$die_y1 - $y}]] [list west $x] [list east [expr {$die_x1 - $x}]]]
  return [list [lindex [lsort -real -index 1 $distances] 0 0] $x $y]
}

proc check_pins {pattern edge} {
  global block
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    lassign [pin_edge $bterm] found x y
    if {$found ne $edge} {
      fail "pin [$bterm getName] on the $found edge, expected $edge"
    }
  }
  if {$count == 0} {
    fail "no pin matches $pattern"
  }
}

# a pin at the south-west corner, on either edge
proc check_corner {name reach} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no pin $name"
    return
  }
  lassign [pin_edge $bterm] edge x y
  if {$x > $reach || $y > $reach} {
    fail [format "pin $name at (%.1f, %.1f), more than $reach um from the south-west corner" $x $y]
  }
}

# keep-out: no standard cell within the halo of a macro
proc check_keepout {halo} {
  global block macros
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set near 0
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      lassign [box_of $cell] cx0 cy0 cx1 cy1
      if {$cx1 > $x0 - $halo && $cx0 < $x1 + $halo && $cy1 > $y0 - $halo && $cy0 < $y1 + $halo} {
        incr near
      }
    }
    if {$near > 0} {
      fail "$near cells within $halo um of [$inst getName]"
    }
  }
}

if {$level eq "lane"} {

  # window columns against the north edge, field n-1 west and mirrored
  set window [macros_of fakeram7_128x64]
  if {[llength $window] != 8} {
    fail "[llength $window] window macros, expected 8"
  }
  set middle [expr {($core_x0 + $core_x1) / 2.0}]
  set west 0
  set window_bottom $core_y1
  foreach inst $window {
    lassign [box_of $inst] x0 y0 x1 y1
    set window_bottom [expr {min($window_bottom, $y0)}]
    set orient [$inst getOrient]
    if {$x1 < $middle} {
      incr west
      if {$orient ne "MY"} {
        fail "west window macro [$inst getName] has orientation $orient, expected MY (pins east)"
      }
    } elseif {$orient ne "R0"} {
      fail "east window macro [$inst getName] has orientation $orient, expected R0 (pins west)"
    }
  }
  if {$west != 4} {
    fail "$west window macros in the west column, expected 4"
  }
  set top_of_window 0.0
  foreach inst $window {
    lassign [box_of $inst] x0 y0 x1 y1
    set top_of_window [expr {max($top_of_window, $y1)}]
  }
  if {$core_y1 - $top_of_window > 2.0} {
    fail [format "window columns end %.1f um below the north edge" [expr {$core_y1 - $top_of_window}]]
  }

  # line history in a row below the window columns
  set history [macros_of fakeram_256x64]
  if {[llength $history] != 4} {
    fail "[llength $history] line-history macros, expected 4"
  }
  set row_y {}
  foreach inst $history {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend row_y $y0
    if {$y1 > $window_bottom} {
      fail "line-history macro [$inst getName] reaches into the window columns"
    }
  }
  if {[llength [lsort -unique -real $row_y]] > 1} {
    fail "line-history macros are not in one row"
  }

  # input FIFO on the south edge, vector rows present
  foreach inst [macros_of fakeregfile_64x64] {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$y0 - $core_y0 > 2.0} {
      fail "input FIFO [$inst getName] is not on the south edge"
    }
  }
  if {[llength [macros_of fakeram7_64x28]] != 4} {
    fail "vector-row macros missing"
  }

  check_pins vin_data* south
  check_pins vin_clk south
  check_pins clk_core south
  check_pins rst_vin_n south
  foreach pattern {mreq_* mret_* mwr_* mdone_valid mflush csr_*} {
    check_pins $pattern north
  }
  foreach pattern {scan_in* scan_out*} {
    check_pins $pattern south
  }
  check_keepout 1.0
  set layer_files {flow/lane/place.tcl flow/lane/cts.tcl flow/lane/global_route.tcl flow/lane/detail_route.tcl flow/lane/settings.tcl}
  set top_layer M6
} else {

  # lanes in a row on the south margin, channels at most 10 um
  set lanes [lsort -real -index 1 [lmap inst [macros_of ids_lane] {list $inst [lindex [box_of $inst] 0]}]]
  if {[llength $lanes] != 8} {
    fail "[llength $lanes] lanes, expected 8"
  }
  set previous {}
  foreach entry $lanes {
    set inst [lindex $entry 0]
    lassign [box_of $inst] x0 y0 x1 y1
    if {$y0 - $core_y0 > 10.0} {
      fail [format "lane [$inst getName] stands %.1f um above the core's south edge" [expr {$y0 - $core_y0}]]
    }
    if {$previous ne {}} {
      set channel [expr {$x0 - $previous}]
      puts [format "channel before [$inst getName] %.2f um" $channel]
      if {$channel > 10.0} {
        fail [format "channel of %.2f um before [$inst getName]" $channel]
      }
    }
    set previous $x1
  }

  # buffers below the AXI port at the middle of the north edge
  set buffers [macros_of fakeregfile_128x64]
  if {[llength $buffers] != 12} {
    fail "[llength $buffers] buffer macros, expected 12"
  }
  set middle [expr {($core_x0 + $core_x1) / 2.0}]
  foreach inst $buffers {
    lassign [box_of $inst] x0 y0 x1 y1
    if {abs(($x0 + $x1) / 2.0 - $middle) > 250.0 || $core_y1 - $y1 > 40.0} {
      fail "buffer macro [$inst getName] is not below the AXI port"
    }
  }

  check_pins axi_* north
  check_pins clk_fab north
  check_pins apb_* east
  check_pins pclk east
  check_pins scan_mode east
  check_pins scan_en east
  check_pins scan_clk east
  check_pins {scan_in\[6[4-9]\]} east
  check_pins {scan_in\[7[01]\]} east
  check_pins {scan_out\[6[4-9]\]} east
  check_pins {scan_out\[7[01]\]} east
  check_pins vin*_data* south

  # each lane's own chains under the lane
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction chain] || $chain >= 64} {
      continue
    }
    lassign [pin_edge $bterm] edge x y
    lassign [lindex $lanes [expr {$chain / 8}]] lane
    lassign [box_of $lane] x0 y0 x1 y1
    if {$edge ne "south" || $x < $x0 || $x > $x1} {
      fail [format "pin [$bterm getName] at (%.1f, %.1f) on the $edge edge, expected under lane [expr {$chain / 8}]" $x $y]
    }
  }
  check_corner clk_core 30.0
  check_keepout 1.0
  set layer_files {flow/top/place.tcl flow/top/cts.tcl flow/top/global_route.tcl flow/top/detail_route.tcl flow/top/settings.tcl}
  set top_layer M7
}

# routing layers of the flow's settings: signal and clock ranges, the router's top layer and
# the trunk's layers all stay at or below the level's top layer
proc layer_number {layer} {
  return [string range $layer 1 end]
}
foreach file $layer_files {
  if {![file exists $file]} {
    fail "$file is missing"
    continue
  }
  set text [read [open $file]]
  if {[string match "*settings.tcl" $file]} {
    set uses [regexp -all -inline -- {set trunk_layers M\d+-(M\d+)} $text]
  } else {
    if {![regexp -- {set_routing_layers -signal M\d-(M\d+)} $text -> highest]} {
      fail "$file sets no signal routing layers"
    } elseif {$highest ne $top_layer} {
      fail "$file routes signals up to $highest, expected $top_layer"
    }
    set uses [concat [regexp -all -inline -- {-clock M\d+-(M\d+)} $text] \
      [regexp -all -inline -- {-top_routing_layer (M\d+)} $text] \
      [regexp -all -inline -- {-layers M\d+-(M\d+)} $text]]
  }
  foreach {match layer} $uses {
    if {[layer_number $layer] > [layer_number $top_layer]} {
      fail "$file: '$match' goes above $top_layer"
    }
  }
}

if {$failures > 0} {
  puts "FLOORPLAN FAIL $failures"
  exit 1
}
puts "FLOORPLAN PASS"
