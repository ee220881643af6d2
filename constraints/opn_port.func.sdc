# CORE_CLK
# The partition's own branch of core_clk, gated in the top.
create_clock -name core_clk -period 1071.4 [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan shift is off in this mode. The partition has no test_mode pin.
set_case_analysis 0 [get_ports scan_en]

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
# Budgets count from the mean register arrival of this partition. Each one is
# the top's part of the path: the top's own budget at its port, or its flop's
# clock-to-output or setup, plus the wire in the top and 50 ps for the offset
# between this branch and the top's registers (half the 100 ps skew cap).
# A buffered M4/M5 wire costs about 1 ps per um at SS. The top has no rows
# over the partition, so a wire that crosses it is not buffered, and a top
# gate on the way between two outer-edge pins sits in the spine.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set copy_inputs [get_ports {copy_value* copy_tag* copy_dest*}]
set link_inputs [get_ports {link_in_valid* link_in_value* link_in_tag* link_in_credit* land_credit*}]
set link_outputs [get_ports {link_out_valid* link_out_value* link_out_tag* link_out_credit*}]
set land_outputs [get_ports {land_valid* land_tag* land_value*}]
set enable_outputs [get_ports {busy dest_error}]

# Cluster interface
# copy_value, copy_tag and copy_dest: 430 at the top's port, 2 um of wire and
# margin (50), offset (50).
set_input_delay {*}$outside -max 530 $copy_inputs
set_input_delay {*}$outside -min 0 $copy_inputs
# copy_valid: 430 at the top's port, then the reset mask gate in the spine and
# back, twice the partition's height of unbuffered wire with the gate (150),
# offset (50). Run place-top-1 measured 131 ps for the detour.
set_input_delay {*}$outside -max 630 [get_ports copy_valid*]
set_input_delay {*}$outside -min 0 [get_ports copy_valid*]
# credit_return: down to the reset mask gate in the spine and back to the
# top's port, which keeps 480 (150 for the detour as above, 144 ps in run
# place-top-1), offset (50).
set_output_delay {*}$outside -max 680 [get_ports credit_return*]
set_output_delay {*}$outside -min 0 [get_ports credit_return*]

# Links and landing credits
# L1, C1 and LC1 sit in the spine within 60 um of the inner corner. The top
# takes clock-to-output or setup (60), the wire (60), offset (50), and keeps
# the rest of 350 for its hold buffers and the channel crossing.
set_input_delay {*}$outside -max 350 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 350 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Landing writes
# land_* also leave the top as wakeup_cN_* with 590 at the outer edge. The
# top adds the reset mask in the spine and 50 um over the partition on M6/M7
# (100) and the offset (50), which is 740. The SRAM write under the spine
# edge needs less.
set_output_delay {*}$outside -max 740 $land_outputs
set_output_delay {*}$outside -min 0 $land_outputs

# Gate enable terms
# busy and dest_error feed the top's enable and error logic, which needs most
# of the cycle. The partition keeps 300 ps for clock-to-output and the OR tree.
set_output_delay {*}$outside -max 740 $enable_outputs
set_output_delay {*}$outside -min 0 $enable_outputs

# Reset and strap
# reset_n comes from the top's reset stage at the spine centre, up to 130 um
# away: clock-to-output (60), wire (130), offset (50) and margin.
set_input_delay {*}$outside -max 400 [get_ports reset_n]
set_input_delay {*}$outside -min 0 [get_ports reset_n]
# cluster_id is tied in the top and never toggles. It takes the reset's 400
# all the same, so that the paths from it keep a bound.
set_input_delay {*}$outside -max 400 [get_ports cluster_id*]
set_input_delay {*}$outside -min 0 [get_ports cluster_id*]

# Scan ports
# The chain ends run to the top's scan pins at the southwest corner, at 20% of
# the period (214) there, with up to 250 um of wire (250) and the offset (50).
set_input_delay {*}$outside -max 520 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 520 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
