set design $::env(DESIGN)
source flow/$design/setup.tcl
read_db build/$design/place.odb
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
# The placed database has no tree yet, so the growth allowance is added back.
set used [expr {$cell_area / $row_area}]
set projected [expr {$used * (1.0 + $growth)}]

if {$design eq "opn_port"} {
    check {abs($projected - $utilization) <= 0.04} [format "utilization: %.1f%% placed, %.1f%% with growth, target %.0f%% within 4 points" \
        [expr {100 * $used}] [expr {100 * $projected}] [expr {100 * $utilization}]]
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
            set wanted [expr {$cluster < 2 ? "R270" : "R90"}]
            check {[$inst getOrient] eq $wanted} "macros: [$inst getName] is [$inst getOrient], pins toward partition $cluster"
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
        if {[regexp {_c(\d)_} $name -> cluster]} {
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

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
