set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
set_thread_count $::env(THREADS)

read_db build/$design/floorplan.odb
read_sdc constraints/$design.func.sdc
source flow/lib/session.tcl

# GLOBAL PLACEMENT
# Clocks stay ideal until the tree is built.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# CHECKS
global_connect
check_constraints $unconstrained_allowed
check_supplies
check_macros
report_worst_slack -max
report_tns

write_db build/$design/global_place.odb
