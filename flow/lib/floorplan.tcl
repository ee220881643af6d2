set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
set_thread_count $::env(THREADS)

# NETLIST AND CONSTRAINTS
read_verilog build/$design/synth/$design.v
link_design $design
read_sdc constraints/$design.func.sdc

# SCAN
source flow/lib/scan.tcl

# OUTLINE, PINS, MACROS, TAPS AND GRID
source flow/$design/floorplan.tcl
source flow/lib/session.tcl

# CHECKS
global_connect
check_supplies
check_macros
check_grid
check_constraints $unconstrained_allowed

write_db build/$design/floorplan.odb
