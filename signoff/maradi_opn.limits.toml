kind = "block"
kit = "asap7"
cells = 32000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0714
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.1428
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = ["copy_*"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["credit_*"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["wakeup_*"]
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["rf_write_*"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["rf_grant_*"]
modes = ["func"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.860]
output_ns = [0.0, 0.860]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 5.0

[[goal]]
figure = "bench_copies_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_wakeup_latency_cycles"
max = 8

[[goal]]
figure = "bench_min_link_copies_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 46000.0
