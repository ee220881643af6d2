set design $::env(DESIGN)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set build_dir $build_root/$design

if {[[ord::get_db] getChip] eq "NULL"} {
    read_db $build_dir/place.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# GEOMETRY
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre {object} {
    set box [$object getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc bounds {flops} {
    set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -real [lmap flop $flops {lindex $flop 2}]]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc wire_length {flops} {
    set total 0.0
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        set total [expr {$total + [distance [lrange $previous 1 2] [lrange $next 1 2]]}]
    }
    return $total
}

# CONNECTIVITY
proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Net that a chain of buffers starts from.
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Scan flops whose SI a net reaches, directly or through buffers.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFHx1_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend loads {*}[scan_loads $output] }
        }
    }
    return $loads
}

proc qn_net {flop} {
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create [ord::get_db_block] [$flop getName]_qn]
    }
    return [$qn getNet]
}

# Drives an output port from a net. The port's own buffer is kept and moved
# off the tie cell that held the port low before stitching.
proc drive_port {bterm net} {
    set port_net [$bterm getNet]
    set driver [net_driver $port_net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set upstream [net_driver [$input getNet]]
        if {$upstream eq "NULL" || [string match TIE* [[[$upstream getInst] getMaster] getName]]} {
            set tie_net [$input getNet]
            $input disconnect
            $input connect $net
            remove_unused_tie $tie_net
            return
        }
        set driver $upstream
    }
    if {$driver ne "NULL"} {
        if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            error "scan chains: [$bterm getName] is driven by [[$driver getInst] getName], not by a tie cell"
        }
        $driver disconnect
        remove_unused_tie $port_net
    }
    $bterm disconnect
    $bterm connect $net
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
    }
}

proc remove_unused_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set iterms [$net getITerms]
    if {[llength $iterms] > 1} return
    if {[llength $iterms] == 1} {
        set tie [[lindex $iterms 0] getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} return
        puts "scan chains: removed [$tie getName], a tie cell left without loads"
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# ORDERING
# Flops are split into equal groups along the long side of their box, and
# each group is snaked in bands along its own long side. The band height h
# minimizes W*H/h + N*h/3, the run along the bands plus the zigzag across
# them. The band count is even, so a chain ends at the end it started from.
proc split_groups {flops count} {
    lassign [bounds $flops] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -real -index $axis $flops]
    set total [llength $sorted]
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        lappend groups [lrange $sorted [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    }
    return [list $axis $groups]
}

proc snake {flops anchor} {
    lassign [bounds $flops] x0 y0 x1 y1
    lassign $anchor anchor_x anchor_y
    if {$x1 - $x0 >= $y1 - $y0} {
        lassign [list 1 $x0 $x1 $anchor_x 2 $y0 $y1 $anchor_y] long long_low long_high along short short_low short_high across
    } else {
        lassign [list 2 $y0 $y1 $anchor_y 1 $x0 $x1 $anchor_x] long long_low long_high along short short_low short_high across
    }
    set span [expr {$short_high - $short_low}]
    set pitch [expr {sqrt(3.0 * ($x1 - $x0) * ($y1 - $y0) / [llength $flops])}]
    set bands [expr {$pitch > 0 ? max(2, 2 * round($span / $pitch / 2.0)) : 2}]
    set height [expr {$span / $bands}]
    set from_low_side [expr {abs($across - $short_low) <= abs($across - $short_high)}]
    set from_low_end [expr {abs($along - $long_low) <= abs($along - $long_high)}]

    for {set band 0} {$band < $bands} {incr band} {
        set members($band) {}
    }
    foreach flop $flops {
        set band [expr {$height > 0 ? min($bands - 1, int(([lindex $flop $short] - $short_low) / $height)) : 0}]
        if {!$from_low_side} { set band [expr {$bands - 1 - $band}] }
        lappend members($band) $flop
    }

    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set direction [expr {($band % 2 == 0) == $from_low_end ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -real -index $long $direction $members($band)]
    }
    return [list $order $bands $height]
}

# PORTS
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "scan chains: $design has no scan_in port"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach port {scan_in scan_out} {
        set bterm [$block findBTerm "$port\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan chains: port $port\[$chain\] is missing or has no net"
        }
        set ${port}_term($chain) $bterm
    }
}

