# GEOMETRY
proc to_microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_centre {object} {
    set box [$object getBBox]
    return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Moves a cell's centre out of every macro and its halo, to the nearest
# side, and into the core.
proc clear_of_macros {point {master NULL}} {
    global trunk_halo core_box
    lassign $point x y
    set half_width [expr {$master eq "NULL" ? 0.0 : [to_microns [$master getWidth]] / 2}]
    set half_height [expr {$master eq "NULL" ? 0.0 : [to_microns [$master getHeight]] / 2}]
    foreach pass {1 2} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set left [expr {[to_microns [$box xMin]] - $trunk_halo - $half_width}]
            set right [expr {[to_microns [$box xMax]] + $trunk_halo + $half_width}]
            set low [expr {[to_microns [$box yMin]] - $trunk_halo - $half_height}]
            set high [expr {[to_microns [$box yMax]] + $trunk_halo + $half_height}]
            if {$x <= $left || $x >= $right || $y <= $low || $y >= $high} continue
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                           [list [expr {$y - $low}] $x $low] [list [expr {$high - $y}] $x $high]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    lassign $core_box left bottom right top
    return [list [expr {min(max($x, $left + $half_width), $right - $half_width)}] \
                 [expr {min(max($y, $bottom + $half_height), $top - $half_height)}]]
}

# Puts a cell on the nearest row site to a point and fixes it there, so
# that the legalizer moves its neighbours and not the trunk.
proc fix_at {inst point} {
    set master [$inst getMaster]
    lassign [clear_of_macros $point $master] x y
    # Rows that span x, nearest first. The port buffers stand on the rows
    # along the spine's edges under the cluster pins, so the nearest row
    # may have no free site within reach.
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [to_microns [$box xMin]] || $x > [to_microns [$box xMax]]} continue
        lappend rows [list [expr {abs([to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}] $row]
    }
    if {![llength $rows]} { fail "trunk: no row for [$inst getName] at $x $y" }
    set width [$master getWidth]
    set left NULL
    foreach entry [lrange [lsort -real -index 0 $rows] 0 7] {
        set best [lindex $entry 1]
        set site_width [[$best getSite] getWidth]
        set origin [lindex [$best getOrigin] 0]
        set row_box [$best getBBox]
        set wanted [expr {$origin + round(([to_dbu $x] - $width / 2.0 - $origin) / $site_width) * $site_width}]
        # The nearest site run in the row that no fixed cell (tap, end cap,
        # port buffer or earlier trunk cell) covers; the legalizer cannot
        # move those.
        for {set step 0} {$step < 200} {incr step} {
            foreach candidate [list [expr {$wanted + $step * $site_width}] [expr {$wanted - $step * $site_width}]] {
                if {$candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax]} continue
                if {![fixed_overlap $candidate [expr {$candidate + $width}] [$row_box yMin] [$row_box yMax]]} {
                    set left $candidate
                    break
                }
            }
            if {$left ne "NULL"} break
        }
        if {$left ne "NULL"} break
    }
    if {$left eq "NULL"} { fail "trunk: no free site for [$inst getName] near $x $y" }
    $inst setOrient [$best getOrient]
    $inst setLocation $left [$row_box yMin]
    $inst setPlacementStatus FIRM
    global fixed_boxes
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Boxes of the standard cells that stay where they are: taps, end caps and
# trunk cells already fixed. Collected once, on first use.
proc fixed_overlap {x_low x_high y_low y_high} {
    global fixed_boxes
    if {![info exists fixed_boxes]} {
        set fixed_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
            set box [$inst getBBox]
            lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach box $fixed_boxes {
        lassign $box left bottom right top
        if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} { return 1 }
    }
    return 0
}

# CONNECTIVITY
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
}

# The one cell that a clock port drives, which is its root mux, through the
# port's own buffer where the floorplan put one.
proc clock_root {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} { fail "trunk: no port $port_name" }
    set loads [input_loads [$bterm getNet]]
    if {[llength $loads] == 1 && [string match port_buffer_* [[[lindex $loads 0] getInst] getName]]} {
        set loads [input_loads [output_net [[lindex $loads 0] getInst]]]
    }
    if {[llength $loads] != 1} {
        fail "trunk: $port_name drives [llength $loads] pins, not one root mux"
    }
    return [[lindex $loads 0] getInst]
}

