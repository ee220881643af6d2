set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/$design/eco.tcl
source flow/$design/tree.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source scripts/clock_report.tcl
source flow/lib/stage_report.tcl
source flow/lib/repair.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
read_sdc constraints/$design.func.sdc
source flow/lib/session.tcl

# PORT BUFFERS
# Sign-off wants a buffer or an inverter between each input port and the
# gates that it feeds. An input that placement left on gates gets one
# buffer at its pin, ahead of the tree and the repairs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set gates 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]} { incr gates }
    }
    if {$gates == 0} continue
    set pin [$bterm getBBox]
    set location [list [expr {[$pin xCenter] / double([$block getDbUnitsPerMicron])}] \
        [expr {[$pin yCenter] / double([$block getDbUnitsPerMicron])}]]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location $location \
        -buffer_name port_buffer -net_name port_net
    puts "port buffer: [$bterm getName] drove $gates gates"
}
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_diameter -balance_levels
set_propagated_clock [all_clocks]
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

write_db build/$design/cts.odb

# REPORTS
report_stage cts
clock_report core_clk build/$design/cts.clock.rpt
