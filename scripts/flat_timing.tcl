# flat timing of the die across the lane boundary, one corner and mode a session:
# FLAT_CORNER (SS, TT or FF), FLAT_MODE (func or shift), FLAT_LANE_NETLIST, FLAT_TOP_NETLIST,
# FLAT_LANE_SPEF and FLAT_TOP_SPEF (empty before routing), FLAT_REPORT
set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

# libraries of the corner; the macros have a typical view only
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] {
      if {![string match "*250407*" $file]} {
        read_liberty $file
      }
    }
  }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_64x28 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ids_top

set ::clock_tree_built 1
read_sdc constraints/ids_top_${mode}.sdc
set_propagated_clock [all_clocks]

# parasitics: each lane copy from the lane's extraction, then the top's own nets
set lanes [lsort [get_cells -hierarchical -filter "ref_name == ids_lane"]]
if {[llength $lanes] != 8} {
  puts "FLAT FAIL [llength $lanes] lane instances"
  exit 1
}
if {$::env(FLAT_LANE_SPEF) ne ""} {
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)
}

set_cmd_units -time ps
set out [open $report w]
puts $out "corner $corner, mode $mode"

# worst setup and hold over the die
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $out [format "setup worst slack %.1f ps" [expr {$setup * 1e12}]]
puts $out [format "hold worst slack %.1f ps" [expr {$hold * 1e12}]]
with_output_to_variable paths { report_checks -path_delay min -group_path_count 5 -format end }
puts $out $paths
with_output_to_variable paths { report_checks -path_delay max -group_path_count 5 -format end }
puts $out $paths

# clock arrival, port to register, at every register of a clock
proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clock [^)]*\)\s+r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    if {![regexp {r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      return {}
    }
  }
  return $late
}

set clock [expr {$mode eq "func" ? "clk_core" : "scan_clk"}]
set groups [dict create top {}]
foreach lane $lanes {
  dict set groups [get_full_name $lane] {}
}
set unread 0
foreach pin [all_registers -clock $clock -clock_pins] {
  if {[string match "fake*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [late_arrival $pin]
  if {$arrival eq {}} {
    incr unread
    continue
  }
  set name [get_full_name $pin]
  set group top
  foreach lane $lanes {
    if {[string first "[get_full_name $lane]/" $name] == 0} {
      set group [get_full_name $lane]
      break
    }
  }
  dict lappend groups $group $arrival
}

set failures 0
if {$unread > 0} {
  puts $out "FLAT FAIL $unread register clock pins without a readable arrival"
  incr failures
}
set all {}
foreach group [dict keys $groups] {
  set values [dict get $groups $group]
  if {![llength $values]} {
    puts $out "FLAT FAIL no $clock register in $group"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend all {*}$values
  puts $out [format "%s %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $clock $group \
    [llength $values] $low $high [expr {$high - $low}]]
  if {$group ne "top" && $high - $low > 60.0} {
    puts $out "FLAT FAIL skew in $group over 60 ps"
    incr failures
  }
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts $out [format "%s block: insertion at most %.1f ps, skew %.1f ps" $clock $high [expr {$high - $low}]]

# the specification's limits: 650 ps of insertion, 120 ps of skew over the block
if {$high > 650.0} {
  puts $out "FLAT FAIL insertion over 650 ps"
  incr failures
}
if {$high - $low > 120.0} {
  puts $out "FLAT FAIL skew over the block over 120 ps"
  incr failures
}
if {$setup < 0 || $hold < 0} {
  puts $out "FLAT FAIL negative slack"
  incr failures
}
puts $out [expr {$failures ? "FLAT FAIL $failures" : "FLAT PASS"}]
close $out
exit [expr {$failures ? 1 : 0}]
