source [file join [file dirname [info script]] read_layout.tcl]
read_layout $::env(HOLD_LEFS) $::env(HOLD_DEF)

set level $::env(HOLD_LEVEL)
set limit 7.0
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]

# The flow's hold repair names every cell it adds hold<number>, and the top's fixed delay chains
# at the lane scan inputs and outputs are lane<N>_scan<chain>_delay<number> and
# lane<N>_scan_out<chain>_delay<number>; setup repair, the clock tree and the port buffers use
# other names, so the name alone tells the hold buffers apart.
set hold_pattern {^(hold[0-9]+|lane[0-9]+_scan(_out)?[0-9]+_delay[0-9]+)$}

proc area_of {master} {
  global unit
  return [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
}

# standard cells of this level and the hold buffers among them
set cell_area 0.0
set cell_count 0
set hold {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp $hold_pattern [$inst getName]]} {
    dict set hold [$inst getName] $inst
  }
}

proc hold_buffer {inst} {
  global hold
  return [dict exists $hold [$inst getName]]
}

# The pins at the far ends of a chain of hold buffers: the driver behind it and the loads ahead.
# Other buffers and inverters on the way (setup repair's) are looked through, so that the ends
# are pins of logic, registers, macros or ports.
proc chain_ends {start} {
  set chain [list $start]
  set queue [list [list $start both]]
  set seen [dict create [$start getName] 1]
  set ends {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] inst way
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      set input [$iterm isInputSignal]
      if {($input && $way eq "ahead") || (!$input && $way eq "behind")} {
        continue
      }
      set facing [expr {$input ? "isOutputSignal" : "isInputSignal"}]
      set next [expr {$input ? "behind" : "ahead"}]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$other $facing]} {
          continue
        }
        if {[hold_buffer $neighbour]} {
          if {![dict exists $seen [$neighbour getName]]} {
            dict set seen [$neighbour getName] 1
            lappend chain $neighbour
            lappend queue [list $neighbour both]
          }
        } elseif {[regexp {^(BUF|INV|HB)} [[$neighbour getMaster] getName]]} {
          if {![dict exists $seen [$neighbour getName]]} {
            dict set seen [$neighbour getName] 1
            lappend queue [list $neighbour $next]
          }
        } else {
          lappend ends [list pin $other]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq ($input ? "INPUT" : "OUTPUT")} {
          lappend ends [list port $bterm]
        }
      }
    }
  }
  return [list $chain $ends]
}

# The cause of a chain, from its ends, first match wins: an SRAM pin, a pin of the lane's
# boundary (the lane's ports, or an ids_lane pin at the top), a scan input (a scan flop's SI
# or a lockup latch's D), and otherwise other, of which the top's own ports are counted apart.
proc cause_of {ends} {
  global level
  set causes {}
  foreach end $ends {
    lassign $end kind object
    if {$kind eq "port"} {
      lappend causes [expr {$level eq "lane" ? "boundary" : "port"}]
      continue
    }
    set master [[$object getInst] getMaster]
    set name [$master getName]
    set pin [[$object getMTerm] getName]
    if {$name eq "ids_lane"} {
      lappend causes boundary
    } elseif {[$master isBlock]} {
      lappend causes sram
    } elseif {[string match "SDF*" $name] && $pin eq "SI"} {
      lappend causes scan
    } elseif {[string match "DLL*" $name] && $pin eq "D"} {
      lappend causes scan
    }
  }
  foreach cause {sram boundary scan port} {
    if {$cause in $causes} {
      return $cause
    }
  }
  return other
}

set classes {sram boundary scan other}
set titles {sram "SRAM pins" boundary "lane boundary" scan "scan crossings" other "other"}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
set top_ports 0
set done [dict create]
set chains [open $::env(HOLD_REPORT).chains w]
dict for {name inst} $hold {
  if {[dict exists $done $name]} {
    continue
  }
  lassign [chain_ends $inst] chain ends
  set cause [cause_of $ends]
  if {$cause eq "port"} {
    set cause other
    incr top_ports [llength $chain]
  }
  set names {}
  foreach end $ends {
    lassign $end kind object
    lappend names [expr {$kind eq "port" ? [$object getName] : "[[$object getInst] getName]/[[$object getMTerm] getName]"}]
  }
  puts $chains "$cause [llength $chain] [lmap member $chain {$member getName}] : $names"
  foreach member $chain {
    dict set done [$member getName] 1
    dict incr count $cause
    dict set area $cause [expr {[dict get $area $cause] + [area_of [$member getMaster]]}]
  }
}

close $chains

set out [open $::env(HOLD_REPORT) w]
proc say {text} {
  global out
  puts $text
  puts $out $text
}

set failures 0
say [format "standard cells %d, %.1f um2 (fill, taps and decaps left out)" $cell_count $cell_area]
if {$cell_count == 0 || $cell_area <= 0.0} {
  say "HOLD FAIL no standard cell read from $::env(HOLD_DEF)"
  exit 1
}

set total_count [dict size $hold]
set total_area 0.0
foreach class $classes {
  set share [expr {100.0 * [dict get $area $class] / $cell_area}]
  set total_area [expr {$total_area + [dict get $area $class]}]
  say [format "hold buffers on %-15s %6d cells %9.2f um2 %6.2f%%" "[dict get $titles $class]:" \
    [dict get $count $class] [dict get $area $class] $share]
}
if {$level eq "top"} {
  say "of them at the top's own ports: $top_ports cells"
}
set share [expr {100.0 * $total_area / $cell_area}]

# A hold buffer count of zero more likely means that the repair names its cells otherwise than
# that the level needs none, so it fails until someone looks.
if {$total_count == 0} {
  say "HOLD FAIL no cell named like a hold buffer ($hold_pattern)"
  incr failures
} elseif {$share >= $limit} {
  say [format "HOLD FAIL hold buffers %d cells %.2f um2, %.2f%% of standard-cell area, limit under %.1f%%" \
    $total_count $total_area $share $limit]
  incr failures
} else {
  say [format "HOLD PASS hold buffers %d cells %.2f um2, %.2f%% of standard-cell area, limit under %.1f%%" \
    $total_count $total_area $share $limit]
}
close $out
exit [expr {$failures ? 1 : 0}]
