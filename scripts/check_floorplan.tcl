set design $::env(DESIGN)
source flow/$design/setup.tcl
set chain_report build/$design/scan_chains.txt
read_db build/$design/scan.odb
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "CHECK-PASS $message"
    } else {
        puts "CHECK-FAIL $message"
        incr ::failures
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Edge of a port: the die edge that its pin touches.
proc pin_edge {name} {
    set die [[ord::get_db_block] getDieArea]
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == [$die yMax]} { return north }
            if {[$box yMin] == [$die yMin]} { return south }
            if {[$box xMin] == [$die xMin]} { return west }
            if {[$box xMax] == [$die xMax]} { return east }
        }
    }
    return none
}
proc pin_x {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    return [microns [[$bpin getBBox] xCenter]]
}
proc pin_y {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    return [microns [[$bpin getBBox] yCenter]]
}

# ROUTING LAYERS
set limits [open signoff/$design.limits.toml]
regexp {top_layer = "(\w+)"} [read $limits] -> locked_layer
close $limits
check {$top_routing_layer eq $locked_layer} "routing: the flow routes to $top_routing_layer, the limit is $locked_layer"
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
check {$high_pins == 0} "routing: $high_pins pins above $top_routing_layer"
set high_straps 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} { incr high_straps }
        }
    }
}
check {$high_straps == 0} "routing: $high_straps supply shapes above $top_supply_layer"

# SCAN FLOPS
set scan_flops 0
set plain_flops 0
set synchronizers 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { incr scan_flops }
    if {[string match DFFH* $name]} { incr plain_flops }
    if {[string match DFFASR* $name]} { incr synchronizers }
}
check {$scan_flops > 0 && $plain_flops == 0} "scan: $scan_flops SDFH flops, $plain_flops plain flops left, $synchronizers synchronizer flops kept"

# UTILIZATION AND KEEP-OUTS
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend cells $inst
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
# The placed database has no tree yet, so the top's spine is held with the
# growth allowance added back. The partition's target is the placed figure.
set used [expr {$cell_area / $row_area}]
set projected [expr {$used * (1.0 + $growth)}]

if {$design eq "opn_port"} {
    check {abs($used - $utilization) <= 0.02} [format "utilization: %.1f%% placed, target %.0f%% within 2 points, %.1f%% with growth" \
        [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $projected}]]
} else {
    check {$projected <= $spine_utilization + 0.05} [format "utilization: spine %.1f%% placed, %.1f%% with growth, at most %.0f%%" \
        [expr {100 * $used}] [expr {100 * $projected}] [expr {100 * ($spine_utilization + 0.05)}]]

    set keep_outs {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set halo [expr {[$master getName] eq "opn_port" ? $partition_halo : $sram_halo}]
        set box [$inst getBBox]
        lappend keep_outs [list [$inst getName] [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
            [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
    }
    set intruders 0
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]
        foreach keep_out $keep_outs {
            lassign $keep_out name kx0 ky0 kx1 ky1
            if {$x0 < $kx1 - 0.001 && $kx0 < $x1 - 0.001 && $y0 < $ky1 - 0.001 && $ky0 < $y1 - 0.001} {
                if {$intruders < 10} { puts "  [$inst getName] inside the keep-out of $name" }
                incr intruders
            }
        }
    }
    check {$intruders == 0} "keep-outs: $intruders cells inside a macro halo"

    # Partitions and channels
    set orientations {0 R0 1 MY 2 MX 3 R180}
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq "opn_port"} {
            regexp {(\d)$} [$inst getName] -> cluster
            check {[$inst getOrient] eq [dict get $orientations $cluster]} "macros: [$inst getName] is [$inst getOrient]"
            set gap [expr {min([microns [$box xMin]], $die_width - [microns [$box xMax]])}]
            set gap [expr {min($gap, [microns [$box yMin]], $die_height - [microns [$box yMax]])}]
            check {abs($gap - $edge_gap) < 0.06} [format "macros: [$inst getName] is %.2f um inside the die" $gap]
            set partition_box($cluster) $box
        } elseif {$master eq "fakeregfile_64x64"} {
            regexp {landing(\d)} [$inst getName] -> cluster
            set wanted [expr {$cluster < 2 ? "R0" : "MY"}]
            check {[$inst getOrient] eq $wanted} "macros: [$inst getName] is [$inst getOrient], pin edge upright"
        }
    }
    foreach {west east} {0 1 2 3} {
        set channel [microns [expr {[$partition_box($east) xMin] - [$partition_box($west) xMax]}]]
        check {$channel <= 12.0} [format "channels: %.2f um between partitions %d and %d" $channel $west $east]
    }
}

