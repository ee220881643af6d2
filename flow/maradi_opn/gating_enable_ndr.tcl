# The clock nets' non-default spacing beside the ECO's new wires.
#
# In the routing session the held nets are special nets, whose wires carry
# no non-default rule, so the router keeps only the layer's own spacing
# from a clock net there, and sign-off's routing check also holds such nets
# to the LEF's spacing. This check measures, on each routing layer, the gap
# between every shape of the touched nets and every shape of a net with a
# non-default rule, and fails where a gap is below that rule's spacing
# times SCALE (1 unless given; the bad case gives a scale that no layout
# can meet).
#
# Reads INPUT_DB and OUT_DIR/gating_enable_nets.txt; appends to
# OUT_DIR/gating_enable_eco.txt unless SCALE is given.

source flow/lib/checks.tcl
set out_dir $::env(OUT_DIR)
source flow/maradi_opn/gating_enable_lib.tcl
set scale [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 1}]
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set touched [touched_nets]

# Routing-layer rectangles of a net's wire: segments, and each via's
# metal at its place.
proc metal {net} {
    set rectangles {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                lappend rectangles [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        } else {
            lassign $shape kind layer xl yl xh yh
            lappend rectangles [list [$layer getName] $xl $yl $xh $yh]
        }
    }
    return $rectangles
}

set new {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { fail "gating eco: $name has no wire to measure" }
    set new [concat $new [metal $net]]
}

set ruled 0
set pairs 0
set worst {}
set misses 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getName] in $touched} continue
    incr ruled
    foreach rectangle [metal $net] {
        lassign $rectangle layer_name xl yl xh yh
        set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
        if {$layer_rule eq "NULL"} continue
        set spacing [expr {[$layer_rule getSpacing] * $scale}]
        foreach other $new {
            lassign $other other_layer oxl oyl oxh oyh
            if {$other_layer ne $layer_name} continue
            incr pairs
            set dx [expr {max(0, max($xl, $oxl) - min($xh, $oxh))}]
            set dy [expr {max(0, max($yl, $oyl) - min($yh, $oyh))}]
            set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
            if {$gap < $spacing} { incr misses }
            if {$worst eq "" || $gap - $spacing < [lindex $worst 0]} {
                set worst [list [expr {$gap - $spacing}] $gap $spacing $layer_name [$net getName]]
            }
        }
    }
}
if {$ruled == 0 || $pairs == 0} { fail "gating eco: no shape of a net with a non-default rule shares a layer with the new wires" }
lassign $worst margin gap spacing layer_name neighbour
set line [format "non-default spacing: %d nets with a rule, closest %s shape %.0f nm from the new wires on %s (rule %.0f nm), %d below the rule" \
    $ruled $neighbour $gap $layer_name $spacing $misses]
if {$scale == 1} {
    note $line
} else {
    puts "gating eco: $line"
}
if {$misses} { fail "gating eco: $misses pairs of shapes closer than the non-default spacing" }
