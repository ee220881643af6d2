# SCAN_CLK
# Both root muxes select scan_clk, so every flop shifts on this one clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 32 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: root muxes on scan_clk, gates held open by test_mode, SE high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Every port is held at 20% of the scan_clk period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set data_inputs [get_ports {core_clk cfg_clk test_mode scan_en copy_c* rf_grant_c* axi_awaddr* axi_awvalid axi_wdata* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set data_outputs [get_ports {credit_c* wakeup_c* rf_write_c* axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]

# Chain ends
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports, and the idle clock pins of the root muxes
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# ASYNCHRONOUS RESETS
# core_rst_n and cfg_rst_n are asserted with no relation to scan_clk and only
# clear the synchronizers, which scan leaves out. The bound of one period keeps
# assertion within a shift cycle. Hold is not checked, because release is
# retimed by the synchronizer.
set_input_delay {*}$outside 0 [get_ports {core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
