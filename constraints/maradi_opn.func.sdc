# CLOCKS
# cfg_clk is core_clk divided by two outside the block with its edges aligned.
# The two are one synchronous group and every crossing is timed both ways.
create_clock -name core_clk -period 1071.4 [get_ports core_clk]
create_clock -name cfg_clk -period 2142.8 [get_ports cfg_clk]
set_clock_uncertainty -setup 32 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# MODE
# Functional mode: the root muxes pass core_clk and cfg_clk, scan shift is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester parks scan_clk low outside scan, and the root muxes do not pass it.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Copy inputs
set copy_inputs [get_ports {copy_c*_valid* copy_c*_value* copy_c*_tag* copy_c*_dest* copy_c*_lookahead}]
set_input_delay {*}$core_outside -max 430 $copy_inputs
set_input_delay {*}$core_outside -min 0 $copy_inputs

# Credit outputs
set_output_delay {*}$core_outside -max 480 [get_ports credit_c*_return*]
set_output_delay {*}$core_outside -min 0 [get_ports credit_c*_return*]

# Wakeup outputs
set_output_delay {*}$core_outside -max 590 [get_ports wakeup_c*]
set_output_delay {*}$core_outside -min 0 [get_ports wakeup_c*]

# Register-file writes and grants
set_output_delay {*}$core_outside -max 480 [get_ports rf_write_c*]
set_output_delay {*}$core_outside -min 0 [get_ports rf_write_c*]
set_input_delay {*}$core_outside -max 540 [get_ports rf_grant_c*]
set_input_delay {*}$core_outside -min 0 [get_ports rf_grant_c*]

# AXI4-Lite on cfg_clk
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$cfg_outside -max 860 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 860 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Scan chain ends, 20% of the core_clk period
set_input_delay {*}$core_outside -max 214.3 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 214.3 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# ASYNCHRONOUS RESETS
# core_rst_n and cfg_rst_n are asserted with no relation to any clock. They
# clear the two-stage synchronizers and, through the synchronizer output, mask
# the interface valids and readies. The bound of one period of each domain
# makes assertion reach every flop and mask within a cycle. Hold is not
# checked, because release is retimed by the synchronizer.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 1071.4 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2142.8 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