# PIN SIDES
if {$design eq "opn_port"} {
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set side [expr {[regexp {^(copy_|credit_return)} $name] ? "north" : "south"}]
        if {[pin_edge $name] ne $side} { lappend wrong $name }
    }
    check {![llength $wrong]} "pin side: [llength $wrong] pins off their edge [lrange $wrong 0 5]"
    set width [microns [$die dx]]
    check {abs([pin_x core_clk] - $width / 2) < 1.0} [format "pin side: core_clk at %.2f of %.2f um" [pin_x core_clk] $width]
    set far 0
    foreach bterm [$block getBTerms] {
        if {[string match link_* [$bterm getName]] && [pin_x [$bterm getName]] < 0.6 * $width} { incr far }
    }
    check {$far == 0} "pin side: $far link pins outside the inner 40% of the spine edge"
} else {
    set wrong {}
    set height [microns [$die dy]]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[regexp {_c(\d)(_|\[)} $name -> cluster]} {
            set side [expr {$cluster < 2 ? "north" : "south"}]
        } else {
            set side west
            if {[pin_y $name] > $height / 2} { lappend wrong $name }
        }
        if {[pin_edge $name] ne $side} { lappend wrong $name }
    }
    check {![llength $wrong]} "pin side: [llength $wrong] ports off their edge [lrange $wrong 0 5]"

    set skewed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "opn_port"} continue
        regexp {(\d)$} [$inst getName] -> cluster
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^(copy|credit)_(.*)$} $pin -> head tail]} continue
            set port ${head}_c${cluster}_$tail
            if {abs([pin_x $port] - [microns [[$iterm getBBox] xCenter]]) > 0.05} { incr skewed }
        }
    }
    check {$skewed == 0} "pin side: $skewed cluster ports not straight across from their partition pin"
}

# SCAN CHAINS
# The chain report is held to the ports and flops of the database, and every
# link of each of this level's own chains is followed in the netlist.
proc driver_net {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set chain_ports 0
while {[$block findBTerm "scan_in\[$chain_ports\]"] ne "NULL"} {
    incr chain_ports
}
set lengths {}
set members {}
if {![file exists $chain_report]} {
    check {0} "scan chains: no chain report $chain_report"
} else {
    set handle [open $chain_report]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line]
        switch [lindex $fields 0] {
            chain { dict set lengths [lindex $fields 1] [lindex $fields 2] }
            flop { dict lappend members [lindex $fields 1] [lindex $fields 3] }
            default { check {0} "scan chains: unread line in $chain_report: $line" }
        }
    }
    close $handle
}

set chain_count [dict size $lengths]
check {$chain_count == $chain_ports && $chain_ports > 0} "scan chains: $chain_count in the report, $chain_ports scan_in ports"
if {$chain_count} {
    set total [tcl::mathop::+ {*}[dict values $lengths]]
    set mean [expr {double($total) / $chain_count}]
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set longest [tcl::mathfunc::max {*}[dict values $lengths]]
    check {$shortest >= 0.9 * $mean && $longest <= 1.1 * $mean} [format "scan chains: %d to %d flops, mean %.1f, within 10%%" $shortest $longest $mean]

    # Own flops, plus the partition chains that the top counts from the partition's report
    set partition_flops 0
    dict for {chain length} $lengths {
        if {![dict exists $members $chain]} { incr partition_flops $length }
    }
    check {$total - $partition_flops == $scan_flops} "scan chains: [expr {$total - $partition_flops}] own flops on chains, $scan_flops SDFH flops placed"
}

set broken {}
dict for {chain names} $members {
    if {[llength $names] != [dict get $lengths $chain]} {
        lappend broken "chain $chain lists [llength $names] flops for a length of [dict get $lengths $chain]"
        continue
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    set problem ""
    foreach name $names {
        incr position
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            set problem "chain $chain: no flop $name"
            break
        }
        if {[driver_net [[$flop findITerm SI] getNet]] ne $previous} {
            set problem "chain $chain: SI of flop $position ($name) is not driven from the flop before it"
            break
        }
        set previous [[$flop findITerm QN] getNet]
    }
    if {$problem eq "" && [driver_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne $previous} {
        set problem "chain $chain: scan_out\[$chain\] is not driven from the last flop"
    }
    if {$problem ne ""} { lappend broken $problem }
}

# Chains 2N and 2N+1 of the top run through partition N, port to pin.
dict for {chain length} $lengths {
    if {[dict exists $members $chain]} continue
    set partition [$block findInst u_port[expr {$chain / 2}]]
    set pin_index [expr {$chain % 2}]
    if {$partition eq "NULL"} {
        lappend broken "chain $chain has no flops in the report and no partition to pass"
        continue
    }
    set pin_in [[$partition findITerm "scan_in\[$pin_index\]"] getNet]
    set pin_out [[$partition findITerm "scan_out\[$pin_index\]"] getNet]
    if {$pin_in eq "NULL" || [driver_net $pin_in] ne [[$block findBTerm "scan_in\[$chain\]"] getNet]} {
        lappend broken "chain $chain: scan_in\[$chain\] does not reach [$partition getName]/scan_in\[$pin_index\]"
    } elseif {$pin_out eq "NULL" || [driver_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne $pin_out} {
        lappend broken "chain $chain: scan_out\[$chain\] is not driven from [$partition getName]/scan_out\[$pin_index\]"
    }
}
foreach problem [lrange $broken 0 9] {
    puts "  $problem"
}
check {![llength $broken] && [dict size $members]} "scan chains: [dict size $members] own chains and [expr {$chain_count - [dict size $members]}] partition chains followed in the netlist, [llength $broken] broken"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
