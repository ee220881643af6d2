# SCAN FLOP SWAP
# Every DFFHQNx1 becomes an SDFHx1 of the same Vt. With SE low both cells
# store D and drive QN = !D, so function is kept. The reset synchronizers are
# DFFASRHQNx1 and stay as they are. Until the chains are stitched, SI is tied
# to the flop's own QN, so no tie cells are added and shift only holds state.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en in $design"
}

set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [$old_master getName] -> vt]} continue
    set new_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
    if {$new_master eq "NULL"} {
        error "scan swap: SDFHx1_ASAP7_75t_$vt is not loaded"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $new_master $name]
    foreach pin {D CLK QN} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan swap: $swapped flops on SDFHx1"
