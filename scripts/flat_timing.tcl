set platform $::env(PLATFORM_DIR)

# Before the top has an extraction its nets get the parasitics that the router's global routes
# give, in a session of their own; the database is the flow's, so this runs where the flow does.
if {[info exists ::env(FLAT_ESTIMATE_DB)]} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2?????.lib*] {
    read_liberty $file
  }
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FLAT_ESTIMATE_DB)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing -spef_file $::env(FLAT_TOP_SPEF)
  exit 0
}

set corner [string toupper $::env(FLAT_CORNER)]
set mode $::env(FLAT_MODE)
set out [open $::env(FLAT_REPORT) w]
set failures 0

proc say {text} {
  global out
  puts $text
  puts $out $text
}

proc verdict {passed text} {
  global failures
  if {!$passed} {
    incr failures
  }
  say "FLAT [expr {$passed ? "PASS" : "FAIL"}] $text"
}

proc stop {text} {
  global out
  say "FLAT FAIL $text"
  close $out
  exit 1
}

foreach name {FLAT_LANE_NETLIST FLAT_TOP_NETLIST FLAT_LANE_SPEF FLAT_TOP_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not a readable file"
  }
}
say "corner $corner, mode $mode"
say "lane: $::env(FLAT_LANE_NETLIST), $::env(FLAT_LANE_SPEF)"
say "top: $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF)"

# Cells of the corner, in the releases that the flow reads; the macros have a typical view only,
# which the SDC derates.
set libraries {}
foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_2?????.lib*] {
  if {![string match "*250407*" $file]} {
    lappend libraries $file
  }
}
if {[llength $libraries] != 15} {
  stop "[llength $libraries] cell libraries for $corner, expected 15"
}
foreach file $libraries {
  read_liberty $file
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_64x28 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ids_top
set lanes [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == ids_lane"] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
  stop "[llength $lanes] lane instances, expected 8"
}

set ::clock_tree_built 1
read_sdc constraints/ids_top_${mode}.sdc
set_propagated_clock [all_clocks]

# The lane's own crossings between its video clock and clk_core stand in the lane's SDC, which
# the top does not read; flat, each lane's pair of clocks gets the same bound.
if {$mode eq "func"} {
  set core_period [get_property [get_clocks clk_core] period]
  for {set lane 0} {$lane < 8} {incr lane} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks vin$lane] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks vin$lane] -to [get_clocks clk_core]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks vin$lane]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks vin$lane]
  }
}

# parasitics: each lane copy from the lane's extraction, then the top's own nets
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Drivers without parasitics are left only where their net has no load: outputs that nothing
# reads and inputs that nothing uses. Any other would be timed without its wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $out $annotation
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr unannotated
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $object] || ![llength $net]} {
    lappend loaded $name
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$pin ne $object && [get_property $pin direction] eq "input"} {
      lappend loaded $name
      break
    }
  }
}
say "drivers without parasitics: $unannotated, of them with a load: [llength $loaded]"
if {[llength $loaded]} {
  verdict 0 "parasitics missing on [llength $loaded] loaded nets, first [lindex $loaded 0]"
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
}
puts $out $paths
verdict [expr {$setup >= 0}] [format "setup worst slack %.1f ps, limit 0" $setup]
verdict [expr {$hold >= 0}] [format "hold worst slack %.1f ps, limit 0" $hold]
say [format "TIMING %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f endpoints %d" [string tolower $corner] $mode \
  $setup [expr {[sta::total_negative_slack_cmd max] * 1e12}] $hold [sta::endpoint_count]]

# The top's port delays count from the mean clock arrival at the registers, which flat takes
# over the lanes' registers too, so the paths between registers are also reported apart.
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach {delay kind} {max setup min hold} {
  with_output_to_variable text { report_checks -path_delay $delay -from $launch -to $capture -format end -digits 1 }
  set slacks [lmap {match slack verdict} [regexp -all -inline {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text] {set slack}]
  if {[llength $slacks]} {
    say [format "%s worst slack between registers %.1f ps" $kind [tcl::mathfunc::min {*}$slacks]]
  } else {
    say "no $kind path between registers found"
  }
}

# The late arrival of a clock's rising edge at every register it reaches and the other clocks
# do not, grouped by lane and top; SRAM clock pins and clock gates are left out, as in the
# lane's own clock check.
proc arrivals {clock pins {others {}}} {
  global lanes
  set head "([get_name [get_clocks $clock]] ^) r "
  set groups [dict create]
  set unread 0
  set latest ""
  set latest_late 0.0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set at [string first $head $text]
    set elsewhere 0
    foreach other $others {
      if {[string first "($other " $text] >= 0} {
        set elsewhere 1
      }
    }
    if {$at < 0 || $elsewhere} {
      incr unread
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match "fake*" $master] || [string match "ICG*" $master]} {
      continue
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      stop "unreadable arrival of $clock at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    set group top
    foreach lane $lanes {
      if {[string first "$lane/" $name] == 0} {
        set group $lane
        break
      }
    }
    dict lappend groups $group $late
    if {$latest eq "" || $late > $latest_late} {
      set latest $pin
      set latest_late $late
    }
  }
  return [list $groups $unread $latest]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}]]
}

