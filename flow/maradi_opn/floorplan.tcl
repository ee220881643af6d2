source flow/lib/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# OUTLINE
# The die is 2:1. Its width is two partitions, the channel and the edge
# gaps, and the spine takes what the height leaves between the partitions.
set partition_master [[ord::get_db] findMaster opn_port]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set die_width [expr {ceil((2 * ($edge_gap + $partition_width) + $channel_width) / 0.054) * 0.054}]
set die_height [expr {ceil($die_width / 2 / 0.27) * 0.27}]
set spine_low [expr {$edge_gap + $partition_height}]
set spine_high [expr {$die_height - $edge_gap - $partition_height}]

# The spine must hold the top's cells at the planned utilization, with the
# scan swap already in the netlist and growth for the tree and repair.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "fakeregfile_64x64"} {
        set sram_area [expr {$sram_area + ([microns [$master getWidth]] + 2 * $sram_halo) * ([microns [$master getHeight]] + 2 * $sram_halo)}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set spine_area [expr {($spine_high - $spine_low - 2 * $partition_halo) * ($die_width - 2 * $core_margin)}]
set spine_needed [expr {$cell_area * (1.0 + $growth) / $spine_utilization + $sram_area}]
puts [format "outline: die %.3f x %.3f um, spine %.2f um high, %.0f um2 of %.0f um2 needed" \
    $die_width $die_height [expr {$spine_high - $spine_low}] $spine_area $spine_needed]
if {$spine_area < $spine_needed} {
    error "the spine is too small for the top's cells"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Rows only in the spine, clear of the partitions. The channels and the edge
# gaps hold wires only.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] < $spine_low + $partition_halo || [microns [$box yMax]] > $spine_high - $partition_halo} {
        odb::dbRow_destroy $row
    }
}

# PARTITIONS
# Cluster 0 northwest as drawn, 1 northeast mirrored about the vertical
# axis, 2 southwest mirrored about the horizontal axis, 3 southeast turned.
set orientations {0 R0 1 MY 2 MX 3 R180}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "opn_port"} continue
    regexp {(\d)$} [$inst getName] -> cluster
    set x [expr {$cluster % 2 ? $die_width - $edge_gap - $partition_width : $edge_gap}]
    set y [expr {$cluster < 2 ? $spine_high : $edge_gap}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $orientations $cluster]
    set partitions($cluster) $inst
}

