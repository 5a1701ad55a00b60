# Chains are stitched by location after the first global placement. A level's own chains take
# the scan_out ports that synthesis tied low, each with the scan_in port of the same index, so
# the lane stitches all eight and the top only 64 to 71, as the lanes' chains pass through it.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}

# A port tied low, directly or through one buffer: the tie's output pin, and the buffer's input
# that the chain will drive in its place.
proc scan_tie_pin {net} {
    set driver [scan_driver $net]
    if {$driver eq {}} { return {} }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIELO* $master]} {
        return [list $driver {}]
    }
    if {![string match BUF* $master]} { return {} }
    set follow [[$driver getInst] findITerm A]
    set tie [scan_driver [$follow getNet]]
    if {$tie eq {} || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} { return {} }
    return [list $tie $follow]
}

# the port that a net comes from through buffers and inverters, and the inversions on the way
proc scan_net_root {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [scan_driver $net]
        if {$driver eq {}} { return {} }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

# chain ports
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set tie [scan_tie_pin [$bterm getNet]]
    if {$tie eq {}} continue
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL"} {
        error "scan stitch: scan_out\[$index\] has no scan_in\[$index\]"
    }
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $in_net
    }
    if {[llength [$in_net getITerms]]} {
        error "scan stitch: scan_in\[$index\] already has loads"
    }
    lappend chain_ports [list $index $in_net $bterm $tie]
}
set chain_ports [lsort -integer -index 0 $chain_ports]
set chain_count [llength $chain_ports]
if {$chain_count == 0} {
    error "scan stitch: no scan_out port is tied low, so there is no chain to stitch"
}

# Clock domains in the order their clocks reach the registers in shift, earliest first: vin and
# pclk registers sit by their pins, clk_fab ones by the AXI port, and clk_core registers at the
# end of the longest tree. Chains take the domains in this order, so each change of domain in a
# chain is a launch from an earlier clock into a later one.
set domain_order {vin* pclk clk_fab clk_core}

# scan flops with their clocks and centres
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    set name [$inst getName]
    if {[string match SDFL* $master]} {
        error "scan stitch: $name is a falling-edge flop, which the chains do not order"
    }
    lassign [scan_net_root [[$inst findITerm SE] getNet]] enable_root inversions
    if {$enable_root ne "scan_en" || $inversions % 2} {
        error "scan stitch: scan enable of $name does not come from scan_en"
    }
    set clock_name [lsort -unique [lmap clock [get_property [get_pins $name/CLK] clocks] { get_name $clock }]]
    if {[llength $clock_name] != 1} {
        error "scan stitch: $name is clocked by [llength $clock_name] clocks"
    }
    set rank -1
    foreach pattern $domain_order {
        incr rank
        if {[string match $pattern $clock_name]} break
    }
    if {![string match [lindex $domain_order $rank] $clock_name]} {
        error "scan stitch: clock $clock_name of $name is not in the domain order"
    }
    set box [$inst getBBox]
    lappend scan_flops [list $inst $rank $clock_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $scan_flops]

# The chains start and end at the die edge that holds their ports, so that the port paths stay
# short in the functional mode too, where they are timed at clk_core. Depth counts from that edge.
set die [$block getDieArea]
set pin_x 0
set pin_y 0
foreach ports $chain_ports {
    set box [[lindex $ports 2] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2}]
}
set pin_x [expr {$pin_x / $chain_count}]
set pin_y [expr {$pin_y / $chain_count}]
set edge [lindex [lsort -integer -index 1 [list \
    [list west [expr {$pin_x - [$die xMin]}]] [list east [expr {[$die xMax] - $pin_x}]] \
    [list south [expr {$pin_y - [$die yMin]}]] [list north [expr {[$die yMax] - $pin_y}]]]] 0 0]

proc scan_depth_across {edge die x y} {
    switch $edge {
        west { return [list [expr {$x - [$die xMin]}] $y] }
        east { return [list [expr {[$die xMax] - $x}] $y] }
        south { return [list [expr {$y - [$die yMin]}] $x] }
        north { return [list [expr {[$die yMax] - $y}] $x] }
    }
}

