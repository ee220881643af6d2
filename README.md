# Maradi-OPN

Maradi-OPN is the operand network between the four execution clusters of one out-of-order
core. Each cluster port takes two copies per cycle (a 64-bit value, a 10-bit physical tag and
a destination), queues them on three credited links, and on the receive side wakes the local
scheduler and writes the values into a landing buffer that drains to the register file. The
block sustains eight copies per cycle at 933.3 MHz (477.9 Gb/s) in ASAP7.

The design has two levels: `opn_port`, one hardened partition placed four times, and the top
`maradi_opn` with twelve link stages, four landing buffers (eight `fakeregfile_64x64` SRAMs),
the clock root with eight regional gates, and an AXI4-Lite register block on `cfg_clk`.

![The top placed: four partitions in the corners, the spine with eight SRAMs between them](runs/images/place-top-3.png)

## Targets

The targets are the specification's locked limits in `signoff/*.limits.toml` and the
requirements' targets. **The design is not signed off.** The partition `opn_port` is
routed to GDS and gave SIGNOFF PASS in every check and both modes, with its figures in
`runs/signoff.csv` (backend-port-2). The top `maradi_opn` is placed and has a clock tree,
built on partition views written by hand from the partition's own tree, and no routing yet.
Its open checks are listed in `signoff/pending`. Every run named below has a
record in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| copies per cycle, balanced workload | 8.0 at least | 8.0 | verification-1 |
| copy-to-wakeup latency, idle receiver | 8 cycles at most | 6 | verification-1 |
| copies per cycle on one link | 1.0 at least | 1.0 | verification-1 |
| line and branch coverage | 90% | 100% and 100%, both levels | verification-1 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30 and 18, partition 30 and 19 | verification-1 |
| placed setup slack at SS, ideal clocks | -54 ps at worst | partition +109.0 ps, top +55.9 ps | place-port-5, place-top-3 |
| setup and hold, SS and FF, both modes | no negative slack | partition: setup +28.2 ps at SS, hold +8.2 ps at FF, signed off; top before routing: +33.6 ps and +7.3 ps | backend-port-2, trunk-1 |
| `core_clk` insertion delay | 600 ps at most | 476.8 ps mean and 510.1 ps latest at SS, before routing; partition alone 178.2 ps | trunk-1, backend-port-1 |
| skew across the block | 100 ps at most | 50.3 ps at SS, 26.2 ps at FF, before routing | trunk-1 |
| flip-flops behind the regional gates | 80% at least | 94.0% (27,864 of 29,647), counted from the region table; no script yet | trunk-1, backend-port-1 |
| SLVT share | 35% of cells at most | no SLVT logic cell (barred so far) | place-port-5, place-top-3 |
| static IR drop, per level | 1% per rail | partition 0.25%; top not run | backend-port-2 |
| partition utilization | 58% | 58% placed, 59.4% routed | place-port-5, backend-port-2 |
| channels between partitions | 12 um at most | 6 um | place-top-3 |
| scan chains | twelve, 2,000 to 3,000 flops | 2,236 to 2,585 | place-top-3 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | the project's model of the SRAM on its real pins |
| `tb/` | reference model and self-checking testbench |
| `protocol/` | Murphi models of the credit and gating protocol (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and each block's setup, floorplan, clock and ECO scripts |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, clock and gate-enable reports |
| `tests/` | the four-state reset bench, the scan shift bench and the checks' bad cases |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with
OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Debian's `rumur` runs the protocol
models.

## Tests

The test command is `make -j 3 ci`. It runs, for both levels,
`signoff run --only lock,design,bench,coverage,mutants`; the flow through placement and scan
stitching of both levels, which stops on an unconstrained endpoint, an SDC object that
matches nothing, an illegal macro or an unconnected supply; `signoff run --early` on both
placed databases; the floorplan and scan check (`make check-floorplan`) with its bad cases;
the four-state reset simulation in Icarus (`make xcheck`) with its bad case; and the scan
shift simulation through all fourteen chains of both levels in Verilator
(`make scan-shift`), with a broken chain at each level that must fail alone.

Outside CI, `make model` runs the protocol models, and the back end of the partition runs
by `make signoff-port` (clock tree, routing, fill, GDS and the full sign-off, about 75
minutes on 6 threads). The top's clock stage is `make cts-top`. It needs partition views
written from the partition's own tree, which the flow does not write yet.
