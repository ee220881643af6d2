kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0714
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "die_area_um2"
max = 7000.0
