# ECO ON THE ROUTED DATABASE
# The last timing misses are mended on the routed database, one mode a
# session, with the parasitics extracted from its wires. MODE names the
# constraints (func or shift). Where setup and hold already meet the
# margins of this stage, the database passes through unchanged. Otherwise
# hold (and, in the functional mode, setup) is repaired with every placed
# cell locked, the new and resized cells are legalised, and only the nets
# whose pins changed lose their wires and are routed again.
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
# As in the final stage: one set of extraction rules, written and read back
# under each corner.
proc extract_all {tag} {
    global platform_dir corners out_dir design
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner $corners {
        write_spef $out_dir/eco_${tag}_[string tolower $corner].spef
    }
    foreach corner $corners {
        read_spef -corner $corner $out_dir/eco_${tag}_[string tolower $corner].spef
    }
    foreach corner $corners {
        file delete $out_dir/eco_${tag}_[string tolower $corner].spef
    }
}

proc worst {side} {
    return [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {
        sta::worst_slack_scene [sta::find_scene $scene] $side}]]]
}

extract_all $mode
set setup_before [worst max]
set hold_before [worst min]
puts [format "eco %s before: setup %.1f ps, hold %.1f ps" $mode $setup_before $hold_before]

# The ECO hold margin is a quarter of the tree stage's: it mends misses
# and leaves the rest of the routed database alone.
set eco_hold_margin [expr {$hold_margin / 4.0}]
set repair_setup [expr {$mode eq "func" && $setup_before < 0}]
set repair_hold [expr {$hold_before < $eco_hold_margin}]

if {$repair_setup || $repair_hold} {
    set before_insts {}
    foreach inst [$block getInsts] { dict set before_insts [$inst getName] [[$inst getMaster] getName] }

    global_route -start_incremental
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
    detailed_placement
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Every net on a new or resized cell loses its wires and is routed again.
    set changed 0
    set rerouted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [[$inst getMaster] getName]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr rerouted
            }
        }
    }
    puts "eco $mode: $changed cells new or resized, $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $out_dir/eco-$mode.drc.rpt -verbose 1
    set violations 0
    if {[file exists $out_dir/eco-$mode.drc.rpt]} {
        set handle [open $out_dir/eco-$mode.drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
    }
    puts "eco $mode violations $violations"
    if {$violations} { fail "eco $mode: $violations routing violations" }

    extract_all ${mode}_after
    puts [format "eco %s after: setup %.1f ps, hold %.1f ps" $mode [worst max] [worst min]]
} else {
    puts "eco $mode: nothing to mend"
}

# CHECKS
global_connect
check_supplies

write_db $::env(OUTPUT_DB)
report_stage eco-$mode
