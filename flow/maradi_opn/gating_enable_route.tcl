# Routes the gating_enable ECO's touched nets with every other wire held.
#
# On a routed database the detailed router also rewires neighbours, clock
# trunks among them, whatever their wire type (eco-trial-2: 38 nets routed
# again for the 2 touched). Here the layout is read from the edit session's
# DEF into a scratch session, every other net becomes a special net whose
# wires are fixed shapes, and only the touched nets are left for the
# routers. The splice session (flow/maradi_opn/gating_enable_splice.tcl)
# copies their wiring into the edited database; nothing of this session is
# kept but that wiring.
#
# Reads OUT_DIR/gating_enable_edit.def, OUT_DIR/gating_enable_lef,
# OUT_DIR/gating_enable_nets.txt and, where an earlier try wrote it,
# OUT_DIR/gating_enable_keepout.txt. Writes OUT_DIR/gating_enable_routed.def and
# appends to OUT_DIR/gating_enable_eco.txt.

set design maradi_opn
source flow/$design/setup.tcl
source flow/lib/checks.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)
source flow/maradi_opn/gating_enable_lib.tcl

foreach lef [lsort -dictionary [glob -directory $out_dir/gating_enable_lef *.lef]] {
    read_lef $lef
}
read_def $out_dir/gating_enable_edit.def
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set touched [touched_nets]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "gating eco: touched net $name is not in the edit DEF" }
    if {[$net getWire] ne "NULL"} { fail "gating eco: touched net $name still has a wire" }
}

# HOLD
# Each shape of a held net's wire becomes a fixed special shape of the same
# net, on the same layer or via, at the same place.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape kind layer xl yl xh yh
                odb::dbSBox_create $swire $layer $xl $yl $xh $yh NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
note "held: $held nets as special nets, $shapes wire shapes fixed"

# KEEP-OUTS
# Each marker that the spliced database's check found on a touched net in an
# earlier try (flow/maradi_opn/gating_enable_drc.tcl) becomes an obstruction
# on its layer, one pitch wider on each side, which only the touched nets
# see, since every other wire is fixed. An obstruction over a pin of a
# touched net would take that pin's access, and stops the session.
set keepouts 0
if {[file exists $out_dir/gating_enable_keepout.txt]} {
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $out_dir/gating_enable_keepout.txt]
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 5} { fail "gating eco: keep-out line not read: $line" }
        lassign $line layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { fail "gating eco: keep-out on $layer_name, not a routing layer" }
        set pitch [$layer getPitch]
        set rectangle [list [expr {round($x1 * $dbu) - $pitch}] [expr {round($y1 * $dbu) - $pitch}] \
            [expr {round($x2 * $dbu) + $pitch}] [expr {round($y2 * $dbu) + $pitch}]]
        foreach name $touched {
            foreach iterm [[$block findNet $name] getITerms] {
                set pin [$iterm getBBox]
                lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] pxl pyl pxh pyh
                if {$pxl < [lindex $rectangle 2] && $pxh > [lindex $rectangle 0] && $pyl < [lindex $rectangle 3] && $pyh > [lindex $rectangle 1]} {
                    fail "gating eco: keep-out $line covers the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        odb::dbObstruction_create $block $layer {*}$rectangle
        incr keepouts
    }
    close $handle
}
note "keep-outs from earlier tries: $keepouts"

# GUIDES
# The global router counts every held shape against its capacity, so
# around a full area it can send a net whose pins lie a few microns apart
# round that area, and the detailed router follows its guides. Each touched
# net gets one guide instead, the same on every layer from M1 to the top
# routing layer: its pins' box on the global-routing grid, widened by
# GUIDE_CELLS cells on each side and kept inside the die. The detailed
# router finds its way on the real tracks inside it.
set guide_cells 4
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { fail "gating eco: the edit DEF has no global-routing grid" }
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set die [$block getDieArea]

# The grid line at or below (at or above where up is 1) a coordinate,
# moved by cells lines further out, or the die's edge.
proc grid_line {lines value up cells edge} {
    set index [expr {$up ? [llength $lines] - 1 : 0}]
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {!$up && $line <= $value} { set index $i }
        if {$up && $line >= $value} { set index $i; break }
    }
    set index [expr {$up ? $index + $cells : $index - $cells}]
    if {$index < 0} { return $edge }
    if {$index >= [llength $lines]} { return $edge }
    return [lindex $lines $index]
}

set guide_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend guide_layers [$layer getName]
    if {[$layer getName] eq $top_routing_layer} break
}
set guides [dict create]
set handle [open $out_dir/gating_enable.guide w]
foreach name $touched {
    set net [$block findNet $name]
    set box {}
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set rectangle [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        if {$box eq ""} { set box $rectangle; continue }
        set box [list [expr {min([lindex $box 0], [lindex $rectangle 0])}] [expr {min([lindex $box 1], [lindex $rectangle 1])}] \
            [expr {max([lindex $box 2], [lindex $rectangle 2])}] [expr {max([lindex $box 3], [lindex $rectangle 3])}]]
    }
    if {$box eq "" || [llength [$net getBTerms]]} { fail "gating eco: $name has no pins, or a port" }
    set guide [list [grid_line $lines_x [lindex $box 0] 0 $guide_cells [$die xMin]] \
        [grid_line $lines_y [lindex $box 1] 0 $guide_cells [$die yMin]] \
        [grid_line $lines_x [lindex $box 2] 1 $guide_cells [$die xMax]] \
        [grid_line $lines_y [lindex $box 3] 1 $guide_cells [$die yMax]]]
    puts $handle $name
    puts $handle "("
    foreach layer_name $guide_layers { puts $handle "[join $guide] $layer_name" }
    puts $handle ")"
    dict set guides $name $guide
    note [format "%s: guide (%.3f, %.3f) - (%.3f, %.3f) um on %s to %s" $name \
        {*}[lmap value $guide { expr {double($value) / [$block getDbUnitsPerMicron]} }] [lindex $guide_layers 0] [lindex $guide_layers end]]
}
close $handle

# ROUTE
read_guides $out_dir/gating_enable.guide
detailed_route -output_drc $out_dir/gating_enable_route.drc.rpt -verbose 1
set violations 0
if {[file exists $out_dir/gating_enable_route.drc.rpt]} {
    set handle [open $out_dir/gating_enable_route.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
note "routing violations $violations"
if {$violations} { fail "gating eco: $violations routing violations" }
# Every shape of a touched net lies inside its guide, and its length is
# written down.
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { fail "gating eco: $name has no wire after routing" }
    lassign [dict get $guides $name] gxl gyl gxh gyh
    set length 0
    set outside 0
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            set rectangle [list $x $y $x $y]
        } else {
            set rectangle [lassign $shape kind layer]
            lassign $rectangle xl yl xh yh
            set length [expr {$length + max($xh - $xl, $yh - $yl) - min($xh - $xl, $yh - $yl)}]
        }
        lassign $rectangle xl yl xh yh
        if {$xl < $gxl || $yl < $gyl || $xh > $gxh || $yh > $gyh} { incr outside }
    }
    note [format "%s: %.2f um of wire, %d shapes outside its guide" $name [expr {double($length) / [$block getDbUnitsPerMicron]}] $outside]
    if {$outside} { fail "gating eco: $outside shapes of $name outside its guide" }
}
write_def $out_dir/gating_enable_routed.def
