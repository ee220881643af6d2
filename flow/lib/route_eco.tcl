# ECO ON THE ROUTED DATABASE
# The last timing misses are mended on the routed database, one mode a
# session, with the parasitics extracted from its wires. MODE names the
# constraints (func or shift). Where setup and hold already meet the
# margins of this stage, the database passes through unchanged. Otherwise
# hold (and, in the functional mode, setup, slew and capacitance) is
# repaired with every placed cell locked, the new and resized cells are
# legalised, and only the nets whose pins changed lose their wires and are
# routed again.
#
# Reads INPUT_DB, writes OUTPUT_DB and build/DESIGN/eco-MODE.rpt.

set design $::env(DESIGN)
set mode $::env(MODE)
source flow/$design/setup.tcl
source flow/$design/eco.tcl
source flow/$design/tree.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source flow/lib/stage_report.tcl
set_thread_count $::env(THREADS)
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
source flow/lib/session.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Extracted in a session of its own (EXTRACT=1), which writes one SPEF a
# corner and ends; the repair session reads them. Extraction in the repair
# session itself was followed by a crash (SIGSEGV) as detailed routing
# started, twice.
set avoid_file $out_dir/eco_${mode}_avoid.txt
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
    file delete $avoid_file
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner $corners {
        write_spef $out_dir/eco_${mode}_[string tolower $corner].spef
    }
    puts "eco $mode: parasitics extracted"
    exit 0
}
foreach corner $corners {
    set spef $out_dir/eco_${mode}_[string tolower $corner].spef
    if {![file isfile $spef]} { fail "eco $mode: $spef is missing" }
    read_spef -corner $corner $spef
}

proc worst {side} {
    return [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {
        sta::worst_slack_scene [sta::find_scene $scene] $side}]]]
}

set setup_before [worst max]
set hold_before [worst min]
set slews_before [sta::max_slew_violation_count]
set caps_before [sta::max_capacitance_violation_count]
puts [format "eco %s before: setup %.1f ps, hold %.1f ps, slew misses %d, capacitance misses %d" \
    $mode $setup_before $hold_before $slews_before $caps_before]

# The ECO hold margin is half the tree stage's: it mends misses and leaves
# the rest of the routed database alone. At a quarter (2.5 ps), shift hold
# came out at +0.7 ps at sign-off, since the new wires are estimated here
# and extracted there (backend-top-4).
set eco_hold_margin [expr {$hold_margin / 2.0}]
set repair_setup [expr {$mode eq "func" && $setup_before < 0}]
set repair_hold [expr {$hold_before < $eco_hold_margin}]
# Slew and capacitance misses are repaired in the functional session only,
# with no margin, so that only the pins over their limits change.
set repair_electrical [expr {$mode eq "func" && ($slews_before || $caps_before)}]

if {$repair_setup || $repair_hold || $repair_electrical} {
    set before_insts {}
    foreach inst [$block getInsts] { dict set before_insts [$inst getName] [[$inst getMaster] getName] }
    # Each signal net's pins before the repair, to find every net whose
    # pins the repair changed.
    set before_pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set before_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
    }

    # Pins at which an earlier session of this stage stopped with DRT-1231
    # (see below) keep their nets out of the repair, and every net on their
    # cells is routed again from its guide.
    set avoided {}
    set avoided_insts {}
    if {[file isfile $avoid_file]} {
        set handle [open $avoid_file]
        foreach pin [split [string trim [read $handle]] \n] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "eco $mode: $pin in $avoid_file is not in the database" }
            [$iterm getNet] setDoNotTouch 1
            lappend avoided [$iterm getNet]
            lappend avoided_insts [$iterm getInst]
        }
        close $handle
        puts "eco $mode: [llength $avoided] nets kept from the repair after DRT-1231"
    }

    global_route -start_incremental
    if {$repair_electrical} {
        repair_design -slew_margin 0 -cap_margin 0
    }
    if {$repair_setup} {
        repair_timing -setup -setup_margin 0 -skip_last_gasp
    }
    if {$repair_hold} {
        if {$mode eq "func"} {
            repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
        } else {
            repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
        }
    }

    # Unchanged cells are locked around legalisation, so that only new and
    # resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    foreach net $avoided { $net setDoNotTouch 0 }

    detailed_placement
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Every net whose pins changed, or that meets a new or resized cell,
    # loses its wires and is routed again.
    set changed 0
    set rerouted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [[$inst getMaster] getName]} { incr changed }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
        set name [$net getName]
        set touched [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                set inst_name [[$iterm getInst] getName]
                if {![dict exists $before_insts $inst_name] || [dict get $before_insts $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
                    set touched 1
                }
            }
        }
        if {!$touched} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }

    # Every net on a cell with a pin in the avoid list loses its wires too,
    # so that the router builds that cell's pin access and its wires anew.
    set cleared 0
    foreach inst [lsort -unique $avoided_insts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
    }
    puts "eco $mode: $changed cells new or resized, $rerouted nets to route again, $cleared more on the avoid list's cells"
    global_route -end_incremental

    # A pin left without an access point stops detailed routing with
    # DRT-1231, and the error that reaches the script holds only the code,
    # so the router's messages are captured as they go to the log. The pins
    # are written to the avoid list and the session stops; make runs it once
    # more, and that session keeps the pins' nets out of the repair and
    # clears the wires of every net on their cells (above). On backend-top-5
    # the shift ECO stopped so five times at one scan input,
    # u_landing1.prefetch_value[0][79]/SI, 29 um from the nearest new cell,
    # on a net that the repair had not touched: routing again in the same
    # session did not converge (134 violations), and neither padding beside
    # the new cells, clearing the wires of their neighbours' nets, nor the
    # avoid list alone helped.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/eco-$mode.drc.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        set pins [lmap {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
        if {[llength $pins]} {
            set handle [open $avoid_file a]
            puts $handle [join $pins \n]
            close $handle
        }
        fail "eco $mode: detailed route stopped ($message) [join $pins {, }]"
    }
    set violations 0
    if {[file exists $out_dir/eco-$mode.drc.rpt]} {
        set handle [open $out_dir/eco-$mode.drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
    }
    puts "eco $mode violations $violations"
    if {$violations} { fail "eco $mode: $violations routing violations" }

    puts [format "eco %s after, new wires estimated: setup %.1f ps, hold %.1f ps, slew misses %d, capacitance misses %d" \
        $mode [worst max] [worst min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
} else {
    puts "eco $mode: nothing to mend"
}

# CHECKS
global_connect
check_supplies

write_db $::env(OUTPUT_DB)
report_stage eco-$mode