# In shift the test clock reaches every register. The clk_core tree's registers are those that
# a clock defined on the clk_core mux's output reaches and clocks defined on the clk_fab and pclk
# muxes' outputs do not; the first clock's arrivals count from the scan_clk port. Slack is read
# before these clocks are defined.
set label [expr {$mode eq "func" ? "clk_core" : "scan_clk"}]
set others {}
if {$mode eq "func"} {
  set clock clk_core
} else {
  foreach {name mux} {core_tree u_core_clock_mux fab_tree u_fab_clock_mux apb_tree u_apb_clock_mux} {
    set output [get_pins -quiet $mux.u_mux/Y]
    if {[llength $output] != 1} {
      stop "no clock mux output $mux.u_mux/Y"
    }
    create_generated_clock -name $name -source [get_ports scan_clk] -divide_by 1 -combinational $output
  }
  set_propagated_clock [get_clocks {core_tree fab_tree apb_tree}]
  set clock core_tree
  set others {fab_tree apb_tree}
}
set core_pins [all_registers -clock $clock -edge_triggered -clock_pins]
lassign [arrivals $clock $core_pins $others] groups unread latest
say "registers of the clk_core tree: [llength $core_pins] found, [expr {[llength $core_pins] - $unread}] reached in this mode"

set lane_skew 0.0
set lane_worst ""
set all {}
foreach group [concat $lanes top] {
  if {![dict exists $groups $group]} {
    stop "no register of the clk_core tree in $group"
  }
  set values [dict get $groups $group]
  lassign [spread $values] low high skew
  lappend all {*}$values
  say [format "%s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $label $group [llength $values] $low $high $skew]
  if {$group ne "top" && $skew > $lane_skew} {
    set lane_skew $skew
    set lane_worst $group
  }
}
lassign [spread $all] low high block_skew
say [format "%s over the block: insertion %.1f to %.1f ps, skew %.1f ps" $label $low $high $block_skew]
set summary [list [list $label $latest $high $block_skew [llength $all]]]

# The insertion limits are those of the functional clocks from their ports; in shift the test
# clock enters on the east edge and crosses the die to the clk_core mux first, so its figure
# is printed without a limit.
if {$mode eq "func"} {
  verdict [expr {$high <= 650.0}] [format "clk_core insertion %.1f ps, limit 650 ps" $high]
  set video_high 0.0
  set video_worst ""
  for {set lane 0} {$lane < 8} {incr lane} {
    lassign [arrivals vin$lane [all_registers -clock vin$lane -edge_triggered -clock_pins]] video video_unread video_latest
    set values [concat {*}[dict values $video]]
    if {![llength $values]} {
      stop "vin$lane reaches no register"
    }
    lassign [spread $values] vlow vhigh vskew
    say [format "vin%d: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $lane [llength $values] $vlow $vhigh $vskew]
    lappend summary [list vin$lane $video_latest $vhigh $vskew [llength $values]]
    if {$vhigh > $video_high} {
      set video_high $vhigh
      set video_worst vin$lane
    }
  }
  verdict [expr {$video_high <= 380.0}] [format "vin insertion %.1f ps (%s), limit 380 ps" $video_high $video_worst]
  set trees {clk_fab clk_fab {} pclk pclk {}}
} else {
  say [format "scan_clk insertion from its port %.1f ps, no limit in shift" $high]
  set trees {fab_tree scan_clk.fab_tree {core_tree apb_tree} apb_tree scan_clk.apb_tree {core_tree fab_tree}}
}

# the top's other trees, in shift as the test clock reaches them through their muxes
foreach {tree name excluded} $trees {
  lassign [arrivals $tree [all_registers -clock $tree -edge_triggered -clock_pins] $excluded] found unread tree_latest
  set values [concat {*}[dict values $found]]
  if {![llength $values]} {
    stop "$name reaches no register"
  }
  lassign [spread $values] low high skew
  say [format "%s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $name [llength $values] $low $high $skew]
  lappend summary [list $name $tree_latest $high $skew [llength $values]]
}
verdict [expr {$lane_skew <= 60.0}] [format "clk_core skew in a lane %.1f ps (%s), limit 60 ps" $lane_skew $lane_worst]
verdict [expr {$block_skew <= 120.0}] [format "clk_core skew over the block %.1f ps, limit 120 ps" $block_skew]

# clock paths to the latest register of each clock
proc step_kind {instance cell} {
  if {[regexp {(^|/)trunk_[0-9]+$} $instance]} {
    return repeater
  }
  if {[string match "*clock_mux*" $instance]} {
    return mux
  }
  switch -glob $cell {
    ICG* {return gate}
    BUF* {return buffer}
    HB* {return buffer}
    INV* {return inverter}
  }
  return cell
}

proc lane_of {name} {
  global lanes
  foreach lane $lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return ""
}

# One row a cell: the wire into it, its delay and the arrival at its output. A lane pin is no
# point of the timing graph, so its row takes the arrival at the driver ahead of it and the wire
# across the pin stays whole on the first cell inside the lane.
proc clock_path {clock pin latest} {
  set target [get_full_name $pin]
  with_output_to_variable text { report_path -max -format full_clock_expanded -fields {input_pins} -digits 1 $pin rise }
  set path_clock ""
  set points {}
  foreach line [split $text \n] {
    if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+clock (\S+) \(rise edge\)\s*$} $line -> name]} {
      set path_clock $name
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> delay time name cell]} {
      lappend points [list $delay $time $name $cell]
    }
  }
  if {$path_clock ne $clock} {
    stop "clock path to $target is of clock '$path_clock', not $clock"
  }
  if {![llength $points] || [lindex $points 0 3] ne "in"} {
    stop "clock path to $target does not start at a port"
  }
  lassign [lindex $points end] delay time name cell
  if {$name ne $target || abs($time - $latest) > 0.15} {
    stop [format "clock path to %s ends at %s at %s ps, the latest arrival is %.1f ps" $target $name $time $latest]
  }

  set rows {}
  set pending ""
  set wire "-"
  set region ""
  set last_time 0.0
  foreach point $points {
    lassign $point delay time name cell
    if {$cell eq "in"} {
      lappend rows [list port $name - - $delay $time]
      set last_time $time
      continue
    }
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {$instance eq $pending} {
      lappend rows [list [step_kind $instance $cell] $instance $cell $wire $delay $time]
      set pending ""
    } else {
      set lane [lane_of $name]
      if {$lane ne $region} {
        if {$lane eq ""} {
          stop "clock path to $target leaves $region at $name"
        }
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        set port [string range $net [string length "$lane/"] end]
        if {[string first "$lane/" $net] != 0 || ![llength [get_pins -quiet -of_objects [get_cells $lane] -filter "name == $port"]]} {
          stop "no pin of $lane on the clock net $net"
        }
        lappend rows [list pin $lane/$port - - - $last_time]
        set region $lane
      }
      set pending $instance
      set wire $delay
    }
    set last_time $time
  }
  lappend rows [list register $target $cell $wire - $time]
  return $rows
}

# The tree clocks of shift stop the test clock at the muxes, so they are removed before its
# paths are reported from the port.
if {$mode eq "shift"} {
  delete_generated_clock [get_clocks {core_tree fab_tree apb_tree}]
}
puts $out "\nclock paths to the latest registers, late arrival in ps"
puts $out "the wire across a lane pin is given whole on the first cell inside the lane\n"
foreach entry $summary {
  lassign $entry name pin high
  set rows [clock_path [expr {$mode eq "func" ? $name : "scan_clk"}] $pin $high]
  set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 1]}]]
  set row_format "  %-8s  %-${width}s  %-24s %6s %6s %8s"
  puts $out "clock path of $name to [get_full_name $pin], [llength $rows] steps"
  puts $out [format $row_format step point cell wire delay arrival]
  foreach row $rows {
    puts $out [format $row_format {*}$row]
  }
  puts $out ""
}
foreach entry $summary {
  lassign $entry name pin high skew count
  say [format "CLOCK %s %s %s insertion %.1f skew %.1f registers %d" $name [string tolower $corner] $mode $high $skew $count]
}

close $out
exit [expr {$failures ? 1 : 0}]
