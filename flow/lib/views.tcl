set design $::env(DESIGN)
set corner $::env(CORNER)
source flow/$design/setup.tcl
source flow/lib/platform.tcl
set_thread_count $::env(THREADS)

read_db build/$design/scan.odb
# The model is written without port drivers and with one corner loaded,
# because the driver would enter every arc and a second corner would lend
# its clock-to-output to this one.
set ::timing_model 1
read_sdc constraints/$design.func.sdc
source flow/lib/session.tcl
estimate_parasitics -placement

file mkdir build/$design/views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_[string tolower $corner] build/$design/views/${design}_[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/$design/views/$design.lef
}