# The enable register of a gate and the buffers or inverter between them.
proc enable_cells {gate} {
    set cells {}
    set net [[$gate findITerm ENA] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { fail "trunk: [$gate getName] has no enable register" }
        set inst [$driver getInst]
        lappend cells $inst
        if {[[$inst getMaster] isSequential]} { return $cells }
        if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
            fail "trunk: [$inst getName] is logic between [$gate getName] and its enable register"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# BUFFERS
# insert_buffer appends a number to the names that it is given, so the
# buffer is taken from its return value.
proc add_buffer {cell net point name {load_pins {}} {fixed 0}} {
    set arguments [list -buffer_cell $cell -net [$net getName] -location [clear_of_macros $point] \
        -buffer_name $name -net_name ${name}_net]
    if {[llength $load_pins]} {
        lappend arguments -load_pins [lmap iterm $load_pins {sta::find_pin [iterm_name $iterm]}]
    }
    set buffer [sta::sta_to_db_inst [insert_buffer {*}$arguments]]
    if {$buffer eq "NULL"} {
        fail "trunk: insert_buffer placed no $name on [$net getName]"
    }
    if {$fixed} {
        fix_at $buffer $point
    }
    incr ::buffer_count
    return $buffer
}

# Buffers at equal steps of at most trunk_step along the legs between the
# points, the last at the final point. The first takes load_pins off net,
# or every load when none are given. Returns the last buffer.
proc trunk_leg {net points name {load_pins {}}} {
    global trunk_buffer trunk_step
    set legs {}
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {max(1, int(ceil($length / $trunk_step)))}]
    set buffer NULL
    for {set index 1} {$index <= $count} {incr index} {
        set remaining [expr {$length * $index / $count}]
        foreach leg $legs {
            lassign $leg from to leg_length
            if {$remaining <= $leg_length + 1e-6} break
            set remaining [expr {$remaining - $leg_length}]
        }
        set fraction [expr {$leg_length > 0 ? $remaining / $leg_length : 1.0}]
        set point [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
                        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
        if {$buffer eq "NULL"} {
            set buffer [add_buffer $trunk_buffer $net $point $name $load_pins 1]
        } else {
            set buffer [add_buffer $trunk_buffer [output_net $buffer] $point $name {} 1]
        }
    }
    return $buffer
}

# VIEWS
# Clock insertion of a partition as its final view gives it (the clock tree path
# arcs of its clock pin), midway between early and late, in ps.
proc view_insertion {inst corner} {
    global view_insertions
    set view [[$inst getMaster] getName]
    set key $view,$corner
    if {![info exists view_insertions($key)]} {
        set file build/$view/final/views/${view}_[string tolower $corner].lib
        if {[catch {open $file} handle]} { fail "trunk: no view $file" }
        set text [read $handle]
        close $handle
        if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { fail "trunk: no time unit in $file" }
        set times {}
        foreach side {min max} {
            set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $side]
            if {![regexp $pattern $text -> value]} {
                fail "trunk: no ${side}_clock_tree_path in $file"
            }
            lappend times [expr {$unit eq "ns" ? 1000.0 * $value : double($value)}]
        }
        set view_insertions($key) [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
    return $view_insertions($key)
}

# REGIONS
# Arrivals at a region's sinks by corner, with the partitions' own insertion
# added: corner -> {sinks least mean greatest}, in ps.
proc region_arrivals {region} {
    global regions block_views
    sta::worst_slack_cmd max
    set info [dict get $regions $region]
    set found {}
    foreach name [dict get $info sinks] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { fail "trunk: sink $name is gone" }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set latencies [clock_pin_latency $pin [dict get $info clock]]
        if {![dict size $latencies]} { fail "trunk: $name has no arrival of [dict get $info clock]" }
        dict for {corner time} $latencies {
            if {[[$inst getMaster] getName] in $block_views} {
                set time [expr {$time + [view_insertion $inst $corner]}]
            }
            dict lappend found $corner $time
        }
    }
    return [dict map {corner times} $found {
        list [llength $times] [tcl::mathfunc::min {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
    }]
}

proc region_mean {region corner} {
    return [lindex [dict get [region_arrivals $region] $corner] 2]
}

# Brings a region's mean arrival at SS up to target with a chain of delay
# buffers beside its head. A buffer's step is measured on the chain, since
# the first one drives the region's tree and the later ones drive a buffer.
# Each round is legalized before it is measured, because the spread of a
# long chain adds wire, and the count is rounded down to come from below.
proc delay_region {region target} {
    global regions delay_buffer balance_tolerance
    set head [dict get $regions $region head]
    set before [region_mean $region SS]
    set mean $before
    set step 0.0
    set added 0
    for {set round 0} {$round < 4 && $target - $mean > $balance_tolerance} {incr round} {
        set count [expr {$step > 0 ? max(1, int(($target - $mean) / $step)) : 1}]
        for {set index 0} {$index < $count} {incr index} {
            add_buffer $delay_buffer [output_net $head] [box_centre $head] trunk_delay
        }
        incr added $count
        detailed_placement
        estimate_parasitics -placement
        set after [region_mean $region SS]
        set step [expr {($after - $mean) / $count}]
        if {$step <= 0} { fail "trunk: delay buffers at $region moved it by $step ps each" }
        set mean $after
    }
    if {$added} {
        puts [format "trunk: %s from %.1f to %.1f ps at SS with %d delay buffers" $region $before $mean $added]
    }
    return $added
}

proc balance_regions {} {
    global regions target_insertion insertion_cap
    set target $target_insertion
    set core_regions {}
    dict for {region info} $regions {
        if {[dict get $info clock] ne "core_clk"} continue
        lappend core_regions $region
        set target [expr {max($target, [region_mean $region SS])}]
    }
    puts [format "trunk: target %.1f ps at SS" $target]
    if {$target > $insertion_cap} {
        fail [format "trunk: a region lands at %.1f ps at SS, over the %.0f ps cap" $target $insertion_cap]
    }
    foreach region $core_regions {
        delay_region $region $target
    }

    # cfg_clk lands on the mean of core_clk
    set sum 0.0
    set count 0
    foreach region $core_regions {
        lassign [dict get [region_arrivals $region] SS] sinks least mean
        set sum [expr {$sum + $sinks * $mean}]
        incr count $sinks
    }
    dict for {region info} $regions {
        if {[dict get $info clock] eq "cfg_clk"} {
            delay_region $region [expr {$sum / $count}]
        }
    }
}

# Region table, the spread of all core_clk sinks and the cfg_clk offset.
proc report_regions {report_file} {
    global regions corners
    set lines [list [format "%-22s %-9s %-6s %6s %8s %8s %8s %8s %8s" region kind corner sinks "head ps" "min ps" "mean ps" "max ps" "skew ps"]]
    foreach corner $corners {
        set core_least 1e9
        set core_greatest -1e9
        set core_sum 0.0
        set core_count 0
        dict for {region info} $regions {
            lassign [dict get [region_arrivals $region] $corner] sinks least mean greatest
            set head [dict get [clock_pin_latency [sta::find_pin [dict get $info head_pin]] [dict get $info clock]] $corner]
            lappend lines [format "%-22s %-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $region [dict get $info kind] $corner \
                $sinks $head $least $mean $greatest [expr {$greatest - $least}]]
            if {[dict get $info clock] eq "core_clk"} {
                set core_least [expr {min($core_least, $least)}]
                set core_greatest [expr {max($core_greatest, $greatest)}]
                set core_sum [expr {$core_sum + $sinks * $mean}]
                incr core_count $sinks
            } else {
                set cfg_mean $mean
            }
        }
        set core_mean [expr {$core_sum / $core_count}]
        lappend lines [format "%-22s %-9s %-6s %6d %8s %8.1f %8.1f %8.1f %8.1f" core_clk block $corner \
            $core_count "" $core_least $core_mean $core_greatest [expr {$core_greatest - $core_least}]]
        lappend lines [format "cfg_clk mean minus core_clk mean at %s: %.1f ps" $corner [expr {$cfg_mean - $core_mean}]]
    }
    set handle [open $report_file w]
    puts $handle "rising edge, latency midway between early and late arrival, partitions with their views' insertion; head is the arrival at the region's gate, buffer or mux"
    foreach line $lines {
        puts "trunk report: $line"
        puts $handle $line
    }
    close $handle
}

# SRAMS
# Each SRAM gets a leaf buffer of its own beside its clock pins, on the net
# above the nearest leaf of its landing buffer. Its two clock pins (25 fF
# each) outweigh a leaf of 20 flops, and hung on such a leaf they made its
# flops 40 ps late.
proc hang_srams {} {
    global regions sram_pins
    set groups {}
    foreach entry $sram_pins {
        lassign $entry name region
        dict lappend groups [string range $name 0 [expr {[string last / $name] - 1}]] $entry
    }
    set hangers {}
    dict for {sram entries} $groups {
        set region [lindex $entries 0 1]
        set pins [lmap entry $entries {sta::sta_to_db_pin [sta::find_pin [lindex $entry 0]]}]
        set point [box_centre [lindex $pins 0]]
        set best NULL
        set best_distance 1e9
        foreach sink [dict get $regions $region sinks] {
            set net [[sta::sta_to_db_pin [sta::find_pin $sink]] getNet]
            if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
            set leaf [[$net getFirstOutput] getInst]
            set distance [expr {abs([lindex [box_centre $leaf] 0] - [lindex $point 0]) + abs([lindex [box_centre $leaf] 1] - [lindex $point 1])}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} { fail "trunk: no leaf of $region near $sram" }
        set parent_net [[$best findITerm A] getNet]
        foreach pin $pins {
            $pin connect $parent_net
        }
        lappend hangers [list $sram [[$best getMaster] getName] $parent_net $point $pins]
    }

    # Fresh parasitics for the new connections before any buffer goes in
    estimate_parasitics -placement
    foreach hanger $hangers {
        lassign $hanger sram master parent_net point pins
        set buffer [add_buffer $master $parent_net $point trunk_sram $pins]
        puts [format "trunk: %s on %s from %s" $sram [$buffer getName] [$parent_net getName]]
    }
}

# STRANDED SINKS
# The tree builder can leave a register on a branch net, above the leaves
# that the same net drives and far from its buffer: u_links.link_value[1][63]
# hung 87.7 um from its branch buffer and had 72 ps of clock slew at TT,
# against the specification's 60 ps (backend-top-5, sign-off's clocks
# check), and it was a leaf buffer early against its neighbours. A register
# farther than max_distance (um, Manhattan) from the buffer of a branch net
# moves to the output net of the nearest leaf buffer on that branch, and so
# lands at the depth of the registers around it.
proc adopt_stranded_sinks {max_distance} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_name [[$driver getInst] getName]
        if {![string match clkbuf_* $driver_name] || [string match clkbuf_leaf_* $driver_name]} continue
        set leaves {}
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkbuf_leaf_* [$inst getName]]} {
                lappend leaves $inst
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend registers $iterm
            }
        }
        if {![llength $leaves]} continue
        set from [box_centre [$driver getInst]]
        foreach iterm $registers {
            set at [box_centre [$iterm getInst]]
            set distance [expr {abs([lindex $at 0] - [lindex $from 0]) + abs([lindex $at 1] - [lindex $from 1])}]
            if {$distance <= $max_distance} continue
            set best NULL
            set best_distance 1e9
            foreach leaf $leaves {
                set point [box_centre $leaf]
                set leaf_distance [expr {abs([lindex $at 0] - [lindex $point 0]) + abs([lindex $at 1] - [lindex $point 1])}]
                if {$leaf_distance < $best_distance} {
                    set best $leaf
                    set best_distance $leaf_distance
                }
            }
            set leaf_net [[$best findITerm Y] getNet]
            $iterm disconnect
            $iterm connect $leaf_net
            incr moved
            puts [format "trunk: %s/%s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                [$net getName] $distance [$leaf_net getName] $best_distance]
        }
    }
    puts "trunk: $moved stranded registers moved to a leaf"
    estimate_parasitics -placement
}

# OBJECTS
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [to_microns [$die dx]]
set die_height [to_microns [$die dy]]
set core [$block getCoreArea]
set core_box [list [to_microns [$core xMin]] [to_microns [$core yMin]] [to_microns [$core xMax]] [to_microns [$core yMax]]]
set trunk_halo [expr {max($sram_halo, $partition_halo) + 0.5}]
set buffer_count 0
set leaf_nets {}

set core_root [clock_root core_clk]
set cfg_root [clock_root cfg_clk]
set root_net [output_net $core_root]
set cfg_net [output_net $cfg_root]

set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name in $block_views} { lappend partitions $inst }
    if {$master_name in $kit_macros} { lappend srams $inst }
}
if {[llength $partitions] != 4 || [llength $srams] != 8} {
    fail "trunk: [llength $partitions] partitions and [llength $srams] SRAMs, not 4 and 8"
}

