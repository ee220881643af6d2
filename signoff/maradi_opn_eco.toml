include = ["signoff/maradi_opn.limits.toml", "signoff/maradi_opn.common.toml"]
design = "designs/maradi_opn_eco.json"

# RELEASE 1.1
# The patched RTL is resynthesized only for equivalence. The layout is the
# release-1.0 database with the gating_enable change made on it by
# flow/maradi_opn/gating_enable_eco.tcl.
[files]
synth = "build/maradi_opn_eco/synth/maradi_opn.v"
odb = "build/maradi_opn_eco/final/maradi_opn.odb"
gds = "build/maradi_opn_eco/final/maradi_opn.gds"

[frozen]
start = "build/maradi_opn/final/maradi_opn.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes the sense of CTRL bit 0 at the gate-enable logic and nothing else, so the released ports, pins, outline, clock tree and placement stand"

# ECO GOALS
# The change is one inverter on sites that fillers held, between the bit's
# register and the gate-enable logic: one cell added, no start cell
# removed, resized or moved (fillers are not counted), and two nets routed
# again, the register's output and the inverter's.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
