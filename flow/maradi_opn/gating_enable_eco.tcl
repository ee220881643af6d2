# CTRL bit 0 changes its sense (gate_override becomes gating_enable), made
# on the signed-off routed database: an inverter between the register and
# the gate-enable logic, placed on sites freed from fillers beside the
# loads it serves. The register, its read and every other cell stay as they
# are. This session makes the edit only; the touched nets are routed in a
# session of their own with every other wire held
# (flow/maradi_opn/gating_enable_route.tcl) and their wiring is copied back
# (flow/maradi_opn/gating_enable_splice.tcl). The final stage
# (flow/lib/final.tcl) then refills the gaps, extracts and writes the views.
#
# Reads INPUT_DB. Writes OUTPUT_DB (the edited database, the touched nets
# without wires), OUT_DIR/gating_enable_edit.def, the database's own LEF in
# OUT_DIR/gating_enable_lef, the touched nets in OUT_DIR/gating_enable_nets.txt
# and the summary in OUT_DIR/gating_enable_eco.txt.

set design maradi_opn
source flow/$design/setup.tcl
source flow/$design/tree.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source flow/lib/session.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary {}

proc note {line} {
    global summary
    puts "gating eco: $line"
    lappend summary $line
}

# THE REGISTER
set register_pattern {u_regs.gate_override*}
set registers {}
foreach inst [$block getInsts] {
    if {[string match $register_pattern [$inst getName]]} { lappend registers $inst }
}
if {[llength $registers] != 1} { fail "gating eco: [llength $registers] instances match $register_pattern, not one" }
set register [lindex $registers 0]
set register_net NULL
foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set register_net [$iterm getNet] }
}
if {$register_net eq "NULL"} { fail "gating eco: [$register getName] drives no net" }
note "register [$register getName] ([[$register getMaster] getName]) drives [$register_net getName]"

# LOADS THAT SERVE THE GATES
# A load serves the gates when every endpoint of its fan-out is the D pin of
# a gate-enable register. A buffer or inverter whose fan-out is mixed is
# followed to its own loads, so that the inverter goes where the two uses
# part. Any other mixed load stops the stage, since no single inversion
# would then be right.
set enable_pattern {u_gate_control.*_enable*}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register, block and port pins that an input pin reaches through
# combinational cells.
proc endpoints {iterm} {
    set ends {}
    set visited [dict create]
    set work [list $iterm]
    while {[llength $work]} {
        set work [lassign $work pin]
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend ends [pin_name $pin]
            continue
        }
        if {[dict exists $visited [$inst getName]]} continue
        dict set visited [$inst getName] 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} { lappend work $load }
            }
            foreach bterm [[$output getNet] getBTerms] { lappend ends [$bterm getName] }
        }
    }
    return [lsort -unique $ends]
}

proc endpoint_kinds {iterm} {
    global enable_pattern
    set gate 0
    set other 0
    foreach end [endpoints $iterm] {
        if {[string match $enable_pattern/D $end]} { incr gate } else { incr other }
    }
    return [list $gate $other]
}

proc split_net {net} {
    set splits {}
    set gate_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [endpoint_kinds $iterm] gate other
        if {$gate && !$other} {
            lappend gate_loads $iterm
        } elseif {$gate && $other} {
            set inst [$iterm getInst]
            if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} {
                fail "gating eco: [pin_name $iterm] feeds the gate-enable registers and other endpoints"
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { set splits [concat $splits [split_net [$output getNet]]] }
            }
        }
    }
    if {[llength $gate_loads]} { lappend splits [list $net $gate_loads] }
    return $splits
}

set splits [split_net $register_net]
if {[llength $splits] != 1} { fail "gating eco: the gate-enable loads part from [llength $splits] nets, not one" }
lassign [lindex $splits 0] split_net gate_loads
set enable_ends {}
foreach iterm $gate_loads {
    set enable_ends [lsort -unique [concat $enable_ends [endpoints $iterm]]]
}
note "[llength $gate_loads] of [llength [$split_net getITerms]] pins on [$split_net getName] serve [llength $enable_ends] gate-enable registers"
foreach iterm $gate_loads {
    note "  load [pin_name $iterm] ([[[$iterm getInst] getMaster] getName])"
}
if {[llength $enable_ends] != 8} { fail "gating eco: the loads reach [llength $enable_ends] gate-enable registers, not 8" }

