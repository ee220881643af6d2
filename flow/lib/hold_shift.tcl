# HOLD IN SHIFT MODE
# The clock stage repairs setup and hold with the functional constraints
# only. Shift mode times every flop on scan_clk through the root muxes, and
# its port budgets count from scan_clk's mean arrival, so a path can meet
# hold in the functional mode and miss it in shift: the top's first sign-off
# run missed by 4.6 ps at SS from axi_awaddr[2] (backend-top-2). This session
# reads the clock stage's database with the shift constraints alone and
# repairs hold in that mode. Shift setup has a 10 ns period and binds
# nothing; functional setup and hold are read again by the route stage,
# which repairs them when they fall below the margins.
#
# Reads INPUT_DB, writes OUTPUT_DB and build/DESIGN/cts-shift.rpt.

set design $::env(DESIGN)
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
read_sdc constraints/$design.shift.sdc
source flow/lib/session.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc worst_hold {} {
    return [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {
        sta::worst_slack_scene [sta::find_scene $scene] min}]]]
}
set before [worst_hold]
puts [format "hold shift before: %.1f ps" $before]

# REPAIR
# Hold only, to the level's shift hold margin (shift_hold_margin where the
# level's tree settings give one, else its hold margin). Shift setup cannot
# bind, so no setup margin is asked for.
set margin [expr {[info exists shift_hold_margin] ? $shift_hold_margin : $hold_margin}]
puts [format "hold shift margin: %.1f ps" $margin]
repair_timing -hold -hold_margin $margin -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
set after [worst_hold]
puts [format "hold shift after: %.1f ps" $after]

# CHECKS
# The constraints are checked in the functional mode by every other stage.
# In shift, scan_en holds every flop on its scan input, which leaves the
# functional inputs and the ports behind them unconstrained by design.
global_connect
check_supplies

write_db $::env(OUTPUT_DB)

# REPORTS
report_stage cts-shift