set placed {}
foreach flop $scan_flops {
    lassign $flop inst rank clock_name x y
    lappend placed [list $inst $rank $clock_name {*}[scan_depth_across $edge $die $x $y]]
}
set depth_low [lindex [lsort -integer -index 3 $placed] 0 3]
set depth_high [lindex [lsort -integer -index 3 $placed] end 3]
set placed [lsort -integer -index 4 $placed]
set across_low [lindex $placed 0 4]
set across_high [lindex $placed end 4]

# Each chain takes a stripe of equal count across the edge, and runs out along one half of it and
# back along the other. Each half is ordered as a serpentine in bands along the depth, at the
# pitch that makes the stitched wire shortest for evenly spread flops.
set pitch [expr {max(1, int(sqrt(3.0 * ($across_high - $across_low) * ($depth_high - $depth_low) / $flop_count)))}]
set turn [expr {2 * (($depth_high - $depth_low) / $pitch) + 1}]
set span [expr {$across_high - $across_low + 1}]
# A synchronizer's first stage must feed nothing but its second stage and a scan mux, so it never
# ends a chain and never drives a lockup latch.
proc scan_first_stage {inst} {
    return [regexp {(^|\.)meta(\\?\[\d+\\?\])?(\$|$)} [$inst getName]]
}

set members {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend members [lrange $placed [expr {$flop_count * $index / $chain_count}] [expr {$flop_count * ($index + 1) / $chain_count - 1}]]
}

# A stripe whose flops of one domain are all synchronizer first stages trades one of them for
# another flop of that domain from the nearest stripe that can spare one.
proc scan_spare {stripe clock_name} {
    set spare {}
    foreach flop $stripe {
        if {[lindex $flop 2] eq $clock_name && ![scan_first_stage [lindex $flop 0]]} { lappend spare $flop }
    }
    return $spare
}

set trades 0
for {set index 0} {$index < $chain_count} {incr index} {
    foreach clock_name [lsort -unique [lmap flop [lindex $members $index] { lindex $flop 2 }]] {
        if {[llength [scan_spare [lindex $members $index] $clock_name]]} continue
        set traded 0
        for {set distance 1} {$distance < $chain_count && !$traded} {incr distance} {
            foreach other [list [expr {$index - $distance}] [expr {$index + $distance}]] {
                if {$other < 0 || $other >= $chain_count} continue
                set spare [scan_spare [lindex $members $other] $clock_name]
                if {[llength $spare] < 2} continue
                set given [lindex $spare 0]
                set taken [lsearch -inline -index 2 [lindex $members $index] $clock_name]
                set stripe [lindex $members $index]
                lset members $index [lreplace $stripe [lsearch -exact $stripe $taken] [lsearch -exact $stripe $taken] $given]
                set stripe [lindex $members $other]
                lset members $other [lreplace $stripe [lsearch -exact $stripe $given] [lsearch -exact $stripe $given] $taken]
                set traded 1
                incr trades
                break
            }
        }
        if {!$traded} {
            error "scan stitch: every $clock_name flop of stripe $index is a synchronizer first stage, and no stripe can spare another"
        }
    }
}

set stripes {}
foreach stripe $members {
    set stripe [lsort -integer -index 4 $stripe]
    set half [expr {[llength $stripe] / 2}]
    set keyed {}
    set position 0
    foreach flop $stripe {
        lassign $flop inst rank clock_name depth across
        set band [expr {($depth - $depth_low) / $pitch}]
        set along [expr {$band % 2 ? $across_high - $across : $across - $across_low}]
        if {$position >= $half} {
            set band [expr {$turn - $band}]
        }
        lappend keyed [list $inst $rank $clock_name [expr {$band * $span + $along}]]
        incr position
    }

    # the domains one after another, each in the stripe's order
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -dictionary -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend stripes [lmap entry $keyed { list [lindex $entry 0] [lindex $entry 2] }]
}