# SRAMS
# The SRAM's pins are M4 stubs on its west edge, met by M4 wires running
# straight in, so every SRAM stands upright. Turned to face its partition,
# the pin row ran along M4 and each pin was reached only by a via from M5,
# whose enclosure broke the end-of-line and spacing rules against the next
# pin (backend-top-1). Bank k of landing buffers N and N+2 stand side by
# side on the spine's centre line, under the two partitions' bank k landing
# pins, the north partition's SRAM to the west with its pins west (R0), the
# south one's to the east with its pins east (MY).
set spine_centre [expr {($spine_low + $spine_high) / 2}]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set sram_master [[ord::get_db] findMaster fakeregfile_64x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Each pair's centre starts under its north partition's landing pins for
# the bank (the south partition's, mirrored MX, are at the same x). Each pair
# sends about 208 pins to each side, and every SRAM input takes hold buffers
# beside its pin, so the outer pair keeps $sram_edge_room um of rows to the
# core edge and the two pairs of a half keep $sram_pair_room um between
# them; the inner pair moves toward the die centre as far as that needs.
set pair_reach [expr {$sram_halo + $sram_width}]
foreach cluster {0 1} {
    foreach bank {0 1} {
        set sum 0.0
        set count 0
        foreach iterm [$partitions($cluster) getITerms] {
            if {![regexp {^land_(valid|tag|value)\[(\d+)\]$} [[$iterm getMTerm] getName] -> field bit]} continue
            set width [dict get {valid 1 tag 10 value 64} $field]
            if {$bit / $width != $bank} continue
            set sum [expr {$sum + [microns [[$iterm getBBox] xCenter]]}]
            incr count
        }
        # Distance of the pair's centre from its own side's core edge
        set from_edge [expr {$sum / $count - $core_margin}]
        if {$cluster == 1} { set from_edge [expr {$die_width - 2 * $core_margin - $from_edge}] }
        set pair_from_edge($cluster,$bank) $from_edge
    }
    if {$pair_from_edge($cluster,0) >= $pair_from_edge($cluster,1)} {
        error "floorplan: partition $cluster's bank 0 landing pins are not nearer its side edge than bank 1's"
    }
    set outer [expr {max($pair_from_edge($cluster,0), $sram_edge_room + $pair_reach)}]
    set inner [expr {max($pair_from_edge($cluster,1), $outer + 2 * $pair_reach + $sram_pair_room)}]
    foreach bank {0 1} position [list $outer $inner] {
        set pair_centre($cluster,$bank) [expr {$cluster == 0 ? $core_margin + $position : $die_width - $core_margin - $position}]
        set pair_centre([expr {$cluster + 2}],$bank) $pair_centre($cluster,$bank)
        puts [format "floorplan: SRAM pair %d bank %d centre at x %.2f um, %.2f um from under its pins" \
            $cluster $bank $pair_centre($cluster,$bank) [expr {$position - $pair_from_edge($cluster,$bank)}]]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    regexp {landing(\d).*bank(\d)} [$inst getName] -> cluster bank
    set y [expr {round(($spine_centre - $sram_height / 2) / 0.048) * 0.048}]
    if {$cluster < 2} {
        set x [expr {round(($pair_centre($cluster,$bank) - $sram_halo - $sram_width) / 0.054) * 0.054}]
        set orientation R0
    } else {
        set x [expr {round(($pair_centre($cluster,$bank) + $sram_halo) / 0.054) * 0.054}]
        set orientation MY
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

    # Each copy is moved by less than one track so that its pins sit on
    # M4 tracks.
    lassign [$m4_grid getGridPatternY 0] track_origin track_count track_pitch
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch}]
        break
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation $origin_x [expr {$origin_y - $offset}]
    $inst setPlacementStatus $status
}

# CLUSTER PORTS
# Each port faces its partition pin across the edge gap. Ports that have no
# partition pin follow in the cluster pin order at six M5 tracks, away from
# the die's side edge.
foreach cluster {0 1 2 3} {
    set edge [expr {$cluster < 2 ? "north" : "south"}]
    set step [expr {$cluster % 2 ? -0.288 : 0.288}]
    set names [cluster_pin_order $cluster]
    set positions {}
    foreach name $names {
        set iterm [$partitions($cluster) findITerm [string map [list _c${cluster}_ _] $name]]
        if {$iterm ne "NULL"} {
            dict set positions $name [microns [[$iterm getBBox] xCenter]]
        }
    }
    set first [lsearch -exact $names [lindex [dict keys $positions] 0]]
    set position [dict get $positions [lindex $names $first]]
    for {set index [expr {$first - 1}]} {$index >= 0} {incr index -1} {
        set position [expr {$position - $step}]
        dict set positions [lindex $names $index] $position
    }
    foreach name $names {
        if {[dict exists $positions $name]} {
            set position [dict get $positions $name]
        } else {
            set position [expr {$position + $step}]
        }
        place_pin_row [list $name] $edge $position 0
    }
}

# WEST PORTS
# Clocks first, nearest the southwest corner, then resets, test, scan and AXI.
set west_pins [list core_clk cfg_clk scan_clk core_rst_n cfg_rst_n test_mode scan_en]
foreach bus {scan_in scan_out axi_awaddr} {
    lappend west_pins {*}[port_bits $bus]
}
lappend west_pins axi_awvalid axi_awready {*}[port_bits axi_wdata] axi_wvalid axi_wready \
    {*}[port_bits axi_bresp] axi_bvalid axi_bready {*}[port_bits axi_araddr] axi_arvalid axi_arready \
    {*}[port_bits axi_rdata] {*}[port_bits axi_rresp] axi_rvalid axi_rready
place_pin_row $west_pins west [expr {$core_margin + 2.0}] 0.192

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# PORT BUFFERS
# Every connected signal port gets a buffer of its own, placed
# before global placement on the free site nearest its pin, fixed there and
# kept from the repairs (dont_touch), so that placement, timing repair, the
# tree and routing all see it. Sign-off wants a buffer or pad at each port
# that switches; without these, 42 ports met logic directly (backend-top-2).
# The cluster ports stand on the north and south edges and the west ports
# beside partition 2, where there are no rows, so a buffer sits on the row
# of the spine nearest its pin. A port whose net meets only partition pins
# gets one too: sign-off takes the partition for logic, and the four west
# scan ports that ran straight into partitions 0 and 2 were its only
# unbuffered ports (backend-top-4); the cluster inputs into the partitions
# had buffers only where hold repair happened to add them. Clock ports get
# an LVT buffer, like the tree's cells, ahead of their root mux.
set port_input_buffer BUFx4_ASAP7_75t_R
set port_output_buffer BUFx6f_ASAP7_75t_R
set port_clock_buffer BUFx4_ASAP7_75t_L
set port_clocks {core_clk cfg_clk scan_clk}

# Free intervals of each row, in database units, after taps and SRAM halos.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_list [lsort -integer -index 0 $row_list]
proc row_blocked {row_index} {
    global row_used
    if {![info exists row_used($row_index)]} { return {} }
    return $row_used($row_index)
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] ne "fakeregfile_64x64"} continue
        set halo [expr {round($sram_halo * $dbu)}]
    } elseif {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    } else {
        set halo 0
    }
    set box [$inst getBBox]
    set index 0
    foreach row $row_list {
        lassign $row low high
        if {[$box yMin] - $halo < $high && [$box yMax] + $halo > $low} {
            lappend row_used($index) [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        }
        incr index
    }
}

