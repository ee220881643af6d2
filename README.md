# Maradi-OPN

Maradi-OPN is the operand network between the four execution clusters of one out-of-order
core. Each cluster port takes two copies per cycle (a 64-bit value, a 10-bit physical tag and
a destination), queues them on three credited links, and on the receive side wakes the local
scheduler and writes the values into a landing buffer that drains to the register file. The
block sustains eight copies per cycle at 933.3 MHz (477.9 Gb/s) in ASAP7.

The design has two levels: `opn_port`, one hardened partition placed four times, and the top
`maradi_opn` with twelve link stages, four landing buffers (eight `fakeregfile_64x64` SRAMs),
the clock root with eight regional gates, and an AXI4-Lite register block on `cfg_clk`.

![The routed top (backend-top-4): four partitions in the corners, the spine with eight upright SRAMs in four pairs between them](runs/images/backend-top-4.png)

## Targets

The targets are the specification's locked limits in `signoff/*.limits.toml` and the
requirements' targets. **The design is not signed off.** Both levels were rebuilt from an
empty build folder on the current flow. The partition `opn_port` gave SIGNOFF PASS in every
check and both modes (backend-port-5), with its figures in `runs/signoff.csv`. The top
`maradi_opn` last signed off as backend-top-4: every check passed but `electrical`, whose one
miss, listed in `signoff/pending`, is eight scan ports running straight into partitions 0
and 2 with no buffer. Hold in shift mode (+0.7 ps at SS) and the static drop (0.58%) are
closed there. The flow now buffers every connected port, and the top's run on it,
backend-top-5, is routed with no violation, but its ECO stops in detailed routing with
DRT-1231 at one scan input (`u_landing1.prefetch_value[0][79]`) in five tries, so it has
no final database and no sign-off run, and `make signoff` does not complete for the top on
the committed flow.
The top's figures below are backend-top-4's where it measured them, and backend-top-2's
for the project's targets that were not run again.
Every run named below has a record in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| copies per cycle, balanced workload | 8.0 at least | 8.0 | verification-1 |
| copy-to-wakeup latency, idle receiver | 8 cycles at most | 6 | verification-1 |
| copies per cycle on one link | 1.0 at least | 1.0 | verification-1 |
| line and branch coverage | 90% | 100% and 100%, both levels | verification-1 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30 and 18, partition 30 and 19 | verification-1 |
| placed setup slack at SS, ideal clocks | -54 ps at worst | partition +101.1 ps, top +70.0 ps | backend-port-3, backend-top-4 |
| setup and hold, SS and FF, both modes | no negative slack | partition: setup +79.6 ps at SS, hold +11.6 ps at FF, signed off (backend-port-5); top sign-off: setup +30.3 ps at SS, hold +0.7 ps in shift at SS and +4.4 ps at FF; flat across the hierarchy: setup +27.7 ps at SS, hold +0.7 ps in shift at SS and +4.4 ps at FF | backend-port-5, backend-top-4 |
| `core_clk` insertion delay | 600 ps at most | 476.0 ps mean and 513.1 ps latest at SS, extracted; partition alone 179.1 ps | backend-top-4, backend-port-5 |
| skew across the block | 100 ps at most | 70.2 ps at SS, 40.3 ps at FF, extracted (clock report) | backend-top-4 |
| `cfg_clk` against `core_clk` | 100 ps at most | +62.4 ps at SS, +10.9 ps at FF, mean arrivals at sign-off | backend-top-4 |
| flip-flops behind the regional gates | 80% at least | 94.0% (27,864 of 29,627), `scripts/targets.tcl` | backend-top-2 |
| SLVT share | 35% of cells at most | 0 of 145,867 cells | backend-top-2 |
| static IR drop | 1% per rail and level, 2% added | partition 0.13% and 0.12%; top 0.58% on VDD and 0.56% on VSS; added 0.71% and 0.68% | backend-port-5, backend-top-4 |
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
