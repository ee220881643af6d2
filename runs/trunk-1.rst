trunk-1: planned clock trunk and tree of the top
================================================

This run built the top's clock stage (``make cts-top``, ``flow/lib/cts_top.tcl``) on the
placed and stitched ``maradi_opn``: the planned trunk placed by script, leaf trees from
``clock_tree_synthesis -clk_nets``, a delay chain at the root of every region, and then the
partition's repair and checks. Every ``openroad`` run used ``THREADS=4``, one at a time,
with SS and FF loaded together. The outline is that of place-top-3, 303.048 x 151.740 um.

The stage was run six times. Run a went through ``make cts-top`` with the final scripts,
on ``build/maradi_opn/scan.odb`` of place-top-3 (sha256 ``37112f66``) and the flow's partition
views, and stopped on those views. Runs b to f read views that were written by hand from the
partition's clock-stage database (``build/opn_port/cts.odb``), one corner per run with
propagated clocks. Runs b to d read a copy of the stitched top from before place-top-3, and
runs e and f read place-top-3's database.

Placed top
----------

The placer left each regional gate where its logic pulled it, on a root net that had no
tree yet. The root muxes sit at the west end of the spine, at (5.3, 50.9) um, next to the
clock ports in the southwest corner. Each partition's clock pin is at the middle of its
spine-facing edge (x = 75.26 and 227.81 um), and each SRAM has both clock pins on its edge
that faces its partition. Distances on place-top-3, centre to centre along x and y:

.. list-table::
   :header-rows: 1

   * - gate
     - placed at (um)
     - from its tap (um)
     - enable register from the gate (um)
   * - ``u_gate_port0``
     - 86.1, 97.3
     - 14
     - 10
   * - ``u_gate_port1``
     - 179.3, 97.1
     - 52
     - 13
   * - ``u_gate_port2``
     - 75.0, 51.4
     - 1
     - 40
   * - ``u_gate_port3``
     - 220.5, 52.2
     - 9
     - 53
   * - ``u_gate_landing0``
     - 97.6, 94.1
     - 39
     - 1
   * - ``u_gate_landing1``
     - 238.2, 90.9
     - 24
     - 1
   * - ``u_gate_landing2``
     - 121.3, 53.9
     - 66
     - 1
   * - ``u_gate_landing3``
     - 199.6, 56.3
     - 46
     - 0

The clock stage moves every gate to its tap and every enable register (with the inverter
that follows its QN) beside its gate, and fixes them there. The rulers below run from the
root mux to each gate, from each gate to its partition pin, and from each enable register
to its gate.

.. image:: images/trunk-1-placed.png

The trunk
---------

- **Root.** A ``BUFx16f`` (LVT) sits beside the ``core_clk`` root mux, since the mux is an
  ``AO22x2`` and drove the first 85 um of trunk with a 113 ps edge in run b. The trunk
  starts after the mux, so scan shift uses it as well.
- **Spine.** Buffers at most 100 um apart run east along the spine's south rows and up to
  the die centre (two stages).
- **H.** One buffer on each half, at a quarter and three quarters of the die width on the
  spine's centre line. Each end drives four gates: the two partitions' gates at the spine
  edges, straight across from their clock pins, and the two landing buffers' gates beside
  the end, clear of the SRAMs.
- **Ungated branch.** A buffer at the centre takes the top's 1,710 ungated flops (link
  stages, enable registers, reset pipeline, counters).
- **Leaf trees.** ``clock_tree_synthesis -clk_nets`` builds the four landing nets, the
  ungated net and ``cfg_clk`` after its mux. A partition gate drives its clock pin directly.
- **SRAMs.** Their clock pins are taken off before the tree is built. Each SRAM then gets a
  leaf buffer of its own beside its pins, on the net above the nearest leaf of its landing
  buffer.
- **Balance.** Every ``core_clk`` region is brought to the same mean arrival at SS, 480 ps
  or the latest region if later, with ``BUFx2`` (LVT) at the region's root. A partition
  counts with the insertion that its view gives. ``cfg_clk`` is then brought to the mean of
  ``core_clk``. The stage stops if the target is above the 600 ps cap.

The trunk itself is six buffers, fixed in place like the gates. The rulers show it from the
mux to the H ends, and from each SRAM's leaf buffer to its parent net (run f).

.. image:: images/trunk-1-tree.png

Partition views
---------------