set gates {}
foreach iterm [input_loads $root_net] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    }
}
if {[llength $gates] != 8} {
    fail "trunk: [llength $gates] regional gates on [$root_net getName], not 8"
}

# SPINE AND H
# The spine lies between the north and south partitions. The H ends sit at
# a quarter and three quarters of the die width on its centre line.
set spine_low 0.0
set spine_high $die_height
foreach inst $partitions {
    set box [$inst getBBox]
    if {[lindex [box_centre $inst] 1] < $die_height / 2} {
        set spine_low [expr {max($spine_low, [to_microns [$box yMax]])}]
    } else {
        set spine_high [expr {min($spine_high, [to_microns [$box yMin]])}]
    }
}
set spine_centre [expr {($spine_low + $spine_high) / 2}]
set centre [list [expr {$die_width / 2}] $spine_centre]
set h_ends [dict create west [list [expr {$die_width / 4}] $spine_centre] east [list [expr {3 * $die_width / 4}] $spine_centre]]
puts [format "trunk: die %.2f x %.2f um, spine %.2f to %.2f um, H ends at x %.2f and %.2f um" \
    $die_width $die_height $spine_low $spine_high [expr {$die_width / 4}] [expr {3 * $die_width / 4}]]

# TAPS
# A partition gate goes straight across from its partition's clock pin, at
# the spine edge. A landing-buffer gate goes to its H end, on its registers'
# side of the centre line, or just clear of the SRAMs there. Gates, their enable
# registers and the trunk are fixed in place. SRAM clock pins are taken off
# for the tree builder and hung on their landing buffer's tree afterwards.
set regions {}
set sram_pins {}
foreach gate $gates {
    set gated_net [output_net $gate]
    set gate_master [$gate getMaster]
    set loads [input_loads $gated_net]
    set partition_pin NULL
    set sram_points {}
    foreach iterm $loads {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {$master_name in $block_views} { set partition_pin $iterm }
        if {$master_name in $kit_macros} { lappend sram_points [box_centre $iterm] }
    }
    if {$partition_pin ne "NULL"} {
        if {[llength $loads] != 1} { fail "trunk: [$gate getName] drives a partition and [expr {[llength $loads] - 1}] other pins" }
        lassign [box_centre $partition_pin] pin_x pin_y
        set north [expr {$pin_y > $spine_centre}]
        set gate_point [list $pin_x [expr {$north ? $spine_high - $gate_offset : $spine_low + $gate_offset}]]
        set side [expr {$pin_x < $die_width / 2 ? "west" : "east"}]
        set kind partition
    } else {
        if {![llength $sram_points]} { fail "trunk: [$gate getName] drives neither a partition nor SRAMs" }
        set sram_x [expr {[tcl::mathop::+ {*}[lmap point $sram_points {lindex $point 0}]] / [llength $sram_points]}]
        # The SRAMs stand on the centre line, so the side of the line is that
        # of the landing buffer's own registers.
        set load_y [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [box_centre $iterm] 1}]] / [llength $loads]}]
        set north [expr {$load_y > $spine_centre}]
        set side [expr {$sram_x < $die_width / 2 ? "west" : "east"}]
        lassign [dict get $h_ends $side] end_x end_y
        set gate_point [list $end_x [expr {$north ? $end_y + $gate_offset : $end_y - $gate_offset}]]
        set gate_point [clear_of_macros $gate_point $gate_master]
        set kind landing
    }
    fix_at $gate $gate_point

    # Enable register and its inverter beside the gate, toward the die centre
    set step [expr {$side eq "west" ? $register_offset : -$register_offset}]
    set offset 0.0
    foreach inst [enable_cells $gate] {
        set offset [expr {$offset + $step}]
        fix_at $inst [list [expr {[lindex $gate_point 0] + $offset}] [lindex $gate_point 1]]
    }

    if {$kind eq "partition"} {
        set sinks [list [iterm_name $partition_pin]]
    } else {
        set sinks {}
        foreach iterm $loads {
            lappend sinks [iterm_name $iterm]
            if {[[[$iterm getInst] getMaster] getName] in $kit_macros} {
                lappend sram_pins [list [iterm_name $iterm] [$gate getName]]
                $iterm disconnect
            }
        }
        lappend leaf_nets [$gated_net getName]
    }
    dict set regions [$gate getName] [dict create kind $kind side $side head $gate head_pin [$gate getName]/CLK clock core_clk sinks $sinks]
    puts [format "trunk: %s %s %s tap at %.2f %.2f um" [$gate getName] $side $kind {*}$gate_point]
}

