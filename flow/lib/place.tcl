set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
set_thread_count $::env(THREADS)

read_db build/$design/global_place.odb
read_sdc constraints/$design.func.sdc
source flow/lib/session.tcl
source flow/$design/eco.tcl
estimate_parasitics -placement

# REPAIR
# scan_en is held by case analysis in the mode's SDC, and repair_design
# leaves a constant net alone. It is lifted for the repair, so that the
# enable of every scan flop gets a buffer tree for shift.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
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
