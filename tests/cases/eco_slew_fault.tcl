# BAD CASE OF THE ROUTED ECO'S ELECTRICAL CHECK
# Plants one pin over its slew limit in a copy of a routed database: of the
# inverters and buffers with the highest output slew on the database's own
# extracted parasitics, the first that exceeds the limit once swapped to the
# weakest cell of its family (INVxp33, BUFx2, same threshold voltage) is
# swapped, and the copy is written. Nothing is placed or routed again, so
# the wires and their parasitics stay those of the database.
#
# Reads INPUT_DB and SPEF_DIR/eco_func_round2_{ss,ff}.spef; writes
# OUTPUT_DB and prints "eco slew fault: INSTANCE MASTER -> MASTER, PIN
# SLEW ps". Fails with FAULT-FAIL when no such driver is found.
set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/$design/eco.tcl
source flow/$design/tree.tcl
source flow/lib/corners.tcl
set_thread_count $::env(THREADS)

proc fault_fail {message} {
    puts "FAULT-FAIL $message"
    exit 1
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source flow/lib/session.tcl
set_propagated_clock [all_clocks]
foreach corner $corners {
    set spef $::env(SPEF_DIR)/eco_func_round2_[string tolower $corner].spef
    if {![file isfile $spef]} { fault_fail "$spef is missing" }
    read_spef -corner $corner $spef
}
if {[sta::max_slew_violation_count] != 0} {
    fault_fail "the database has pins over a slew limit before the fault"
}

proc out_slew {inst} {
    set pin [get_pins [$inst getName]/Y]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF)x([0-9p]+)_ASAP7_75t_(R|L|SL)$} $master -> family size vt]} {
        set weak [expr {$family eq "INV" ? "INVxp33" : "BUFx2"}]_ASAP7_75t_$vt
        if {$master ne $weak && ![$inst isDoNotTouch]} {
            lappend candidates [list $inst $master $weak [out_slew $inst]]
        }
    }
}
if {![llength $candidates]} { fault_fail "no inverter or buffer to weaken" }
foreach candidate [lrange [lsort -real -decreasing -index 3 $candidates] 0 19] {
    lassign $candidate inst master weak before
    set name [$inst getName]
    replace_cell $name $weak
    set after [out_slew $inst]
    if {[sta::max_slew_violation_count] > 0} {
        puts [format "eco slew fault: %s %s -> %s, %s/Y %.1f ps (was %.1f ps)" $name $master $weak $name $after $before]
        write_db $::env(OUTPUT_DB)
        exit 0
    }
    replace_cell $name $master
}
fault_fail "no driver of the twenty with the highest slew went over its limit when weakened"
