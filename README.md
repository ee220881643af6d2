# Maradi-OPN

Maradi-OPN is the operand network between the four execution clusters of one out-of-order
core. Each cluster port takes two copies per cycle (a 64-bit value, a 10-bit physical tag and
a destination), queues them on three credited links, and on the receive side wakes the local
scheduler and writes the values into a landing buffer that drains to the register file. The
block sustains eight copies per cycle at 933.3 MHz (477.9 Gb/s) in ASAP7.

The design has two levels: `opn_port`, one hardened partition placed four times, and the top
`maradi_opn` with twelve link stages, four landing buffers (eight `fakeregfile_64x64` SRAMs),
the clock root with eight regional gates, and an AXI4-Lite register block on `cfg_clk`.

![The routed top (release-1.0; release-run-1 drew the same picture byte for byte): four partitions in the corners, the spine with eight upright SRAMs in four pairs between them](runs/images/release-1.0.png)

## Release 1.1 (in progress, not released)

Release 1.1 changes the sense of `CTRL` bit 0. In release 1.0 it was `gate_override`, and
the regional gates followed the clusters' lookahead from reset, so a copy presented
without its lookahead could be lost before software had brought the lookahead up. In
release 1.1 the bit is `gating_enable`: 0 after `cfg_rst_n` holds every gate open, and
software writes 1 once the lookahead works (interface note, Releases). Register, address,
reset value and read are unchanged, and so is everything else at the ports.

The change is made as an ECO on release 1.0.1's routed top, with `rtl/` and `tb/` left as
released: `eco/rtl.patch` and `eco/tb.patch` are applied to a copy in
`build/maradi_opn_eco/src`, `flow/maradi_opn/gating_enable_eco.tcl` inserts one inverter
between the bit's register and the gate-enable logic on sites freed from fillers, the two
touched nets are routed with every other wire held, and `signoff/maradi_opn_eco.toml` signs
the result off with the top's limits and a `[frozen]` table against the base that the same
run built (specification, Release 1.1). The block has no spare cells, so the change is not
metal-only. Nothing is built on the base before `make base-ready` has proven it (Release
1.0.1 below).

Closed so far:

- The bench patch: on the patched copy all runs pass, coverage is 100% of lines and
  branches, and 30 of 30 and 18 of 20 mutants are caught; the core-reset case checks the
  exact edge at which the gates follow a `CTRL` write made during and right after the core
  reset (CI runs its lock, design and bench checks).
- Scan shift on the final netlists checks every regional gate open in every shift cycle,
  with `gating_enable` held at 0 and then at 1 where the netlist has it, and
  `make scan-shift-final-bad-gate` (a gate's ENA and SE tied low) must fail on that gate
  alone. On release 1.0's netlist, which has no `gating_enable`, the bit was not held
  (base-gate-1, release-run-1).
- The ECO stage holds every wire but its own (eco-trial-3: 1 cell added, none removed,
  resized or moved, 2 nets rerouted); its own check measures the clock nets' non-default
  spacing beside the new wires (closest 431 nm, rule 36 nm). `signoff/pending` is empty.
- The ECO's routing is bounded and checked (specification, Release 1.1): each of the two
  nets is routed inside one guide, its pins' box four global-routing cells wider, with no
  shape outside it; the router's rules are checked on the spliced database around the new
  wires, and a marker on a touched net becomes a keep-out of the next try (three at most);
  the final stage fails where the ECO costs more than 21.4 ps of SS setup against the
  base's. In eco-guide-1 (this machine's base, a third result of the top's routing, not a
  release): 4.41 and 0.34 um of wire, no marker, +43.4 ps at the final stage before and
  after the ECO, and SIGNOFF PASS for `maradi_opn_eco` (31 passed, `record` among them;
  setup +37.7 ps, hold +5.5 ps, 406,840 um of wire, 167.46 mW). `make gating-drc-bad` (a
  planted short) and `make eco-slack-bad` failed as they must.
