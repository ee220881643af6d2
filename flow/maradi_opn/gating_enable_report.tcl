# Timing of the paths that the gating_enable ECO changes: CTRL bit 0's
# register to the eight gate-enable registers, in the synchronous cfg_clk
# to core_clk crossing, at SS and FF with the extracted parasitics of
# FINAL_DIR, and the worst slack of MODE. Run on release 1.0's final
# folder and on the ECO's, it gives both sides of the change.
#
#   FINAL_DIR=build/maradi_opn_eco/final MODE=func REPORT=FILE openroad -exit flow/maradi_opn/gating_enable_report.tcl

set design maradi_opn
set final_dir $::env(FINAL_DIR)
source flow/$design/setup.tcl
source flow/$design/tree.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

read_db $final_dir/$design.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set lines {}

# THE REGISTER AND THE ENABLE REGISTERS
set register {}
set enables {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_regs.gate_override*} $name]} { lappend register $name }
    if {[string match {u_gate_control.*_enable*} $name] && [[$inst getMaster] isSequential]} { lappend enables $name }
}
if {[llength $register] != 1} { fail "gating report: [llength $register] CTRL bit 0 registers, not one" }
set register [lindex $register 0]
if {[llength $enables] != 8} { fail "gating report: [llength $enables] gate-enable registers, not 8" }

set mode $::env(MODE)
read_sdc constraints/$design.$mode.sdc
source flow/lib/session.tcl
set_propagated_clock [all_clocks]
foreach corner $corners {
    set spef $final_dir/${design}_[string tolower $corner].spef
    if {![file isfile $spef]} { fail "gating report: $spef is missing" }
    read_spef -corner $corner $spef
}

# WORST SLACK OF THE MODE
foreach corner $corners {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    lappend lines [format "%s %s worst: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}

# THE CHANGED PATHS
# In shift mode test_mode holds every gate open and cfg_clk is not defined,
# so the crossing is timed in the functional mode only.
if {$mode eq "func"} {
    lappend lines "CTRL bit 0 register $register to the gate-enable registers, slack in ps"
    lappend lines [format "%-44s %8s %8s %8s %8s" register "SS setup" "SS hold" "FF setup" "FF hold"]
    foreach enable [lsort $enables] {
        set line [format "%-44s" $enable]
        foreach corner $corners {
            foreach side {max min} {
                set paths [find_timing_paths -from [sta::find_pin $register/CLK] -to [sta::find_pin $enable/D] \
                    -scenes $corner -path_delay $side -group_path_count 1]
                if {![llength $paths]} { fail "gating report: no $side path to $enable/D at $corner" }
                append line [format " %8.1f" [get_property [lindex $paths 0] slack]]
            }
        }
        lappend lines $line
    }
    report_checks -from [sta::find_pin $register/CLK] -to [lmap enable $enables {sta::find_pin $enable/D}] \
        -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(REPORT).path
}

set handle [open $::env(REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