# The nearest free place on a row for a cell of width at x, or {} if none.
proc row_place {row_index x width} {
    global row_list site_width
    lassign [lindex $row_list $row_index] low high left right
    set best {}
    set gap_left $left
    foreach used [concat [lsort -integer -index 0 [row_blocked $row_index]] [list [list $right $right]]] {
        lassign $used used_left used_right
        set gap_right $used_left
        if {$gap_right - $gap_left >= $width} {
            set first [expr {$left + (($gap_left - $left + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {$left + (($gap_right - $width - $left) / $site_width) * $site_width}]
            if {$first <= $last} {
                set snapped [expr {$left + round(double($x - $left) / $site_width) * $site_width}]
                set place [expr {min(max($snapped, $first), $last)}]
                if {$best eq "" || abs($place - $x) < abs($best - $x)} { set best $place }
            }
        }
        set gap_left [expr {max($gap_left, $used_right)}]
    }
    return $best
}

# Puts the cell on the free site nearest (x, y), keeping at least room
# free for it, and marks the site used.
proc place_near {inst x y {room 0}} {
    global row_list row_used
    set width [expr {max([[$inst getMaster] getWidth], $room)}]
    set best {}
    set index 0
    foreach row $row_list {
        lassign $row low high left right orient
        set dy [expr {abs(($low + $high) / 2 - $y)}]
        if {$best eq "" || $dy < [lindex $best 0]} {
            set place [row_place $index [expr {$x - $width / 2}] $width]
            if {$place ne ""} {
                set cost [expr {$dy + abs($place + $width / 2 - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $place $low $orient] }
            }
        }
        incr index
    }
    if {$best eq ""} { error "floorplan: no free site for [$inst getName]" }
    lassign $best cost index place low orient
    $inst setOrient $orient
    $inst setLocation $place $low
    $inst setPlacementStatus FIRM
    lappend row_used($index) [list $place [expr {$place + $width}]]
    return $cost
}

# A buffer is dont_touch, so that the repairs neither remove nor resize it,
# except where a partition output drives it. Those nets run up to 300 um
# (partition 3's scan outputs to the west edge), and timing-driven
# placement stopped with RSZ-3006 when it could not buffer ahead of a
# dont_touch load. Such a buffer may then be resized in place, and it cannot
# move, so it keeps the room of the widest buffer: without that, a resized
# buffer overlapped the next one in placement. Giving every buffer that room
# spread the cluster ports' buffers over more rows and doubled the wire of
# copy_c3_valid[1] to its buffer (backend-top-5, first tries).
set free_buffers {}
set free_room [[[ord::get_db] findMaster BUFx24_ASAP7_75t_R] getWidth]
set buffered 0
set farthest 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![llength [$net getITerms]]} continue
    set name [$bterm getName]
    set pin [$bterm getBBox]
    set partition_driven [expr {[$bterm getIoType] eq "OUTPUT"}]
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} { set partition_driven 0 }
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set cell [expr {$name in $port_clocks ? $port_clock_buffer : $port_input_buffer}]
    } else {
        set cell $port_output_buffer
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "port_buffer_[regsub -all {[][]} $name _]"]
    set inner [odb::dbNet_create $block "port_net_[regsub -all {[][]} $name _]"]
    $inner setSigType [$net getSigType]
    if {[$bterm getIoType] eq "INPUT"} {
        # The port drives the buffer, and the buffer every load.
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        # The buffer drives the port alone. The port keeps its net, whose
        # name is the port's, and the driver and any other loads move to
        # the new net: a port on a net of another name was written to the
        # netlist as an assignment back onto the old net, a loop.
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set room 0
    if {$partition_driven} {
        lappend free_buffers $buffer
        set room $free_room
    }
    set cost [place_near $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $room]
    set farthest [expr {max($farthest, $cost)}]
    incr buffered
}
puts [format "port buffers: %d ports buffered, farthest %.2f um from its pin" $buffered [expr {$farthest / double($dbu)}]]

# POWER GRID
# The spine has the kit's rails and M5 stripes. M6 and M7 straps cover the
# whole die and join the partitions' M5 pins; the M7 straps are the supply
# pins, where the chip's grid meets the block. The SRAMs' M4 supply pins run
# east-west, so M5 straps over each SRAM join them to the M6 straps. The
# pitches follow from the current (specification, Supplies): each SRAM
# draws about 14 mA from its 28 um by 8.4 um outline, and with the stock
# pitches (M5 at 2.976 um over the SRAMs, M7 at 10.8 um) the drop at an
# SRAM was 1.48% against the top's 1% (backend-top-2). M7 at 5.4 um halves
# the M6 run from an SRAM to the nearest pin, and M5 at 0.768 um over the
# SRAMs puts about eleven straps across each one; both keep the widths and
# via cuts that routed and passed the deck before.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 need 45 nm between cuts, more than pdngen's default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

define_pdn_grid -name partitions -macro -cells opn_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}
define_pdn_grid -name srams -macro -cells fakeregfile_64x64 -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.768 -offset 1.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# The port buffers and the wires between them and their pins are kept from
# the repairs only now, since global_connect leaves a dont_touch cell's
# supply pins open. The wire is kept too, since hold repair stopped with
# RSZ-3009 on rf_grant_c3[1] when it tried to buffer it (backend-top-2).
foreach inst [$block getInsts] {
    if {[string match port_buffer_* [$inst getName]] && $inst ni $free_buffers} { $inst setDoNotTouch 1 }
}
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach iterm [$net getITerms] {
        if {[string match port_buffer_* [[$iterm getInst] getName]]} {
            $net setDoNotTouch 1
            incr port_nets
            break
        }
    }
}
puts "port buffers: $port_nets port nets kept from the repairs, [llength $free_buffers] buffers free"