- The ECO configuration's sign-off on a base mended by the routed ECO in rounds
  (eco-record-1, on slew-eco-1's base): SIGNOFF PASS, setup +30.9 ps, hold +4.7 ps; its
  figures are the configuration's rows of `runs/signoff.csv`.

Open:

- **No release run yet.** Release 1.1 comes from the same run as release 1.0.1, which has
  still to be made (below). release-run-1 made the ECO on its base after the base's proof
  (one inverter, two nets rerouted with every other wire held, the splice equal to the
  routed DEF, the clock nets' spacing 306 nm at the closest against the rule's 36 nm); its
  final stage found no pin over a slew or capacitance limit on its own extraction (setup
  +32.0 ps, hold +5.9 ps), and its sign-off run gave SIGNOFF PASS for `maradi_opn_eco`
  (31 passed, `frozen` among them; setup +27.8 ps, hold +5.5 ps, 167.45 mW). Release 1.1's
  checks after it had not ended when this README was written, and its base is not a
  release, so neither is it.
- **Misses on other machines.** A build of commit 05eb4a3 on two other machines failed the
  ECO's sign-off on `routing` (a corner-spacing marker on M2 between `_18540_` and
  `eco_gating_enable` at (11.281, 54.981) um) and on `record` (setup +0.4 ps against the
  recorded +30.9 ps within 21.4 ps; 419,450 um of wire against 407,319 um within 8,150 um).
  Those bases were not available here, and this machine's base showed neither miss with
  the stage before or after its change, so the changed stage has not been run where they
  arose; they stand as misses until `make signoff` passes there.
- The ECO starts only from a base that `make base-ready` has proven: the base's files
  against `flow/base.sha256`, both levels' pass markers for the files in `build`, and the
  base against release 1.0.1's record, a stop under `--release` and a rehearsal otherwise
  (`make release-proof-bad`, passed in release-run-1).

## Release 1.0.1 (in progress, not released)

Release 1.0.1 is release 1.0's design built by a mended flow: `rtl/`, `tb/`, the constraints
and the limits are release 1.0's (specification, Release 1.0.1). The routed functional ECO
repairs on re-extracted parasitics in rounds and fails while a pin is over a slew or
capacitance limit, and so does the final stage; the base's rules and thread pins stand in
`flow/base.mk`, proven against `flow/base.sha256`; each level's sign-off writes a pass
marker only on SIGNOFF PASS; and `make base-ready` proves the base against the committed
record of release 1.0.1 before anything is built on it.

