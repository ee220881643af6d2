# HAND-OFF VIEWS
# The top's LEF and one Liberty view a corner (CORNER), from its final
# database and SPEF in FINAL_DIR (build/DESIGN/final unless set), for the
# chip's integration. The partitions enter through their own final views,
# and the SRAM through its one typical view.
set design $::env(DESIGN)
set corner $::env(CORNER)
source flow/$design/setup.tcl
set final_views $block_views
set block_views {}
source flow/lib/platform.tcl
foreach view $final_views {
    read_lef build/$view/final/views/$view.lef
    read_liberty build/$view/final/views/${view}_[string tolower $corner].lib
}
set_thread_count $::env(THREADS)

set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/$design/final"}]
read_db $final_dir/$design.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
# The top's SDC gives every input a driving cell, which would enter every
# arc of the model, so the inputs are given an ideal drive instead.
set_drive 0 [all_inputs]
source flow/lib/session.tcl
set_propagated_clock [all_clocks]
read_spef $final_dir/${design}_[expr {$corner eq "FF" ? "ff" : "ss"}].spef
report_parasitic_annotation

file mkdir $final_dir/views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_[string tolower $corner] $final_dir/views/${design}_[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $final_dir/views/$design.lef
}
