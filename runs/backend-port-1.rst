backend-port-1: partition from the stitched database to GDS and full sign-off
=============================================================================

This was the first pass of ``opn_port`` through the back end: clock tree, routing, fill,
views and GDS, then ``signoff run signoff/opn_port.toml -j 6 --out build/signoff/be.port``
with every check in both modes. It started from ``build/opn_port/scan.odb`` as that file
stood before place-port-5 replaced it, so the layout here is not the one that place-port-5
describes. Every ``openroad`` session ran on ``THREADS=6``, one at a time, with SS and FF
loaded together (``flow/lib/corners.tcl``). The stages were run by hand with the command
lines of ``flow/backend.mk``.

Flow
----

- **Clock tree.** ``clock_tree_synthesis`` with LVT ``BUFx4``, ``BUFx8`` and ``BUFx12``
  (root ``BUFx12``), clusters of up to 20 sinks within 20 um, balanced levels, and clock
  wires estimated at M5's resistance. The SDC was read again with ``::clock_tree_built``
  set, so that the port budgets count from the mean arrival on the built tree.
- **Repair.** ``repair_design``, then setup and hold at SS and FF together, with a hold
  margin of 10 ps. For the hold round ``scan_en`` was freed from its case analysis and
  given the shift mode's minimum delay of 0, so that its hold to every scan flop was
  repaired in the same session.
- **Routing.** Global routing with the stock 0.25 adjustment on M2 to M5, no repair after
  it, since no slack was negative, then detailed routing on M2 to M5.
- **Final.** Plain fillers of each Vt, extraction with the kit's rules, one SPEF per corner
  (the same parasitics, since the kit has one rule set), and the GDS streamed by KLayout
  with the kit's layer setup and the GDS of the R, L and SL cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after routing (extracted)
     - sign-off be.port
   * - setup WNS at SS (ps)
     - +102.3
     - +102.2
     - +101.5
   * - setup WNS at FF (ps)
     - +210.1
     - +211.2
     - +210.7
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - worst hold (ps)
     - +9.2 at FF
     - +7.5 at FF
     - +7.1 at FF, +13.4 at TT, +26.0 at SS
   * - global-route overflow
     - none
     - 0 on every layer
     - none
   * - router violations
     - none
     - 0
     - 0, and 0 DRC markers (18,788 in rules that stock blocks also break)
   * - cells (fill and taps aside)
     - 24,682
     - 24,682
     - 24,682 placed
   * - cell area and utilization
     - 3,885.9 um2, 59.4%
     - 3,885.9 um2, 59.4%
     - 3,863.7 um2 of cells, 59.35%
   * - tree and hold buffers
     - 322 and 594
     - 322 and 594
     -
   * - power and static drop
     -
     -
     - 14.32 mW, 0.21% (1.49 mV)

After extraction the worst setup paths at SS are the landing outputs, from the
``land_value`` and ``land_tag`` registers to their ports. The worst hold paths run from
``link_in_value[7]`` into the queue body of ``g_inbound[0]``, at every corner.

Clock tree
~~~~~~~~~~

Insertion delay is the rising-edge arrival at the 5,169 flop clock pins, midway between the
early and late arrival, from ``scripts/clock_report.tcl`` on the final database with its
SPEF.

.. list-table::
   :header-rows: 1

   * - corner
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - SS, after the tree
     - 168.1
     - 171.8
     - 176.2
     - 8.1
   * - FF, after the tree
     - 100.7
     - 103.1
     - 106.3
     - 5.6
   * - SS, final
     - 173.0
     - 178.2
     - 184.3
     - 11.3
   * - FF, final
     - 102.0
     - 105.5
     - 110.3
     - 8.3

Sign-off measured the same means (178.2 ps at SS, 105.5 ps at FF, 131.6 ps at TT), 11.3 ps
of skew, 6.1 ps of skew between port registers and 23.2 ps of clock slew at TT, and passed
``clocks``.

Run times
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - clock tree and repair
     - 2 min
   * - routing, of which pin access 3 min and detailed routing 40 min
     - 45 min
   * - fill, views and extraction
     - 1 min 40 s
   * - GDS stream
     - 11 s
   * - full sign-off (``-j 6``)
     - 17 min

Detailed routing needed seven iterations. The router's own count went from 10,567
violations after the first to 1,574, 1,404, 31, 5, 5 and 0. Peak memory was 12.9 GB.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 24 checks passed and three failed.

- ``electrical``: "13 ports meet logic with no buffer or pad between". These are
  ``cluster_id[1:0]``, ``copy_dest[3:0]``, ``copy_valid[1:0]``, ``land_credit[1]``,
  ``link_in_credit[2:0]`` and ``reset_n``, whose nets go straight into gates. This is
  fixed in backend-port-2, which puts a buffer at each such input before the tree.
- ``sdc``: no ``[[timing.port]]`` entry gives the budgets, drivers and loads that the SDC
  sets, in either mode. The configuration must list them.
- ``record``: ``runs/signoff.csv`` has no row for ``opn_port`` yet.

Slack, clocks, routing, DRC, LVS, IR, power, equivalence, gate-level simulation and the
rest passed. In shift mode the worst setup slack was 7.40 ns and the worst hold that of the
functional mode, so the enable repair left no shift hold miss.

Problems met on the way
-----------------------

- The first routing session crashed (signal 11) in OpenSTA's fanout check, called from the
  stage report after global routing. The stage report no longer counts fanout, which
  sign-off checks anyway.
- ``detailed_route -bottom_routing_layer`` is refused by this OpenROAD (DRT-0509). The
  layers now come from ``set_routing_layers`` alone.
- ``filler_placement`` stopped with DPL-0050 with only RVT fillers, so the fill list has
  fillers of each Vt.
- The route stage's report in this run still used the global-route parasitics, because
  extraction does not replace them in the timer without reading a SPEF. The final stage
  reads each corner's SPEF, and its figures are the extracted ones.

Not checked
-----------

- The timer reported 12 drivers without parasitics in the final stage. Sign-off's
  ``parasitics`` check passed, and the nets were not listed in this run.
- The kit's FF file of RVT simple gates has XOR, XNOR and half-adder arcs that the SS file
  lacks (STA-1111), which are not timed in the two-corner session. Sign-off reads each
  corner alone.
- Only 36 of the die's 75 DRC windows were checked, as sign-off samples them.

.. image:: images/backend-port-1.png