The first release run, release-run-1 (`make -k signoff RECORD=--release` from a fresh clone
of commit 1ccdbe0 with an empty build folder, record `runs/release-run-1.rst`), gave
**SIGNOFF PASS** for `opn_port` (28 checks passed) and for `maradi_opn` (30 passed), both in
the functional and the scan-shift mode, with final DEFs equal to release 1.0's at both
levels (`9e6cc043...3304` and `35a062cf...25dd`) and release 1.0's figures to the last digit.
It is not a release: `make eco-func-bad`, a bad case of the base, failed for want of a
fault, since it relied on a pin over a limit in the shift ECO's database and this base has
none. Commit 2b718b3 makes the case plant its own pin over the limit (it failed as it must
on release-run-1's database at that commit); the change is in `flow/base.mk`, so the release
run is to be made again from a commit that carries it.

Every other script of the base passed in that run with its bad case: flat timing, targets,
clock and gate-enable reports, pin order, scan shift of the final netlists with every
regional gate open, the four-state check and the manifest's cases. No pin of either level is
over a slew or capacitance limit; the closest is 0.2966 ns at SS against 0.32 ns at the top
(`u_links.link_value[2][2]$_DFF_P_/D`, 7.3% left) and 12.76 fF against 23.04 fF. The
record names the closest pin to each limit at SS, TT and FF. `signoff/pending` is empty.

## Release 1.0

Release 1.0 (tag release-1.0, commit d4de331, run release-1.0, record `runs/release-1.0.rst`)
is signed off at both levels in both modes with no pending row, and is built only at its own
commit. Its rebuild on another machine of this kind (rebuild-1, commit 8dfadad, which changes
only documents against d4de331) repeated the partition's final DEF but not the top's, which
parted at the routing stage (+22.2 ps of setup after the repair, against the release's
+23.3 ps) and failed `electrical` by 3.2 ps of slew on one pin (`_42482_/Y`, 0.3232 ns
against 0.32 ns). release-run-1, on a third machine, repeated release 1.0's final DEFs at
both levels.

## Targets

From release-run-1 (the base, which equals release 1.0's layout) unless the row names
another run; release-1.0 gave the same figures.

| target | limit | measured | run |
|---|---|---|---|
| copies per cycle, balanced workload | 8.0 at least | 8.0 | release-run-1 (sign-off bench); release-1.0 |
| copy-to-wakeup latency, idle receiver | 8 cycles at most | 6 | release-run-1 (sign-off bench); release-1.0 |
| copies per cycle on one link | 1.0 at least | 1.0 | release-run-1 (sign-off bench); release-1.0 |
| line and branch coverage | 90% | 100% and 100%, both levels | verification-1 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30 and 18, partition 30 and 19 | verification-1 |
| placed setup slack at SS, ideal clocks | -54 ps at worst | partition +101.1 ps, top +85.2 ps | release-1.0 |
| setup and hold, SS, TT and FF, both modes | no negative slack | partition: setup +85.2 ps at SS, hold +12.3 ps at FF; top: setup +27.8 ps at SS, hold +5.5 ps; flat across the hierarchy: setup +27.6 ps at SS, hold +5.9 ps at SS and FF, +8.6 ps in shift at SS | release-run-1; release-1.0 |
| `core_clk` insertion delay | 600 ps at most | 463.4 ps mean and 534.1 ps latest at SS, 281.2 ps and 309.6 ps at FF, extracted | release-run-1 (targets); release-1.0 |
| skew across the block | 100 ps at most | 60.4 ps at SS, 38.3 ps at FF, extracted | release-run-1 (targets); release-1.0 |
| `cfg_clk` against `core_clk` | 100 ps at most | +69.0 ps at SS, +14.7 ps at FF, mean arrivals | release-run-1 (targets); release-1.0 |
| flip-flops behind the regional gates | 80% at least | 94.1% (27,868 of 29,631) | release-run-1 (targets); release-1.0 |
| SLVT share | 35% of cells at most | 0 of 145,138 cells | release-run-1 (targets); release-1.0 |
| static IR drop | 1% per rail and level, 2% added | partition 0.13% and 0.12%; top 0.58% on VDD and 0.56% on VSS; added 0.71% and 0.68% | release-run-1; release-1.0 |
| die area (goal) | 7,000 and 46,000 um2 | partition 6,954.1 um2, top 45,854 um2 | release-run-1; release-1.0 |
| partition utilization | 58% | 58% placed, 59.6% routed | release-run-1; release-1.0 |
| channels between partitions | 12 um at most | 6.05 um | release-run-1 (targets); release-1.0 |
| scan chains | twelve, 2,000 to 3,000 flops | 2,236 to 2,585; all fourteen shift on the final netlists, every regional gate open in all 2,841 shift cycles | release-run-1 (targets); release-1.0 |
| power at TT, workload | none | top 167.3 mW, of it each partition 14.46 mW | release-run-1; release-1.0 |
| slew and capacitance at the closest pin | 0.32 ns, 23.04 fF | top 0.2966 ns at SS (7.3% left), partition 0.2884 ns; 12.76 fF at most | release-run-1 |

### Closed

- Port buffers: every connected port of the top has a buffer at its pin (1,421), placed in
  the floorplan stage; `electrical` passes (release-1.0, release-run-1).
- Hold in shift mode: repaired in its own stage before routing, and the last endpoints
  (19 hold buffers on the AXI inputs) by the scripted ECO stage on the routed database.
- Static drop of the top: 0.58% against the top's 1% (it was 1.48%), from a grid sized on
  the SRAMs' current.
- Setup margin: one reset-mask flip-flop per cluster; +27.8 ps at sign-off.
- The clock trunk: region table at SS and FF, the sixteen gate-enable checks, `cfg_clk`
  against `core_clk`; the clock stage moves a register that the tree builder left on a
  branch net to a leaf (one on this design).
- Slew after routing (DR-26): the routed functional ECO repairs on its own extraction in
  rounds and sizes up drivers that `repair_design` leaves over a limit (slew-eco-1 took
  rebuild-1's pin from 323.2 ps to 182.4 ps); no pin of release-run-1 is over a limit.
- Partition views are written one corner a session; in release-run-1 the partition's
  clock-to-output arcs reach 384.7 ps in the SS view and 202.7 ps in the FF view.

### Open and noticed

- No check of the base is waived or pending. The top's worst setup path, +27.8 ps, is an
  input copy valid into a gate-enable register through five gates, the last an OR5x1 with
  a 117.5 ps output slew; it was not worked on further (release-1.0, release-run-1).
- The top's routing stage does not repeat across machines of this kind (rebuild-1 against
  release-1.0 and release-run-1); a release is therefore proven against its own recorded
  base, never rebuilt elsewhere and assumed equal.
- The partition's back end did not always repeat during development: backend-port-5, on
  the flow of backend-port-4, gave +79.6 ps and +11.6 ps against +85.2 ps and +12.3 ps,
  first differing at its routing stage; the cause was not looked for. Release 1.0,
  rebuild-1 and release-run-1 all gave the same partition.
- The SRAM has a typical view only, so the views that contain it, power and the drop are
  estimates (the hand-off manifest marks them).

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

Outside CI, `make model` runs the protocol models. `make -k signoff` builds and signs off
the base (release 1.0.1), then makes release 1.1 on it and signs that off, in this order:

1. The base (`flow/base.mk`): both levels from the RTL to GDS, and each level's full
   `signoff run` (`build/signoff/opn_port`, `build/signoff/maradi_opn`). A run deletes its
   level's pass marker in `build/pass` first and writes it only on SIGNOFF PASS. The
   functional routed ECO works in rounds on re-extracted parasitics and fails while a pin is
   over a slew or capacitance limit (`make eco-func-bad` plants one such pin in a copy of
   the top's final database and shows its check failing on it), and the final stages fail
   on any such pin (`make electrical-clean-bad`).
2. The base's scripts: the top's hand-off views, the clock and gate-enable reports, pin
   order, scan shift on the final netlists with every regional gate checked open
   (`make scan-shift-final-bad-gate` ties one shut), the four-state reset check, flat timing
   at SS and FF in both modes (`make flat-timing`, `make flat-timing-bad`), the targets
   (`make targets`, `make targets-bad`), and the manifest's bad cases
   (`make base-inputs-bad`).
3. The start of release 1.1 (`make base-ready`): the base's files against
   `flow/base.sha256`, both pass markers against the final DEF and GDS in `build`, and the
   base against the committed record of release 1.0.1 (`flow/release-1.0.1.figures`). With
   `RECORD=--release` a base that differs stops the run before the ECO; without
   `--release` the run is a rehearsal (`build/base/base.txt` says so) and goes on. Where no
   record is committed, the run records its own base in `build/base/base.figures`.
   `make release-proof-bad` shows a changed base stopping under `--release` and going on as
   a rehearsal.
4. Release 1.1 (`make eco-release`): the edit, the two touched nets routed inside one guide
   each with every other wire held, the splice of their wiring, the router's rules on the
   spliced database around it (`make gating-drc-bad`) and the clock nets' non-default
   spacing beside it (`make gating-ndr-bad`), the final stage with its slack against the
   base's (`make eco-slack-bad`), the sign-off run
   (`build/signoff/maradi_opn_eco`, with its own pass marker), the same scripts on it
   (`make release-checks` with release 1.1's settings), the changed paths
   (`make gating-paths`) and the power with the gates held open (`make power-gates-open`).

For a release run, `RECORD=--release` gives every configuration the command's release bars,
among them the comparison with `runs/signoff.csv`. `signoff` takes `--record`, which writes
that file, only in a run without `--release`, so figures that move are recorded in a run of
their own first (eco-record-1 did so for the ECO's configuration). The stages can be run alone:
`make final-port`, `make cts-top`, `make route-top`, `make eco-top` and `make final-top`.
Each stage's thread count is pinned in `flow/base.mk` (8 by default; the top's clock and
shift-hold stages 4, its routing and ECO 12), and THREADS on the command line is ignored.
After `make signoff`, `make handoff` collects release 1.1's hand-off views into
`build/maradi_opn_eco/handoff` and `make handoff RELEASE=1.0.1` the base's into
`build/handoff`, each with a manifest that names the release, the base it was built on, the
run and the commit; it needs the pass markers of the levels it hands off. Release 1.0 is
built only at its own commit, d4de331.

### The machine

The build needs at least 12 processors and about 24 GB of memory free: the top's routing
and routed ECO stages run 12 threads (the detailed router reached 19.5 GB in slew-eco-1),
and on fewer processors OpenROAD runs fewer threads than it is given (rebuild-1), so the run
is no longer the pinned one. The project's machine has 15 cores and 48 GB. On it,
release-run-1 took 4 h 36 min from an empty folder to both levels' sign-off (the top's
detailed router peaked at 19.2 GB) and 28 min more for the base's scripts; the ECO, its
sign-off and release 1.1's checks come after that.
