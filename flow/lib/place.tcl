set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
set_thread_count $::env(THREADS)

read_db build/$design/global_place.odb
read_sdc constraints/$design.func.sdc
source flow/lib/session.tcl
source flow/$design/eco.tcl

# TIE CELLS
# Synthesis leaves one tie cell of each kind, and repair_design does not
# buffer a constant net. Every load gets a tie cell of its own beside it.
# This comes before the parasitics are estimated, which it would upset.
foreach {tie_cell tie_pin} {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L} {
    set library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
    repair_tie_fanout -separation 0.2 $library/$tie_cell/$tie_pin
}
estimate_parasitics -placement

# REPAIR
# The ports in case_ports are held by case analysis in the mode's SDC, and
# repair_design leaves a constant net alone. The case is lifted for the
# repair, so that scan_en and test_mode get buffer trees for test.
foreach port $case_ports {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach port $case_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
global_connect
check_supplies
check_macros
check_constraints $unconstrained_allowed

write_db build/$design/place.odb
write_def build/$design/place.def

# REPORTS
source flow/lib/report.tcl