The flow writes the partition views from the stitched database, before the partition has a
tree. Their clock pin then has no insertion and the capacitance of every flop behind it::

    pin("core_clk") {
      capacitance : 2316.8206;
        timing_type : min_clock_tree_path;
          values("0.00000");

Run a put the gates on this 2.3 pF load and stopped at the cap check after 2 min 0 s::

    u_gate_port0.u_icg     partition SS          1    265.0   7879.2   7879.2   7879.2      0.0
    FLOW-FAIL trunk: a region lands at 7879.2 ps at SS, over the 600 ps cap

Written from the partition's clock stage, the same pin has 5.4 fF and a clock tree path of
164 to 180 ps at SS and 99 to 108 ps at FF, which matches the partition's clock report
(171.8 ps and 103.1 ps mean). The views must come from the partition's tree before the top's
clock stage can pass. Every figure below is on the views written by hand.

Runs b to f
-----------

Run b had the first complete trunk. Its block skew at SS was 120.7 ps, from two faults:

- The SRAMs hung on the nearest leaf loaded it with two 25 fF pins, so that leaf's 20 flops
  came 40 ps late with a 114 to 121 ps edge::

      22   63.41   86.35   80.23 1138.70 v clkbuf_leaf_11_u_gate_landing2.gated_clk/Y (BUFx8_ASAP7_75t_L)
                   70.41   14.17 1152.87 v u_landing2.u_bank0.u_ram/rclk (fakeregfile_64x64)

- The root mux drove the first trunk stage over 85 um (80 ps, 113 ps edge).

Run c gave each SRAM its own leaf buffer and put a buffer beside the mux. It also changed the
delay buffers from RVT to LVT, after ``cfg_clk``, padded by 14 RVT buffers, had come out
26.7 ps early at FF in run b. Run d legalized each round of delay buffers before measuring
it, because a long chain gained 24 ps once it was spread, and buffered ``test_mode`` again
with its case lifted, since the gates had moved. Run e ran the scripts of run d on
place-top-3. In runs b to e the legalizer moved the landing gates off their taps (by up to
26 um in run e) and the ungated buffer 17 um from the centre (run d). The enable registers,
away from the other ungated flops, joined that tree one level up and were clocked about
30 ps early (run b). Run f puts the gates, their enable registers and the trunk on row sites
at their planned points and fixes them there, so that the legalizer moves their neighbours
instead.

.. list-table::
   :header-rows: 1

   * - figure
     - run b
     - run c
     - run d
     - run e
     - run f
   * - block skew, SS / FF (ps)
     - 120.7 / 76.8
     - 77.6 / 51.8
     - 77.7 / 51.9
     - 69.2 / 41.4
     - 50.3 / 26.2
   * - mean insertion, SS / FF (ps)
     - 506.6 / 296.5
     - 482.1 / 298.0
     - 476.8 / 295.3
     - 477.2 / 295.7
     - 476.8 / 293.0
   * - latest clock pin at SS (ps)
     - 569.2
     - 518.1
     - 516.5
     - 509.5
     - 510.1
   * - ``cfg_clk`` minus ``core_clk``, SS / FF (ps)
     - +6.4 / -26.7
     - +46.5 / -1.1
     - +30.3 / -9.9
     - +27.5 / -11.6
     - +27.9 / -8.9
   * - worst clock-pin slew, any corner (ps)
     - 121.4
     - 66.6
     - 66.6
     - 66.6
     - 66.6
   * - setup WNS, SS / FF (ps)
     - +58.2 / +238.0
     - +71.9 / +226.9
     - +69.9 / +225.7
     - +36.5 / +189.7
     - +33.6 / +189.7
   * - hold WNS, SS / FF (ps)
     - +10.6 / +1.8
     - +10.1 / +5.9
     - +8.9 / +5.9
     - +10.8 / +8.3
     - +12.0 / +7.3
   * - hold buffers
     - 2,540
     - 1,829
     - 1,761
     - 1,690
     - 1,747
   * - slew violators after repair
     - 20
     - 20
     - 8
     - 0
     - 0
   * - cells
     - 45,473
     - 44,781
     - 44,715
     - 45,164
     - 45,219

Run e took 10 min 23 s and run f 11 min 4 s. The stage summary of run f::

    cts SS: setup wns 33.6 tns 0.0 hold wns 12.0 tns 0.0
    cts FF: setup wns 189.7 tns 0.0 hold wns 7.3 tns 0.0
    cts electrical: slew 0 capacitance 0
    cts cells 45219 flops 8971 tree buffers 555 hold buffers 1747 area 36318.7 um2 utilization 80.7%

Clock by region
---------------

Run f, latency midway between early and late arrival, partitions with the insertion of
their views (172 ps at SS, 104 ps at FF on top of the pin):

.. list-table::
   :header-rows: 1

   * - region
     - sinks
     - SS mean (ps)
     - SS skew (ps)
     - FF mean (ps)
     - FF skew (ps)
   * - partitions 0 to 3
     - 1 each
     - 478.2 to 479.8
     - 0
     - 298.0 to 299.5
     - 0
   * - landing buffer 0
     - 1,801
     - 472.4
     - 29.5
     - 292.4
     - 14.8
   * - landing buffer 1
     - 1,801
     - 481.4
     - 39.0
     - 295.8
     - 21.0
   * - landing buffer 2
     - 1,801
     - 477.5
     - 39.2
     - 295.6
     - 20.2
   * - landing buffer 3
     - 1,801
     - 469.4
     - 36.3
     - 290.0
     - 18.8
   * - ungated branch
     - 1,710
     - 483.6
     - 21.9
     - 291.2
     - 15.5
   * - ``core_clk``, whole block
     - 8,918
     - 476.8
     - 50.3
     - 293.0
     - 26.2
   * - ``cfg_clk``
     - 53
     - 504.7
     - 7.0
     - 284.1
     - 6.3

The gates' clock pins see 261 to 265 ps at SS. The landing buffers hold 1,797 flops and
their two SRAMs' four clock pins each. Their own skew is most of the block's, since their
flops spread over half the spine, up to 155 um from the H end.

Gate enables
------------

Setup and hold at each gate's enable pin, run f (``cts.gate_enable.rpt``). The worst are
513.8 ps of setup at SS and 179.4 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - gate
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - ``u_gate_port0``
     - 559.3
     - 368.0
     - 799.5
     - 179.4
   * - ``u_gate_port1``
     - 513.8
     - 409.3
     - 779.5
     - 198.1
   * - ``u_gate_port2``
     - 546.5
     - 378.8
     - 795.6
     - 182.8
   * - ``u_gate_port3``
     - 516.1
     - 407.6
     - 779.9
     - 197.8
   * - ``u_gate_landing0``
     - 555.4
     - 373.1
     - 798.5
     - 181.5
   * - ``u_gate_landing1``
     - 558.9
     - 369.4
     - 797.9
     - 181.7
   * - ``u_gate_landing2``
     - 522.4
     - 402.1
     - 785.1
     - 193.5
   * - ``u_gate_landing3``
     - 535.7
     - 391.7
     - 787.1
     - 192.0

The report alone (``scripts/gate_enable_report.tcl`` as ``make gate-enables-top`` runs it)
gave the stage's worst figures again on run d's database. Its bad case, the partition's
database with no regional gate, failed as it must::

    Error: gate_enable_report.tcl, 83 gate enable report: 0 regional gates, not 8

Hold
----

Most of the 1,747 hold buffers of run f sit on port inputs. The port budgets count from the
mean arrival with a minimum input delay of 0, and the late derate adds 5% to a capture clock
of about 480 ps, so a register that is clocked later than about 25 ps before the mean
misses hold from its port. Run f found 1,112 endpoints short before repair. The worst at SS
was a scan input into a register-block flop on ``cfg_clk``, which lands 28 ps after the
mean of ``core_clk``, and the grant inputs came next::

    scan_in[8] -> u_regs.axi_bresp[1]$_DFFE_PP_/SI       -92.2
    rf_grant_c2[0] -> u_landing2.grant_q[0]$_DFF_P_/D    -59.9

Open items
----------

- The flow's partition views have no tree (see above). The views stage must read the
  partition's clock-stage or routed database with propagated clocks, and the top's clock
  stage must then be run again through ``make cts-top``. Until then runs b to f stand for
  the stage, not for the flow's result.
- The wire from the ``core_clk`` port to the root mux (about 48 um up the west edge, over
  partition 2) is estimated at M5, and nothing yet puts it on M7. We found no per-net layer
  setting in this OpenROAD, so the routing stage must handle it, for example with a
  non-default rule.
- The landing buffers' own skew (29.5 to 39.2 ps at SS in run f) comes from the tree
  builder, whose leaves reach flops up to 155 um from the H end.
- Clock-pin slew is known only at SS and FF (66.6 ps at worst, on landing leaves).
  Sign-off holds it to 60 ps at TT, and no TT run was made.
- The SDC's mean arrival for the port budgets was 443.0 ps at SS in run f, where the
  stage's report gives 476.8 ps. The two are not computed alike (the report takes the
  midpoint of early and late arrival and adds the partitions' insertion), and we have not
  reconciled them.
- Only the functional SDC is loaded. Shift timing on the new tree was not checked.
- Nothing is routed, so every figure uses placement parasitics with clock wires at M5.
- The floorplan does not place the gates or enable registers. The clock stage moves them
  after placement, by up to 66 um, and fixes them there.
- ``cfg_clk`` needs 18 delay buffers (about 335 ps at SS) to reach ``core_clk``.
