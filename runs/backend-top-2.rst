backend-top-2: the top on upright SRAMs, from the floorplan to sign-off
======================================================================

This run took ``maradi_opn`` through ``make`` on the upright SRAM floorplan, on the partition
of backend-port-3 and its final views: floorplan, placement and scan on ``THREADS=8``, the
clock stage on ``THREADS=4`` (``make cts-top``), then the strap trim stage and routing on
``THREADS=12`` (``make route-top``) and the final stage on ``THREADS=8`` (``make final-top``).
It is the first routed top.

Floorplan
---------

backend-top-1 turned the SRAMs R90/R270, so that their M4 pin row ran along M4, and its
detailed routing stopped at 8,069 violations, about five at each SRAM pin. The SRAMs now
stand upright: each bank position holds the north partition's SRAM (R0, pins west) back to
back with the south partition's (MY, pins east), on the spine's centre line, each moved by
less than one M4 track so that its pins sit on the tracks, with M5 straps over each SRAM
joining its M4 supply pins to M6.

A first try put each pair right under its partition's landing pins. That left 17.7 um
between the facing pin edges of the two pairs of a half and 13.4 um to the core edge, and
its clock stage stopped after hold repair::

    [WARNING DPL-0005] Overlap check failed (1).
     trunk_root5870 (BUFx16f_ASAP7_75t_L) overlaps PHY_EDGE_ROW_185_Left_2 (TAPCELL_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

The trunk placed its root buffer on the root mux's own site, next to the core's west edge,
where the row-end tap stands. The trunk now fixes each of its cells on the nearest run of
sites that no fixed cell covers. The floorplan keeps at least 20 um of rows between an outer
pair's pins and the core edge, and 30 um between the facing pin edges of the two pairs of a
half::

    floorplan: SRAM pair 0 bank 0 centre at x 30.52 um, 6.56 um from under its pins
    floorplan: SRAM pair 0 bank 1 centre at x 79.40 um, 18.86 um from under its pins
    floorplan: SRAM pair 1 bank 0 centre at x 272.20 um, 6.59 um from under its pins
    floorplan: SRAM pair 1 bank 1 centre at x 223.32 um, 18.90 um from under its pins

Placement and clock stage
-------------------------

The die stayed at 302.724 x 151.470 um with a 52.43 um spine. Placement at SS with ideal
clocks gave +4.2 ps of setup slack (backend-top-1: +75.1 ps). The worst path runs from the
core reset synchronizer's output flop, which drives every output mask, to the output port
``wakeup_c0_valid[0]`` with its 590 ps budget; the synchronizer sits by the west edge and the
path crosses to the north edge through four buffers. Scan stitching gave the same twelve
chains as backend-top-1 (2,236 to 2,585 flops, the top's four 9.4% under their mean).

.. list-table::
   :header-rows: 1

   * - figure
     - backend-top-1
     - backend-top-2
   * - setup WNS before repair, SS (ps)
     - not kept
     - -22.0
   * - hold WNS before repair, SS / FF (ps)
     - not kept
     - -71.9 / -46.4
   * - setup WNS, SS / FF (ps)
     - +66.7 / +219.6
     - +2.2 / +160.4
   * - hold WNS, SS / FF (ps)
     - +11.5 / +8.1
     - +17.1 / +6.6
   * - hold buffers
     - 2,900
     - 2,473
   * - mean insertion, SS / FF (ps)
     - 480.0 / 294.8
     - 484.1 / 303.0
   * - latest clock pin at SS (ps)
     - 510.6
     - 520.1
   * - block skew, SS / FF (ps)
     - 62.7 / 41.8
     - 48.5 / 44.2
   * - ``cfg_clk`` minus ``core_clk``, SS / FF (ps)
     - +20.9 / -12.2
     - +11.6 / -28.7

The gate-enable report's worst figures were setup 479.4 ps and hold 313.0 ps at SS, setup
766.3 ps and hold 149.0 ps at FF. Hold repair stopped at +6.6 ps at FF against its 10 ps
margin. Setup is thin: after the reset-mask path (+2.2 ps) come ``u_links.link_value[2]`` to
``u_landing1.tags`` (+6.6 ps) and ``u_landing3.rf_write_value`` to ``u_links.land_credit_q``
(+7.0 ps), paths that the wider SRAM spacing lengthened.

First route
-----------

Global routing had no overflow (M2 to M7, 21.9% of the resources used). Its parasitics
took setup to -24.8 ps and hold to -9.9 ps at FF, and the repair round brought them back::

    route-global SS: setup wns -24.8 tns -33.5 hold wns -6.1 tns -17.6
    route-global FF: setup wns 164.5 tns 0.0 hold wns -9.9 tns -183.2
    route-repair SS: setup wns 3.0 tns 0.0 hold wns 10.5 tns 0.0
    route-repair FF: setup wns 168.3 tns 0.0 hold wns 6.9 tns 0.0
    route-repair cells 46735 flops 8971 tree buffers 556 hold buffers 2857 area 36403.1 um2 utilization 81.1%

The SRAM pins routed: M4 had 785 violations after the first pass, where backend-top-1 had
1,668 end-of-line and 1,849 spacing violations on M4 alone. Detailed routing then stalled (``THREADS=8``, 22 minutes for the first pass):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - violations
     - 15,655
     - 2,018
     - 1,404
     - 189
     - 124
     - 113
     - 100
     - 92
     - 91
     - 91
     - 90
     - 89

The layers of the last counts, after pass 7:

::

    Viol/Layer          M4     M5     M6
    Metal Spacing        8     34     21
    Short                0     27      2

The run was stopped after pass 11, the last that its log shows, with no database written. The partitions' signal pins are
M5 stubs on their spine edge, and the top's M5 straps ran through the spine to 96 nm short
of that edge, with an M5-M6 via on an M6 strap just below it. Of the 3,100 partition pins
on M5, 246 stood within 72 nm of a strap's side there, so that each could only be reached
from M6, beside the strap's via. The trim stage (``flow/lib/strap_trim.tcl``) now shortens
each strap end in line with a partition pin to 0.45 um short of the edge, past the last
row's rail and its via stack, and removes the strap's vias in the part cut away::

    strap trim: 3100 block pins on M5 at a bottom or top edge
    strap trim: 84 M5 strap ends shortened to 0.450 um from a block edge, 84 vias removed

Route
-----

``make route-top`` ran the trim stage and then the route stage on ``THREADS=12``. Global
routing and its repair gave the same figures as in the first route (the trim does not change
the guides' capacity), and detailed routing converged in 38 minutes (peak 21.2 GB):

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 15,465
     - 1,719
     - 1,111
     - 23
     - 7
     - 1
     - 0

::

    route violations 0
    route antenna nets 0
    route SS: setup wns 3.0 tns 0.0 hold wns 10.5 tns 0.0
    route FF: setup wns 168.3 tns 0.0 hold wns 6.9 tns 0.0
    route cells 46735 flops 8971 tree buffers 556 hold buffers 2857 area 36403.1 um2 utilization 81.1%

The slack there is still from the global-route parasitics.

Final stage and GDS
-------------------

``make final-top`` added fill, wrote the netlist and DEF, extracted both corners and
streamed the GDS with the partition's GDS merged in. The first stream stopped on KLayout's
warnings::

    Warning: Macro not found in LEF file: fakeregfile_64x64 - creating dummy macro (line=247787, cell=, file=maradi_opn.def)
    Warning: Macro not found in LEF file: opn_port - creating dummy macro (line=254630, cell=, file=maradi_opn.def)

since the stream's layer setup named only the kit's cell LEFs; it now names the SRAM's and
the partition's LEF as well. With extracted parasitics::

    final SS: setup wns 25.4 tns 0.0 hold wns 10.9 tns 0.0
    final FF: setup wns 181.3 tns 0.0 hold wns 3.2 tns 0.0
    final electrical: slew 0 capacitance 0

The final clock report (``build/maradi_opn/final/core_clk.clock.rpt``) gives the block's
``core_clk`` sinks a mean insertion of 451.9 ps at SS (latest 485.5 ps) and 274.7 ps at FF,
with a skew of 44.0 ps at SS and 29.6 ps at FF.

.. image:: images/backend-top-2.png

The picture shows the routed top: the four partitions in the corners and the eight SRAMs in
four back-to-back pairs on the spine's centre line, with the M4 and M5 wires and the clock
nets.

Sign-off
--------

The first full run (``signoff run signoff/maradi_opn.toml -j 6 --record``, 43 minutes, drc
the longest at 2,567 s) gave::

    SIGNOFF FAIL maradi_opn (not signed off): 7 passed; failed: gatesim, equiv, rtl, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, levels, record; open: structure, crossings, ir, slack, electrical; not applicable: frozen, rebuilt, faults
    figures: ... synth_cells=43503 ... power_mw=166.9 period_ns=1.0714 setup_slack_ns=0.022065 hold_slack_ns=-0.004587 timed_endpoints=41662 ...

Nineteen of the failed checks failed on one item only, the rows of ``signoff/pending`` that
had stood for them while the top had no routed database (``nothing fails under the pending
row``). Their other items passed, among them gatesim on the final netlist, equiv and rtl,
the grid, routing, LVS by tracing and drc on the command's 100 sampled windows. The real
misses were these:

- structure: the constant outputs ``axi_bresp[0]`` and ``axi_rresp[0]`` and 28 unread
  inputs (the address byte offsets and ``axi_wdata[31:8]``) were not listed. They are now
  listed under ``[[allow]]`` with their reasons from the register map.
- crossings: 1,278 crossings had no entry, almost all between ``core_clk`` and ``cfg_clk``,
  which the SDC times together. The configuration now declares the two related, and lists
  the two raw resets as reset crossings in functional mode. A run of the two checks alone
  (``--only structure,crossings``) then failed only on their stale pending rows.
- electrical: 42 ports meet logic with no buffer (``port_buffers``).
- slack: hold in shift mode at SS missed by 4.6 ps from ``axi_awaddr[2]`` to
  ``u_regs.snapshot_toggle``, at 3 of 20,076 endpoints. Setup is met by 22.1 ps.
- ir: the static drop is 1.48% on VDD and 1.41% on VSS, against 1%, worst at the SRAMs on
  the spine's centre line.

The pending list now holds only the last three, with their figures and causes. A second
full run on the same layout, with that list and the new configuration (``--record``, 43
minutes), gave::

    SIGNOFF OPEN maradi_opn (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with the same figures (setup +22.1 ps, hold -4.6 ps, 166.9 mW), which ``runs/signoff.csv``
holds.

A trial ECO (``flow/lib/port_eco.tcl``, not in ``make``) put a buffer beside each of the 42
ports on the routed database (6 threads) and rerouted their nets: detailed routing went
830, 165, 130, 2 and 0 violations, but the run was stopped before it wrote its database, so
it has no timing or sign-off figures.

Own checks
----------

- Flat timing (``make flat-timing``, OpenSTA, the four copies with their SPEF) met every
  corner and mode: setup +36.3 ps and hold +10.9 ps at SS in ``func``, +186.2 ps and
  +3.2 ps at FF; hold +2.2 ps at SS and +7.5 ps at FF in ``shift``. Hold at SS in shift is
  +2.2 ps flat where sign-off, with the partition's Liberty view, reads -4.6 ps; the worst
  paths differ and were not compared further.
- Targets (``make targets targets-bad``) on both final databases and both sign-off runs::

    TARGET-PASS clock gating: 94.0% (27864 of 29627 flops; top 7188 of 8951, partition 5169 of 5169, 4 of 4 partitions behind their gate), at least 80.0%
    TARGET-PASS SLVT share: 0.0% (0 of 145867 cells; top 0.0%, 0 of 46723; partition 0.0%, 0 of 24786, four times; fillers, tap cells and macros not counted), at most 35.0%
    TARGET-PASS partition utilization: 59.6% (3895.5 um2 of cells and tap cells in 6540.0 um2 of core, fillers not counted), 58% within 2 points
    TARGET-PASS channels: 6.05 um between 0-1, 6.05 um between 2-3, at most 12 um
    TARGET-PASS IR drop VDD: 11.26 mV (partition 0.90 mV, top 10.36 mV), 1.61% of 700 mV, at most 14.00 mV, 2%
    TARGET-PASS IR drop VSS: 10.69 mV (partition 0.82 mV, top 9.87 mV), 1.53% of 700 mV, at most 14.00 mV, 2%
    TARGET-PASS clock insertion: SS mean 451.9 ps, latest 489.2 ps; FF mean 274.7 ps, latest 295.3 ps (target 480 ps at SS), at most 600 ps
    TARGET-PASS clock skew: 44.0 ps at SS, 29.6 ps at FF over 8918 core_clk sinks, the four partitions with their own tree, at most 100 ps
    TARGET-PASS cfg_clk offset: cfg_clk mean minus core_clk mean +36.1 ps at SS, -5.7 ps at FF, within 100 ps

  The bad case failed on the channels alone (26.05 um between 0-1). The added IR drop meets
  its 2%, but the top alone misses its own 1% (above).
- Scan shift on the final netlists (``make scan-shift-final``): the partition's 2 chains and
  the top's 12 chains shift.
- Hand-off views (``make views-top``): LEF and Liberty at SS, TT and FF were written from
  the final database.
