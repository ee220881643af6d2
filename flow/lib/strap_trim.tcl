# SUPPLY STRAPS AT PARTITION PINS
# The top's core grid runs its M5 straps through the spine up to 96 nm from
# a partition's edge, where the partition's signal pins stand on M5. A pin
# in line with a strap could then only be reached by a via from M6, whose
# enclosures broke the M5 and M6 spacing rules; detailed routing stalled at
# about 90 violations on M5 and M6 (backend-top-2, first route). This stage
# shortens each strap end that lies in line with such a pin, so that it
# stops just past the last row's rail, and removes the strap's vias in the
# part cut away. The rails keep their vias to every strap, since the cut
# ends lie beyond the last row.
#
# Reads INPUT_DB, writes OUTPUT_DB.

set strap_trim_layer M5
# The last row stops 0.54 um short of a partition (its halo), and its rail
# and the rail's via stack lie there, so a strap end 0.45 um short keeps
# them and leaves about nine M4 tracks between the strap and the pin.
set strap_trim_clearance 0.45

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $strap_trim_layer]
set clearance [expr {round($strap_trim_clearance * $dbu)}]
set reach [expr {round(0.3 * $dbu)}]     ;# a strap end this near a block edge is the block's
set side_room [expr {round(0.1 * $dbu)}] ;# a pin this near a strap's side is in line with it

proc fail {message} {
    puts "STRAP-TRIM-FAIL $message"
    exit 1
}

# Signal pins of the hardened blocks on the strap layer, each with the block
# edge that it stands on.
set pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set on_layer 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq $layer} { set on_layer 1 }
            }
        }
        if {!$on_layer} continue
        set box [$iterm getBBox]
        if {[$box yMin] == [$inst_box yMin]} {
            lappend pins [list [$box xMin] [$box xMax] [$inst_box yMin] below]
        } elseif {[$box yMax] == [$inst_box yMax]} {
            lappend pins [list [$box xMin] [$box xMax] [$inst_box yMax] above]
        }
    }
}
puts "strap trim: [llength $pins] block pins on $strap_trim_layer at a bottom or top edge"
if {![llength $pins]} { fail "no hardened block pins on $strap_trim_layer" }

# Strap ends in line with a pin. A strap below a block ends at the block's
# bottom edge; one above starts at its top edge.
set trimmed 0
set removed_vias 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        set cuts {}
        set boxes {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lappend boxes $box
        }
        foreach box $boxes {
            set x_low [$box xMin]
            set x_high [$box xMax]
            set y_low [$box yMin]
            set y_high [$box yMax]
            set new_low $y_low
            set new_high $y_high
            foreach pin $pins {
                lassign $pin pin_low pin_high edge side
                if {$pin_high + $side_room <= $x_low || $pin_low - $side_room >= $x_high} continue
                if {$side eq "below" && $y_high <= $edge && $y_high > $edge - $reach} {
                    set new_high [expr {min($new_high, $edge - $clearance)}]
                } elseif {$side eq "above" && $y_low >= $edge && $y_low < $edge + $reach} {
                    set new_low [expr {max($new_low, $edge + $clearance)}]
                }
            }
            if {$new_low == $y_low && $new_high == $y_high} continue
            if {$new_high <= $new_low} { fail "a strap at x [expr {$x_low / double($dbu)}] would vanish" }
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x_low $new_low $x_high $new_high $shape
            if {$new_high < $y_high} { lappend cuts [list $x_low $new_high $x_high $y_high] }
            if {$new_low > $y_low} { lappend cuts [list $x_low $y_low $x_high $new_low] }
            incr trimmed
        }
        # Vias of this supply that land on the strap layer inside a cut
        set doomed {}
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach cut $cuts {
                lassign $cut left bottom right top
                if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                    lappend doomed $box
                    break
                }
            }
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
            incr removed_vias
        }
    }
}
puts [format "strap trim: %d %s strap ends shortened to %.3f um from a block edge, %d vias removed" \
    $trimmed $strap_trim_layer $strap_trim_clearance $removed_vias]
if {!$trimmed} { fail "no strap end in line with a block pin" }
write_db $::env(OUTPUT_DB)
