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
# Reads OUT_DIR/gating_enable_edit.def, OUT_DIR/gating_enable_lef and
# OUT_DIR/gating_enable_nets.txt. Writes OUT_DIR/gating_enable_routed.def and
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

# ROUTE
# Global routing counts the held shapes against its capacity, so the few
# guides it makes may cross full edges; the detailed router decides.
global_route -allow_congestion -verbose
detailed_route -output_drc $out_dir/gating_enable_route.drc.rpt -verbose 1
set violations 0
if {[file exists $out_dir/gating_enable_route.drc.rpt]} {
    set handle [open $out_dir/gating_enable_route.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
note "routing violations $violations"
if {$violations} { fail "gating eco: $violations routing violations" }
foreach name $touched {
    if {[[$block findNet $name] getWire] eq "NULL"} { fail "gating eco: $name has no wire after routing" }
}
write_def $out_dir/gating_enable_routed.def
