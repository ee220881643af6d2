# Maradi-OPN

Maradi-OPN is the operand network between the four execution clusters of one out-of-order
core. Each cluster port takes two copies per cycle (a 64-bit value, a 10-bit physical tag and
a destination), queues them on three credited links, and on the receive side wakes the local
scheduler and writes the values into a landing buffer that drains to the register file. The
block sustains eight copies per cycle at 933.3 MHz (477.9 Gb/s) in ASAP7.

The design has two levels: `opn_port`, one hardened partition placed four times, and the top
`maradi_opn` with twelve link stages, four landing buffers (eight `fakeregfile_64x64` SRAMs),
the clock root with eight regional gates, and an AXI4-Lite register block on `cfg_clk`.

![The routed top: four partitions in the corners, the spine with eight upright SRAMs in four pairs between them](runs/images/backend-top-2.png)

## Targets

The targets are the specification's locked limits in `signoff/*.limits.toml` and the
requirements' targets. **The design is not signed off.** The partition `opn_port` is
routed to GDS and gave SIGNOFF PASS in every check and both modes on its current flow, with
its figures in `runs/signoff.csv` (backend-port-4, which added hold repair in shift mode).
The top `maradi_opn` was last signed off on the flow of backend-top-2: SIGNOFF OPEN, 26
checks passed, three misses in `signoff/pending` (42 ports with no buffer, hold in shift at
SS -4.6 ps, static drop 1.48% against 1%). The flow now buffers every top port at the
floorplan, repairs hold in shift mode in a stage of its own and again by ECO on the routed
database, times the registers behind the regional gates in shift mode, and has a grid sized
from the SRAMs' current (grid-trial-1). The top's run on that flow, backend-top-3, is routed
with no violation and was in its ECO stage when this was written: it missed hold in shift by
25.9 ps at 14 endpoints before the ECO. It has no sign-off run yet, so the top's figures in
the table below are still those of backend-top-2.
Every run named below has a record in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| copies per cycle, balanced workload | 8.0 at least | 8.0 | verification-1 |
| copy-to-wakeup latency, idle receiver | 8 cycles at most | 6 | verification-1 |
| copies per cycle on one link | 1.0 at least | 1.0 | verification-1 |
| line and branch coverage | 90% | 100% and 100%, both levels | verification-1 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30 and 18, partition 30 and 19 | verification-1 |
| placed setup slack at SS, ideal clocks | -54 ps at worst | partition +101.1 ps, top +9.4 ps | backend-port-3, backend-top-3 |
| setup and hold, SS and FF, both modes | no negative slack | partition: setup +85.2 ps at SS, hold +12.3 ps at FF, signed off (backend-port-4); top sign-off: setup +22.1 ps, hold -4.6 ps in shift at SS (3 endpoints, open); flat across the hierarchy: setup +36.3 ps at SS, hold +3.2 ps at FF in func; in shift at SS flat timing read +2.2 ps, and -4.6 ps at the same 3 endpoints once it clocked the gated registers (see backend-top-3) | backend-port-4, backend-top-2 |
| `core_clk` insertion delay | 600 ps at most | 451.9 ps mean and 489.2 ps latest at SS, extracted; partition alone 179.2 ps | backend-top-2, backend-port-3 |
| skew across the block | 100 ps at most | 44.0 ps at SS, 29.6 ps at FF, extracted | backend-top-2 |
| `cfg_clk` against `core_clk` | 100 ps at most | +36.1 ps at SS, -5.7 ps at FF, extracted | backend-top-2 |
| flip-flops behind the regional gates | 80% at least | 94.0% (27,864 of 29,627), `scripts/targets.tcl` | backend-top-2 |
| SLVT share | 35% of cells at most | 0 of 145,867 cells | backend-top-2 |
| static IR drop | 1% per rail and level, 2% added | partition 0.13% (backend-port-4); top 1.48% on VDD and 1.41% on VSS (open); added 1.61% and 1.53% | backend-port-4, backend-top-2 |
| partition utilization | 58% | 58% placed, 59.6% routed | backend-port-3 |
| channels between partitions | 12 um at most | 6.05 um | backend-top-2 |
| scan chains | twelve, 2,000 to 3,000 flops | 2,236 to 2,585; all fourteen shift on the final netlists | backend-top-2 |

## RTL freeze

The RTL was frozen at commit 02523ab (assertions judged only after a reset), on which the
partition signed off in backend-port-3. It has changed once since, at the top only, for a
reason from the placed timing report: the single reset-mask register at the core
synchronizer drove every cluster edge and was the top's worst placed path (+9.4 ps at SS to
`wakeup_c0_valid[0]`, backend-top-3). Each cluster now has a mask flip-flop of its own
(specification, Resets), and the top's placed setup slack became +70.0 ps at SS
(backend-top-4). The ports see the same cycles, and the bench, coverage and mutants gave
the same results as before. From here on, an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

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
| `scripts/` | the project's own checks: floorplan and scan, scan shift, clock and gate-enable reports, flat timing, targets |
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

Outside CI, `make model` runs the protocol models. `make -k signoff` rebuilds both levels
from the RTL to GDS and runs, in order, the partition's and the top's full `signoff run`
(in `build/signoff/opn_port` and `build/signoff/maradi_opn`), the top's hand-off views
(LEF and Liberty by corner, beside the GDS, netlist and SPEF of the final stage), the clock
and gate-enable reports, scan shift on the final netlists, the four-state reset check, flat
timing across the hierarchy at SS and FF in both modes (`make flat-timing`, with its bad
cases in `make flat-timing-bad`), and the targets that the command does not measure
(`make targets`, with its bad case in `make targets-bad`). The stages can be run alone:
`make final-port`, `make cts-top`, `make route-top`, `make eco-top` and `make final-top`.
Each stage's thread count is pinned in the Makefile (8 by default; the top's clock and
shift-hold stages 4, its routing and ECO 12), and THREADS on the command line is ignored,
so that a rerun repeats. After `make signoff`, `make handoff` collects the hand-off views
into `build/handoff` with a manifest (the integration notes list them). The partition's
back end from its clock stage took about 40 minutes on 8 threads (backend-port-4). The
top took about 20 minutes from its floorplan through placement and scan, 13 for its clock
and shift-hold stages, and 62 for routing, 37 of them in detailed routing (backend-top-3);
its full sign-off run took 43 minutes (backend-top-2).