# FLOPS
# The reset synchronizers (DFFASRHQNx1) stay off the chains. They are cleared
# asynchronously by the reset pins and must keep their metastability margin,
# and scan reaches every stage after them.
set flops {}
set synchronizers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFHx1_ASAP7_75t_* $master]} {
        lappend flops [list $inst {*}[centre $inst]]
    } elseif {[string match DFFASRHQNx1_* $master]} {
        lappend synchronizers [$inst getName]
    }
}
puts "scan chains: [llength $flops] SDFHx1 flops in $design"
if {[llength $synchronizers]} {
    puts "scan chains: [llength $synchronizers] reset synchronizer flops left off the chains, cleared asynchronously by the reset pins:"
    foreach name [lsort $synchronizers] {
        puts "  $name"
    }
}

# PARTITION CHAINS
# Chains 2N and 2N+1 of the top pass through partition N with no top flop
# between its pins and the top's ports.
set own_chains {}
set partition_chains {}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "opn_port" && [regexp {(\d+)$} [$inst getName] -> index]} {
        dict set partitions $index $inst
    }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[dict exists $partitions [expr {$chain / 2}]]} {
        lappend partition_chains $chain
    } else {
        lappend own_chains $chain
    }
}

foreach chain $partition_chains {
    set inst [dict get $partitions [expr {$chain / 2}]]
    set pin_index [expr {$chain % 2}]
    set pin_in [$inst findITerm "scan_in\[$pin_index\]"]
    set pin_out [$inst findITerm "scan_out\[$pin_index\]"]
    if {$pin_in eq "NULL" || $pin_out eq "NULL"} {
        error "scan chains: [$inst getName] has no scan pins of index $pin_index"
    }
    if {[$pin_in getNet] eq "NULL"} {
        $pin_in connect [$scan_in_term($chain) getNet]
    }
    if {[$pin_out getNet] eq "NULL"} {
        $pin_out connect [odb::dbNet_create $block [$inst getName]_scan_out_$pin_index]
        drive_port $scan_out_term($chain) [$pin_out getNet]
    }
}

# STITCHING
set partition_report $build_root/opn_port/scan_chains.txt
if {[llength $own_chains] && [llength $flops] < [llength $own_chains]} {
    error "scan chains: [llength $flops] flops for [llength $own_chains] chains"
}
if {[llength $own_chains]} {
    lassign [split_groups $flops [llength $own_chains]] axis groups
    set by_port [lsort -real -index 1 [lmap chain $own_chains {
        list $chain [lindex [centre $scan_in_term($chain)] [expr {$axis - 1}]]
    }]]
    foreach entry $by_port group $groups {
        set chain [lindex $entry 0]
        set anchor [lmap a [centre $scan_in_term($chain)] b [centre $scan_out_term($chain)] {expr {($a + $b) / 2}}]
        lassign [snake $group $anchor] order($chain) bands band_height
        puts [format "scan chains: chain %d in %d bands of %.2f um" $chain $bands $band_height]

        set previous [$scan_in_term($chain) getNet]
        foreach flop $order($chain) {
            set si [[lindex $flop 0] findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [qn_net [lindex $flop 0]]
        }
        drive_port $scan_out_term($chain) $previous
    }
}

# TRACE
# Every chain is followed again from its scan_in port through the database,
# so the checks below see the netlist as written and not the order above.
set reached [dict create]
foreach chain $own_chains {
    set net [$scan_in_term($chain) getNet]
    set traced {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} {
            lappend failures "chain $chain forks at net [$net getName] into [llength $loads] scan inputs"
            break
        }
        set flop [lindex $loads 0]
        if {[dict exists $reached [$flop getName]]} {
            lappend failures "chain $chain reaches [$flop getName] a second time"
            break
        }
        dict set reached [$flop getName] $chain
        lappend traced [list $flop {*}[centre $flop]]
        set net [qn_net $flop]
    }
    set ends_at [source_net [$scan_out_term($chain) getNet]]
    if {$ends_at ne $net} {
        lappend failures "chain $chain: scan_out\[$chain\] is not driven from the last flop's QN"
    }
    set trace($chain) $traced
}
foreach chain $partition_chains {
    set inst [dict get $partitions [expr {$chain / 2}]]
    set pin_index [expr {$chain % 2}]
    set pin_in [$inst findITerm "scan_in\[$pin_index\]"]
    set pin_out [$inst findITerm "scan_out\[$pin_index\]"]
    if {[source_net [$pin_in getNet]] ne [$scan_in_term($chain) getNet]} {
        lappend failures "chain $chain: scan_in\[$chain\] does not reach [$inst getName]/scan_in\[$pin_index\]"
    }
    if {[source_net [$scan_out_term($chain) getNet]] ne [$pin_out getNet]} {
        lappend failures "chain $chain: scan_out\[$chain\] is not driven from [$inst getName]/scan_out\[$pin_index\]"
    }
}

