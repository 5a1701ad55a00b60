# Every plain flop becomes its scan twin: the instance keeps its name, place and nets, scan
# enable goes to the scan_en port, and scan input is looped to the flop's own output until the
# chains are stitched by location after global placement. Flops with an asynchronous reset
# (the reset synchronizers) have no scan twin and are left alone.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} continue
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]

    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    if {![dict exists $nets QN]} {
        set loop [odb::dbNet_create $block ${name}_scan_loop]
        [$inst findITerm QN] connect $loop
        dict set nets QN $loop
    }
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASR} [[$inst getMaster] getName]]} { incr left }
}
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left} {
    error "scan swap: $left flops without a scan twin"
}
