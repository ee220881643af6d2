scan-shift-1: shift through every chain of both levels
======================================================

This run simulated shift through the two chains of ``opn_port`` and the twelve chains of
``maradi_opn`` with ``make -j 4 scan-shift``, at commit 4ced4a1 with the new shift script and
bench. The netlists are the ones that ``make scan`` stitched after place-port-5 and
place-top-3, so they have no clock tree. The top is the four partitions' netlists and its own,
about 143,000 instances with the tap cells.

Cause and fix
-------------

In place-top-3 the top's simulation in Icarus, on the kit's Verilog models, stopped at the
script's 1200 s time-out. We moved both levels to Verilator 5.046. Yosys writes the cell models
from the kit's Liberty (``read_liberty`` without ``-lib``, the RVT libraries at TT), and the L and
SL cells are renamed to their R counterparts, which have the same functions. The integrated
clock gate has no function in the Liberty, so its model (a latch open while the clock is low,
ANDed with the clock) is written by hand. A flat build of the top on these models, with the
DFG optimizer already off, took 4 min 21 s, 138 s of it in Verilator and 106 s in the C++
compiler, and the shift itself 0.4 s. The settings below, each taken from a profile of an
earlier build, brought the top to 82 s:

- The partition is verilated once, into a library, by the partition's own run. The top's runs
  link that library for all four instances, and a hash of its inputs stops the top from
  linking a library built from another netlist.
- The DFG optimizer is off. It took 18.5 s of the 47.3 s that Verilator spent on the
  partition's first build.
- The generated C++ is compiled at ``-O0``. The partition's generated C++ took 151.8 s to
  compile at ``-O1`` and 27.2 s at ``-O0``, with two jobs each. The top's shift then takes
  2.4 s.

Every flop model that Yosys writes is an always block with a nonblocking assignment, and
Verilator settles the clock network (root multiplexer, regional gates and buffers) before any
flop updates. A flop behind more clock buffers than its neighbour therefore still takes the
neighbour's old value, as it would in silicon with the tree balanced. To see this on a real
tree, we ran the script once on the partition's routed netlist from backend-port-1, with its
310 clock buffers. That netlist was stitched before place-port-5, so its chains are not the
ones above, but their lengths are the same. Both chains passed::

    SCAN-PASS chain 0: 2584 flops, 258 bits out of scan_out after exactly 2584 cycles
    SCAN-PASS chain 1: 2585 flops, 257 bits out of scan_out after exactly 2585 cycles
    scan shift: 2 passed, 0 failed
    scan shift: opn_port built in 74 s, simulated in 1 s

Icarus on the kit's own models also passed this routed netlist, in 4 min 57 s, so the race
that the old bench guarded against by taking netlists before the tree did not show on this
tree. It may still show on another one, and the Verilator models do not depend on it.

Results
-------

Every chain shifted its pattern to ``scan_out`` after exactly its length in cycles, with the
inversion of that many SDFHx1 stages.

======================== ============================== ==================================
figure                   ``opn_port``                   ``maradi_opn``
======================== ============================== ==================================
chains passed            2 of 2                         12 of 12
flops per chain          2,584 and 2,585                2,584 to 2,585 (0 to 7),
                                                        2,236 to 2,237 (8 to 11)
bits checked per chain   258 and 257                    257 to 606
build                    66 s (library 59 s)            82 s
simulation               0.4 s                          2.4 s
======================== ============================== ==================================

The whole target took 5 min 40 s on four compile jobs, both levels in about 2 min 35 s and
then the two bad cases in 73 s and 114 s. The runs go one at a time, because the top needs the
partition's library. A repeat after the last edit to the script, which only added a check of
the level's name, passed in 5 min 51 s, with 78 s for the partition and 94 s for the top. The
spread comes from the load of other jobs on the machine.

=================================== ====================== ======================
step                                Icarus (place-top-3)   Verilator (this run)
=================================== ====================== ======================
partition, build and shift          passed                 66 s
top, build and shift                time-out at 1200 s     85 s
chains shown to shift               2 of 14                14 of 14
=================================== ====================== ======================

Bad cases
---------

Each bad case leaves the SI of the middle flop of the first chain stitched at its level open,
and the target checks the summary line, so one more or one fewer failing chain fails the
target. The open SI reads 0 in Verilator.

- Partition: the SI of ``g_inbound[1].u_inbound_queue.body[0][143]`` (chain 0, flop 1292)
  is left open. Chain 0 failed with 129 of 258 bits wrong and chain 1 passed.
- Top: the SI of ``u_landing2.prefetch_value[0][83]`` (chain 8, flop 1118) is left open.
  Chain 8 failed with 287 of 606 bits wrong and the other eleven passed.

We also gave the top's run a library whose hash did not match, and no library at all. Both
failed before the build.

Reset synchronizers
-------------------

No chain ends on a synchronizer's first stage, and no synchronizer flop is on any chain. The
two ``opn_reset_sync`` instances of the top are its only synchronizers (the crossings between
``cfg_clk`` and ``core_clk`` are synchronous), and their four flops are DFFASRHQNx1. The kit
has no scan flop with an asynchronous clear, so these flops are never swapped to SDFHx1, and
the stitcher chains SDFHx1 only.

============================================ ============ ================= ==========
flop                                         cell         clock             chain
============================================ ============ ================= ==========
``u_core_reset_sync.meta_n`` (first stage)   DFFASRHQNx1  ``core_root_clk`` none
``u_core_reset_sync.rst_sync_n``             DFFASRHQNx1  ``core_root_clk`` none
``u_cfg_reset_sync.meta_n`` (first stage)    DFFASRHQNx1  ``cfg_root_clk``  none
``u_cfg_reset_sync.rst_sync_n``              DFFASRHQNx1  ``cfg_root_clk``  none
============================================ ============ ================= ==========

The reset pins ``core_rst_n`` and ``cfg_rst_n`` reach only the clear pins of these four flops.
The top has 8,947 SDFHx1 and the partition 5,169, and every one of them is on a chain. The
partition has no synchronizer, since its ``reset_n`` is already synchronous. The stages after
the synchronizers are plain flops and are scanned (``core_top_rst_n`` in chain 9 at 753,
``core_region_rst_n`` in chain 8 at 122, ``u_regs.reset_stage_n`` in chain 8 at 4, the
landing buffers' stages, and the partition's ``reset_stage`` in its chain 0 at 1231). The
chains end on landing-buffer and link registers at the top, and on send-queue and
input-stage registers in the partition.

Not checked
-----------

- Capture, and any pattern with ``scan_en`` low. Every functional input is left open and
  reads 0.
- Timing in shift mode. The top's chains change clock branch 37 to 140 times each, between
  the root and the four landing gates, and chain 8 passes 67 times between ``cfg_root_clk``
  and the core branches. No chain has a lockup latch, so hold in shift depends on the top's
  tree, which is not built yet.
- The top after its clock tree. Only the partition's routed netlist was run.
- Unknown values. Verilator has two states, so the reset synchronizers and every flop start
  at 0 and no X can reach a chain.
- The partition library's boundary is crossed only at the scan ports here. It samples its
  inputs on its own clock edge, which is right for these paths, but it was not checked for
  a top flop that captures a partition output in the same edge.
- Corners other than TT and the LVT functions, which are taken to equal the RVT ones.