# The moved gates and registers need fresh parasitics before any buffer
# goes in, or insert_buffer stops with EST-0104.
estimate_parasitics -placement

# SPINE
# The root mux is a weak AO22, so the first buffer sits beside it and the
# rest step east along the spine to the die centre.
set mux_point [box_centre $core_root]
set root_buffer [add_buffer $trunk_buffer $root_net $mux_point trunk_root {} 1]
set centre_buffer [trunk_leg [output_net $root_buffer] [list $mux_point [list [lindex $centre 0] [lindex $mux_point 1]] $centre] trunk_spine]
set centre_net [output_net $centre_buffer]

# H
foreach side {west east} {
    set side_pins {}
    foreach iterm [input_loads $centre_net] {
        set gate [$iterm getInst]
        if {[dict exists $regions [$gate getName]] && [dict get $regions [$gate getName] side] eq $side} {
            lappend side_pins $iterm
        }
    }
    if {[llength $side_pins] != 4} { fail "trunk: $side H end has [llength $side_pins] gates, not 4" }
    trunk_leg $centre_net [list $centre [dict get $h_ends $side]] trunk_h_$side $side_pins
}

# UNGATED BRANCH
# Every load of the centre net but the two halves of the H.
set ungated_pins {}
foreach iterm [input_loads $centre_net] {
    if {![string match trunk_h_* [[$iterm getInst] getName]]} { lappend ungated_pins $iterm }
}
set ungated_buffer [add_buffer $trunk_buffer $centre_net [list [lindex $centre 0] [expr {[lindex $centre 1] - $gate_offset}]] \
    trunk_ungated $ungated_pins 1]
dict set regions ungated [dict create kind ungated side centre head $ungated_buffer head_pin [$ungated_buffer getName]/A clock core_clk \
    sinks [lmap iterm $ungated_pins {iterm_name $iterm}]]
lappend leaf_nets [[output_net $ungated_buffer] getName]

# CFG_CLK
dict set regions cfg_clk [dict create kind cfg side west head $cfg_root head_pin [$cfg_root getName]/Y clock cfg_clk \
    sinks [lmap iterm [input_loads $cfg_net] {iterm_name $iterm}]]
lappend leaf_nets [$cfg_net getName]

puts "trunk: $buffer_count buffers placed, leaf nets [join $leaf_nets {, }]"
