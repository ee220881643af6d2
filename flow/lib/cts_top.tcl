set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/$design/eco.tcl
source flow/$design/tree.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source scripts/clock_report.tcl
source scripts/gate_enable_report.tcl
source flow/lib/stage_report.tcl
source flow/lib/repair.tcl
set_thread_count $::env(THREADS)
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/$design"}]

read_db $::env(INPUT_DB)
read_sdc constraints/$design.func.sdc
source flow/lib/session.tcl

estimate_parasitics -placement

# TRUNK
source flow/lib/trunk.tcl
detailed_placement
estimate_parasitics -placement

# LEAF TREES
# Only the leaf nets are built. The trunk above them stays as placed.
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_diameter
hang_srams
adopt_stranded_sinks $tree_cluster_diameter
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_regions $out_dir/cts-leaf.trunk.rpt

# BALANCE
balance_regions
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
# The SDC is read again so that its port delays count from the registers'
# mean arrival on the built tree.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement
report_stage cts-tree

# REPAIR
# The gates have moved to their taps, so the test_mode net is buffered again
# with its case lifted, as in placement.
foreach port $case_ports {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach port $case_ports {
    set_case_analysis 0 [get_ports $port]
}
repair_after_tree

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
global_connect
check_supplies
check_constraints $unconstrained_allowed

write_db $out_dir/cts.odb

# REPORTS
report_stage cts
clock_report core_clk $out_dir/cts.clock.rpt
clock_report cfg_clk $out_dir/cts.cfg_clock.rpt
report_regions $out_dir/cts.trunk.rpt
gate_enable_report $out_dir/cts.gate_enable.rpt
