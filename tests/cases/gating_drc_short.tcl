# BAD CASE OF THE GATING ECO'S ROUTING CHECK
# Plants one short in a copy of the spliced database: the first wire segment
# of another signal net on M2 or M3 within 2 um of a shape of the inverter's
# output net gets a new net, eco_gating_fault, whose routed wire runs along
# the segment's middle on the same layer, and that net joins the touched
# nets' list. A special shape over an ordinary wire drew no marker from the
# checker on this design, so the fault is an ordinary routed wire, as the
# splice writes. Nothing else changes.
#
# Reads INPUT_DB and OUT_DIR/gating_enable_nets.txt; writes OUTPUT_DB,
# appends eco_gating_fault to OUT_DIR/gating_enable_nets.txt and prints
# "gating drc fault: NET LAYER (X1, Y1) - (X2, Y2) um". Fails with
# FAULT-FAIL when no such segment is found.
source flow/maradi_opn/gating_enable_lib.tcl

proc fault_fail {message} {
    puts "FAULT-FAIL $message"
    exit 1
}

set out_dir $::env(OUT_DIR)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched [touched_nets]
set victim [$block findNet [lindex $touched end]]
if {$victim eq "NULL" || [$victim getWire] eq "NULL"} { fault_fail "[lindex $touched end] has no wire" }

set near [expr {2 * $dbu}]
set own {}
foreach shape [wire_shapes [$victim getWire]] {
    if {[lindex $shape 0] eq "segment"} { lappend own [lrange $shape 1 end] }
}
set found {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $touched || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] ne "segment"} continue
        lassign $shape kind layer xl yl xh yh
        if {[$layer getName] ni {M2 M3}} continue
        foreach mine $own {
            lassign $mine other oxl oyl oxh oyh
            if {$xl < $oxh + $near && $xh > $oxl - $near && $yl < $oyh + $near && $yh > $oyl - $near} {
                set found [list $net $layer $xl $yl $xh $yh]
                break
            }
        }
        if {[llength $found]} break
    }
    if {[llength $found]} break
}
if {![llength $found]} { fault_fail "no segment on M2 or M3 within 2 um of [$victim getName]" }
lassign $found net layer xl yl xh yh
set fault [odb::dbNet_create $block eco_gating_fault]
$fault setSigType SIGNAL
set wire [odb::dbWire_create $fault]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
set half [expr {min($xh - $xl, $yh - $yl) / 2}]
if {$xh - $xl >= $yh - $yl} {
    set y [expr {($yl + $yh) / 2}]
    $encoder addPoint [expr {$xl + $half}] $y
    $encoder addPoint [expr {$xh - $half}] $y
} else {
    set x [expr {($xl + $xh) / 2}]
    $encoder addPoint $x [expr {$yl + $half}]
    $encoder addPoint $x [expr {$yh - $half}]
}
$encoder end
set handle [open $out_dir/gating_enable_nets.txt a]
puts $handle [$fault getName]
close $handle
write_db $::env(OUTPUT_DB)
puts [format "gating drc fault: %s %s (%.3f, %.3f) - (%.3f, %.3f) um" [$net getName] [$layer getName] \
    [expr {double($xl) / $dbu}] [expr {double($yl) / $dbu}] [expr {double($xh) / $dbu}] [expr {double($yh) / $dbu}]]