# SITE FOR THE INVERTER
# The median of the loads' places, then the nearest run of abutting fillers
# in one row that is wide enough. A run that the inverter fills exactly is
# preferred within one row pitch, since it leaves no gap to refill.
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set inverter_width [$inverter_master getWidth]

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set target_x [median [lmap iterm $gate_loads {lindex [[$iterm getInst] getLocation] 0}]]
set target_y [median [lmap iterm $gate_loads {lindex [[$iterm getInst] getLocation] 1}]]
note [format "loads' median at (%.3f, %.3f) um" [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]

set fillers {}
set window [expr {20 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lassign [$inst getLocation] x y
    if {abs($x - $target_x) > $window || abs($y - $target_y) > $window} continue
    lappend fillers [list $y $x $inst]
}

set row_pitch [$inverter_master getHeight]
set best {}
set best_cost {}
set run {}
set previous_end -1
set previous_y -1
foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $fillers]] {
    lassign $entry y x inst
    set width [[$inst getMaster] getWidth]
    if {$y != $previous_y || $x != $previous_end} { set run {} }
    lappend run $inst
    set previous_y $y
    set previous_end [expr {$x + $width}]
    # The shortest tail of the run that takes the inverter
    set covered 0
    set tail {}
    for {set index [expr {[llength $run] - 1}]} {$index >= 0} {incr index -1} {
        set member [lindex $run $index]
        set covered [expr {$covered + [[$member getMaster] getWidth]}]
        set tail [linsert $tail 0 $member]
        if {$covered >= $inverter_width} break
    }
    if {$covered < $inverter_width} continue
    lassign [[lindex $tail 0] getLocation] start_x start_y
    set cost [expr {abs($start_x - $target_x) + abs($start_y - $target_y) + ($covered == $inverter_width ? 0 : $row_pitch)}]
    if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best $tail
    }
}
if {![llength $best]} { fail "gating eco: no run of fillers within 20 um of the loads takes [$inverter_master getName]" }

# EDIT
# The wires of the split net are destroyed; both nets are routed again in
# the next session. Fillers have no signal pins, so removing them frees the
# sites without touching a wire.
set first [lindex $best 0]
lassign [$first getLocation] site_x site_y
set orientation [$first getOrient]
set removed [lmap inst $best {$inst getName}]
foreach inst $best { odb::dbInst_destroy $inst }
note "fillers removed: [join $removed {, }]"

set inverter [odb::dbInst_create $block $inverter_master eco_gating_enable_inv]
$inverter setOrient $orientation
$inverter setLocation $site_x $site_y
$inverter setPlacementStatus PLACED
set inverted_net [odb::dbNet_create $block eco_gating_enable]
$inverted_net setSigType SIGNAL
[$inverter findITerm A] connect $split_net
[$inverter findITerm Y] connect $inverted_net
foreach iterm $gate_loads {
    $iterm disconnect
    $iterm connect $inverted_net
}
global_connect
note [format "inverter [$inverter getName] ([$inverter_master getName]) at (%.3f, %.3f) um, %s" \
    [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}] $orientation]

check_placement -verbose

# Every other filler goes too, and the final stage fills the same gaps
# again. With the fillers in place the router's first pass found 96 spacing
# faults on M1 and M2 (eco-trial-1); without them it found none
# (eco-trial-2). The routing stage itself never sees fillers.
remove_fillers

set wire [$split_net getWire]
if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
set touched [list [$split_net getName] [$inverted_net getName]]
note "nets to route again: [join $touched {, }]"

# OUTPUTS
# The routing session reads the layout from DEF, and the masters from LEF
# written out of this database, so that both sessions see the same cells.
write_db $::env(OUTPUT_DB)
write_def $out_dir/gating_enable_edit.def
file delete -force $out_dir/gating_enable_lef
file mkdir $out_dir/gating_enable_lef
set tech [[ord::get_db] getTech]
odb::write_tech_lef $tech $out_dir/gating_enable_lef/0_tech.lef
set index 0
foreach lib [[ord::get_db] getLibs] {
    incr index
    odb::write_lef $lib $out_dir/gating_enable_lef/${index}_[$lib getName].lef
}
set handle [open $out_dir/gating_enable_nets.txt w]
puts $handle [join $touched \n]
close $handle
set handle [open $out_dir/gating_enable_eco.txt w]
puts $handle [join $summary \n]
close $handle