set unstitched 0
foreach flop $flops {
    if {![dict exists $reached [[lindex $flop 0] getName]]} {
        if {$unstitched < 10} { puts "  unstitched: [[lindex $flop 0] getName]" }
        incr unstitched
    }
}
if {$unstitched} {
    lappend failures "$unstitched SDFHx1 flops are on no chain"
}

# LENGTHS
# The partition chains are read from the partition's own report, since the
# top sees the partition only as an abstract.
set partition_lengths {}
if {[llength $partition_chains]} {
    if {![file exists $partition_report]} {
        error "scan chains: $partition_report is missing, the partition chains cannot be counted"
    }
    set handle [open $partition_report]
    foreach line [split [read $handle] "\n"] {
        lassign [split $line] keyword index length first last wire legs
        if {$keyword eq "chain"} {
            dict set partition_lengths $index [list $length $first $last $wire $legs]
        }
    }
    close $handle
}

set rows {}
foreach chain $own_chains {
    set traced $trace($chain)
    set length [llength $traced]
    if {$length == 0} {
        lappend rows [list $chain 0 - - 0.0 0.0]
        continue
    }
    set legs [expr {[distance [centre $scan_in_term($chain)] [lrange [lindex $traced 0] 1 2]] \
        + [distance [lrange [lindex $traced end] 1 2] [centre $scan_out_term($chain)]]}]
    lappend rows [list $chain $length [[lindex $traced 0 0] getName] [[lindex $traced end 0] getName] \
        [wire_length $traced] $legs]
}
foreach chain $partition_chains {
    set inst [dict get $partitions [expr {$chain / 2}]]
    set pin_index [expr {$chain % 2}]
    if {![dict exists $partition_lengths $pin_index]} {
        error "scan chains: $partition_report has no chain $pin_index"
    }
    lassign [dict get $partition_lengths $pin_index] length first last wire legs
    lappend rows [list $chain $length [$inst getName]/$first [$inst getName]/$last $wire $legs]
}
set rows [lsort -integer -index 0 $rows]

set mean [expr {double([tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]]) / [llength $rows]}]
puts [format "%-5s %6s %7s %10s %8s  %s" chain length "vs mean" "wire um" "legs um" "first / last"]
foreach row $rows {
    lassign $row chain length first last wire legs
    set deviation [expr {$mean > 0 ? ($length - $mean) / $mean : 0.0}]
    puts [format "%-5d %6d %+6.1f%% %10.1f %8.1f  %s / %s" $chain $length [expr {100 * $deviation}] $wire $legs $first $last]
    if {abs($deviation) > 0.10} {
        lappend failures [format "chain %d has %d flops, %.1f%% from the mean of %.1f" $chain $length [expr {100 * $deviation}] $mean]
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "SCAN-FAIL $failure"
    }
    error "scan chains: [llength $failures] checks failed in $design"
}

# OUTPUTS
set handle [open $build_dir/scan_chains.txt w]
puts $handle "# chain length first last wire_um legs_um"
foreach row $rows {
    lassign $row chain length first last wire legs
    puts $handle [format "chain %d %d %s %s %.1f %.1f" $chain $length $first $last $wire $legs]
}
puts $handle "# chain position flop"
foreach chain $own_chains {
    set position 0
    foreach flop $trace($chain) {
        puts $handle "flop $chain [incr position] [[lindex $flop 0] getName]"
    }
}
close $handle

write_db $build_dir/scan.odb
write_verilog $build_dir/scan.v
puts "scan chains: $chain_count chains written to $build_dir/scan.odb and scan.v"
