# ECO ON THE ROUTED DATABASE
# The last timing misses are mended on the routed database, one mode a
# session, with the parasitics extracted from its wires. MODE names the
# constraints (func or shift). Where setup and hold already meet the
# margins of this stage, the database passes through unchanged. Otherwise
# hold (and, in the functional mode, setup, slew and capacitance) is
# repaired with every placed cell locked, the new and resized cells are
# legalised, and only the nets whose pins changed lose their wires and are
# routed again. The functional mode runs in rounds (flow/lib/route_eco_rounds.sh):
# ROUND numbers the session, and CHECK_ONLY=1 fails on any miss instead of
# repairing it.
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
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 1}]
set check_only [expr {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY)}]
set spef_tag [expr {$round == 1 ? "eco_$mode" : "eco_${mode}_round$round"}]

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
        write_spef $out_dir/${spef_tag}_[string tolower $corner].spef
    }
    puts "eco $mode: parasitics extracted"
    exit 0
}
foreach corner $corners {
    set spef $out_dir/${spef_tag}_[string tolower $corner].spef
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

# ELECTRICAL MISSES
# Each pin over a slew or capacitance limit at any corner, with its worst
# value, from the checks' own report.
proc electrical_misses {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators -digits 4
    set text [utl::teeStringEnd]
    set misses {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} [string trim $line] -> pin limit value slack]} {
            lappend misses [list $pin $value $limit]
        } elseif {[string match "*VIOLATED*" $line]} {
            fail "eco: unparsed line of report_check_types: $line"
        }
    }
    return $misses
}
set misses_before [electrical_misses]
foreach miss $misses_before {
    puts [format "eco %s round %d miss %s: %s (limit %s)" $mode $round {*}$miss]
}
if {[llength $misses_before] != $slews_before + $caps_before} {
    fail "eco $mode: [llength $misses_before] pins in the violator report, [expr {$slews_before + $caps_before}] counted"
}

# The ECO hold margin is half the tree stage's: it mends misses and leaves
# the rest of the routed database alone. At a quarter (2.5 ps), shift hold
# came out at +0.7 ps at sign-off, since the new wires are estimated here
# and extracted there (backend-top-4).
# Later rounds judge the earlier rounds' own wires, extracted, and repair
# hold only where it is missed.
set eco_hold_margin [expr {$round == 1 ? $hold_margin / 2.0 : 0.0}]
set repair_setup [expr {$mode eq "func" && $setup_before < 0}]
set repair_hold [expr {$hold_before < $eco_hold_margin}]
# Slew and capacitance misses are repaired in the functional session only,
# with no margin, so that only the pins over their limits change.
set repair_electrical [expr {$mode eq "func" && ($slews_before || $caps_before)}]

if {$check_only && ($repair_setup || $repair_hold || $repair_electrical)} {
    fail [format "eco %s round %d: misses left, setup %.1f ps, hold %.1f ps, %d pins over a slew or capacitance limit%s" \
        $mode $round $setup_before $hold_before [llength $misses_before] \
        [expr {[llength $misses_before] ? " ([join [lmap miss $misses_before {lindex $miss 0}] {, }])" : ""}]]
}

# DRIVER SIZING
# repair_design finds the misses on the extracted parasitics but sizes its
# fix with no wire, because nothing here is estimated (EST-0027). A driver
# with one long wire to a single pin then stays as it is, although it is
# counted as repaired. Each driver still over a limit is therefore swapped
# up its own family and threshold voltage, one size at a time, while the
# extracted wire shows the miss.
# The report gives names as written, the database with escaped brackets.
proc find_iterm {pin_name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        set split [string last / $pin_name]
        set inst [string range $pin_name 0 [expr {$split - 1}]]
        set iterm [$block findITerm "[string map {[ \\[ ] \\]} $inst]/[string range $pin_name [expr {$split + 1}] end]"]
    }
    return $iterm
}

proc pin_slews {pin_name} {
    utl::teeStringBegin
    report_slews [sta::find_pin $pin_name]
    return [string trim [utl::teeStringEnd]]
}

proc driver_of {pin_name} {
    set iterm [find_iterm $pin_name]
    if {$iterm eq "NULL"} { return "NULL" }
    if {[$iterm isOutputSignal]} { return $iterm }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "NULL" }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { return $candidate }
    }
    return "NULL"
}

proc larger_masters {master} {
    if {![regexp {^(.*x)([0-9]+(p[0-9]+)?)([A-Za-z]*)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family drive - variant tail]} {
        return {}
    }
    set own [string map {p .} $drive]
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^[string map {. \\.} $family](\[0-9\]+(p\[0-9\]+)?)${variant}$tail\$" [$candidate getName] -> size]} {
                set value [string map {p .} $size]
                if {$value > $own} { lappend sizes [list $value $candidate] }
            }
        }
    }
    return [lmap size [lsort -real -index 0 $sizes] {lindex $size 1}]
}

proc size_up_drivers {mode round} {
    set sized 0
    foreach miss [electrical_misses] {
        set pin [lindex $miss 0]
        set driver [driver_of $pin]
        if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
            puts "eco $mode round $round: $pin has no driver that can be sized"
            continue
        }
        set inst [$driver getInst]
        set start [[$inst getMaster] getName]
        foreach master [larger_masters [$inst getMaster]] {
            $inst swapMaster $master
            if {$pin ni [lmap left [electrical_misses] {lindex $left 0}]} break
        }
        puts "eco $mode round $round: $pin driver [$inst getName] $start -> [[$inst getMaster] getName]"
        incr sized
    }
    return $sized
}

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
        size_up_drivers $mode $round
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
    foreach miss $misses_before {
        set pin [lindex $miss 0]
        if {[sta::find_pin $pin] eq "NULL" || [sta::find_pin $pin] eq ""} continue
        puts "eco $mode round $round after, new wires estimated, [pin_slews $pin]"
    }
} else {
    puts "eco $mode: nothing to mend"
}

# CHECKS
global_connect
check_supplies

write_db $::env(OUTPUT_DB)
report_stage eco-$mode