# ports along the edge in the order of the stripes
set ordered_ports {}
foreach ports $chain_ports {
    set box [[lindex $ports 2] getBBox]
    lassign [scan_depth_across $edge $die [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] depth across
    lappend ordered_ports [list $across $ports]
}
set chain_ports [lmap entry [lsort -integer -index 0 $ordered_ports] { lindex $entry 1 }]

# where a first stage would end a domain's run, the nearest other flop of the run takes its place
proc scan_settle_ends {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set end 0} {$end <= $last} {incr end} {
        set domain [lindex $chain $end 1]
        if {$end < $last && [lindex $chain [expr {$end + 1}] 1] eq $domain} continue
        if {![scan_first_stage [lindex $chain $end 0]]} continue
        set found -1
        for {set other [expr {$end - 1}]} {$other >= 0 && [lindex $chain $other 1] eq $domain} {incr other -1} {
            if {![scan_first_stage [lindex $chain $other 0]]} {
                set found $other
                break
            }
        }
        if {$found < 0} {
            error "scan stitch: a run of [lindex $chain $end 1] flops holds only synchronizer first stages"
        }
        set moved [lindex $chain $found]
        set chain [linsert [lreplace $chain $found $found] $end $moved]
        incr ::scan_moves
    }
    return $chain
}

set scan_moves 0
set chains [lmap stripe $stripes { scan_settle_ends $stripe }]

# stitch: SI from the previous flop's QN, through a lockup latch where the domain changes
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set ties {}
set listing {}
set summary {}
foreach chain $chains ports $chain_ports {
    lassign $ports index in_net out_bterm tie
    set net $in_net
    set previous {}
    set latches 0
    set length 0
    set crossings {}
    set lines {}
    foreach entry $chain {
        lassign $entry inst domain
        if {$previous ne {} && [lindex $previous 1] ne $domain} {
            set launch [lindex $previous 0]
            set latch_name scan_lockup_${index}_$latches
            set latch [odb::dbInst_create $block $latch_master $latch_name]
            $latch setLocation {*}[$launch getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm Q] connect $net
            lappend lines "$index latch [lindex $previous 1] $latch_name"
            lappend crossings "[lindex $previous 1] to $domain"
            incr latches
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan_out]
            [$inst findITerm QN] connect $net
        }
        lappend lines "$index flop $domain [$inst getName]"
        if {$previous ne {}} {
            set length [expr {$length + abs([[$inst getBBox] xMin] - [[[lindex $previous 0] getBBox] xMin]) \
                + abs([[$inst getBBox] yMin] - [[[lindex $previous 0] getBBox] yMin])}]
        }
        set previous $entry
    }

    # scan_out: the port buffer follows the chain in place of the tie
    lassign $tie tie_pin follow
    lappend ties [$tie_pin getInst]
    if {$follow eq {}} {
        set port_net [$out_bterm getNet]
        $tie_pin disconnect
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
        $buffer setLocation {*}[[lindex $previous 0] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    } else {
        $follow disconnect
        $follow connect $net
    }

    set flops [llength $chain]
    lappend listing "chain $index scan_in\[$index\] scan_out\[$index\] $flops $latches" {*}$lines
    lappend summary [list $index $flops $latches $crossings [expr {double($length) / $dbu}]]
}

# ties left without a load
foreach tie [lsort -unique $ties] {
    set tie_net [[$tie findITerm L] getNet]
    set loads 0
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        incr loads [llength [$tie_net getBTerms]]
    }
    if {$loads == 0} {
        odb::dbInst_destroy $tie
        if {$tie_net ne "NULL"} { odb::dbNet_destroy $tie_net }
    }
}

# supplies of the new latches and buffers
global_connect

# chain order for the shift simulation
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file [join $listing \n]
close $chain_file

set total_latches 0
foreach entry [lsort -integer -index 0 $summary] {
    lassign $entry index flops latches crossings length
    incr total_latches $latches
    puts [format "scan chain %2d: %5d flops, %5.0f um between flops, %d lockup latches %s" \
        $index $flops $length $latches [join $crossings ", "]]
}
puts "scan stitch: $chain_count chains from the $edge edge, $flop_count flops, $total_latches lockup latches,\
    synchronizer first stages $trades traded between stripes and $scan_moves moved off a run's end,\
    band pitch [format %.2f [expr {double($pitch) / $dbu}]] um"
