# Maradi-OPN

Maradi-OPN is the operand network between the four execution clusters of one out-of-order
core. Each cluster port takes two copies per cycle (a 64-bit value, a 10-bit physical tag and
a destination), queues them on three credited links, and on the receive side wakes the local
scheduler and writes the values into a landing buffer that drains to the register file. The
block sustains eight copies per cycle at 933.3 MHz (477.9 Gb/s) in ASAP7.

The design has two levels: `opn_port`, one hardened partition placed four times, and the top
`maradi_opn` with twelve link stages, four landing buffers (eight `fakeregfile_64x64` SRAMs),
the clock root with eight regional gates, and an AXI4-Lite register block on `cfg_clk`.

No layout exists yet, so there is no layout picture.

## Targets

The targets are the specification's locked limits in `signoff/*.limits.toml` and the
requirements' targets. Nothing is signed off yet. Every open item is listed in
`signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| copies per cycle, balanced workload | 8.0 at least | not yet measured | |
| copy-to-wakeup latency, idle receiver | 8 cycles at most | not yet measured | |
| copies per cycle on one link | 1.0 at least | not yet measured | |
| setup and hold, SS and FF, both modes | no negative slack | not yet run | |
| `core_clk` insertion delay | 600 ps at most | not yet run | |
| skew across the block | 100 ps at most | not yet run | |
| flip-flops behind the regional gates | 80% at least | not yet run | |
| SLVT share | 35% of cells at most | not yet run | |
| static IR drop, per level | 1% per rail | not yet run | |
| partition utilization | 58% | not yet run | |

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
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with
OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Debian's `rumur` runs the protocol
models.

## Tests

The test command is `make ci`. It runs `signoff run --only lock,design,bench` on both levels.
