# SCAN_CLK
# In shift the top's root mux sends scan_clk down the partition's branch.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Every scan flop takes SI while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# PORT ELECTRICALS
# A views session sets ::timing_model to leave the drivers out, because
# write_timing_model would count the driver into every arc of the model.
# The clock port gets the same driver as the others.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The top holds every port at 20% of the period (2000). The chain ends also
# cross up to 250 um of the top to its scan pins and the branch offset (300).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set data_inputs [get_ports {reset_n cluster_id* copy_* link_in_* land_credit*}]
set data_outputs [get_ports {credit_return* link_out_* land_valid* land_tag* land_value* busy dest_error}]

# Chain ends
set_input_delay {*}$outside -max 2300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2300 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Scan enable
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Other ports
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
