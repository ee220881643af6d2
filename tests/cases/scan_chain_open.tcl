# Puts the middle flop of chain 0 back on its own QN, as before stitching.
# check_floorplan must report the chain as broken under scan chains.
set handle [open $chain_report]
set names {}
foreach line [split [read $handle] "\n"] {
    set fields [split $line]
    if {[lindex $fields 0] eq "flop" && [lindex $fields 1] == 0} {
        lappend names [lindex $fields 3]
    }
}
close $handle

set flop [[ord::get_db_block] findInst [lindex $names [expr {[llength $names] / 2}]]]
set si [$flop findITerm SI]
$si disconnect
$si connect [[$flop findITerm QN] getNet]
