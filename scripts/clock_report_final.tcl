# Clock reports of a final database with the SPEF of each corner, one a
# clock, through the procs of scripts/clock_report.tcl:
#   DESIGN=maradi_opn FINAL_DIR=build/maradi_opn_eco/final openroad -exit scripts/clock_report_final.tcl
# FINAL_DIR is build/DESIGN/final unless set, CLOCKS is core_clk unless set,
# and the reports go to REPORT_DIR, the final folder unless set.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design $::env(DESIGN)
set final_dir [setting FINAL_DIR build/$design/final]
source flow/$design/setup.tcl
source flow/lib/corners.tcl
set_thread_count [setting THREADS 1]

read_db $final_dir/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source flow/lib/session.tcl
foreach corner $corners {
    set spef $final_dir/${design}_[string tolower $corner].spef
    if {![file isfile $spef]} { error "clock report: $spef is missing" }
    read_spef -corner $corner $spef
}

# With the libraries read, the script defines its procs and reads nothing.
source scripts/clock_report.tcl

set report_dir [setting REPORT_DIR $final_dir]
foreach clock_name [setting CLOCKS core_clk] {
    clock_report $clock_name $report_dir/$clock_name.clock.rpt
}
