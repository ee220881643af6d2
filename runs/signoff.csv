name,figure,value
maradi_opn,bench_copies_per_cycle,8
maradi_opn,bench_link_copies_per_cycle,1
maradi_opn,bench_wakeup_latency_cycles,6
maradi_opn,bench_wakeup_to_write_cycles,4
maradi_opn,cell_area_um2,6658.25
maradi_opn,core_area_um2,44877.2
maradi_opn,die_area_um2,45853.6
maradi_opn,excepted_endpoints,16
maradi_opn,exceptions,13
maradi_opn,hold_slack_ns,0.00551
maradi_opn,max_delays_ns,13.2142
maradi_opn,period_ns,1.0714
maradi_opn,power_mw,167.302
maradi_opn,setup_slack_ns,0.027822
maradi_opn,synth_cells,43294
maradi_opn,timed_endpoints,41670
maradi_opn,wire_length_um,406724
maradi_opn_eco,bench_copies_per_cycle,8
maradi_opn_eco,bench_link_copies_per_cycle,1
maradi_opn_eco,bench_wakeup_latency_cycles,6
maradi_opn_eco,bench_wakeup_to_write_cycles,4
maradi_opn_eco,cell_area_um2,6659.02
maradi_opn_eco,core_area_um2,44877.2
maradi_opn_eco,die_area_um2,45853.6
maradi_opn_eco,excepted_endpoints,16
maradi_opn_eco,exceptions,13
maradi_opn_eco,hold_slack_ns,0.004729
maradi_opn_eco,max_delays_ns,13.2142
maradi_opn_eco,period_ns,1.0714
maradi_opn_eco,power_mw,167.467
maradi_opn_eco,setup_slack_ns,0.030887
maradi_opn_eco,synth_cells,43612
maradi_opn_eco,timed_endpoints,41670
maradi_opn_eco,wire_length_um,407319
opn_port,bench_copies_per_cycle,8
opn_port,bench_link_copies_per_cycle,1
opn_port,bench_wakeup_latency_cycles,6
opn_port,bench_wakeup_to_write_cycles,4
opn_port,cell_area_um2,3873.47
opn_port,core_area_um2,6540
opn_port,die_area_um2,6954.08
opn_port,excepted_endpoints,0
opn_port,exceptions,2
opn_port,hold_slack_ns,0.012304
opn_port,period_ns,1.0714
opn_port,power_mw,14.4578
opn_port,setup_slack_ns,0.085162
opn_port,synth_cells,25034
opn_port,timed_endpoints,21446
opn_port,wire_length_um,158076
