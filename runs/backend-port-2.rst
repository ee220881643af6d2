backend-port-2: port buffers, on the partition of place-port-5
==============================================================

This run repeated backend-port-1 on the stitched database of place-port-5, with two changes
that backend-port-1 called for:

- a ``BUFx2_ASAP7_75t_R`` at the pin of each input that fed gates directly, put in before
  the tree, since sign-off's ``electrical`` check had failed on 13 such inputs;
- a repair round after global routing whenever slack there falls below the margins of the
  tree stage (0 ps for setup, 10 ps for hold), since FF hold had come out at +7.1 ps at
  sign-off against the 10 ps margin.

The tree settings, routing settings and fill are those of backend-port-1. Every ``openroad``
session ran on ``THREADS=6``. The clock report and the picture ran beside the sign-off run,
and every other stage ran alone. The clock tree and routing were run with the
command lines of ``flow/backend.mk``, and fill, views, GDS, clock report and picture by
``make`` with every earlier stage held by ``-o``. Sign-off was
``signoff run signoff/opn_port.toml -j 6 --out build/signoff/be.port2``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global routing and its repair
     - final (extracted)
     - sign-off be.port2
   * - setup WNS at SS (ps)
     - +34.0
     - +32.1
     - +29.7
     - +28.2
   * - setup WNS at FF (ps)
     - +211.0
     - +208.1
     - +209.1
     - +210.1
   * - TNS (ps)
     - 0
     - 0
     - 0
     - 0
   * - worst hold (ps)
     - +10.0 at FF
     - +9.9 at FF
     - +7.4 at FF
     - +8.2 at FF, +16.5 at TT, +31.2 at SS
   * - global-route overflow
     -
     - 0 on every layer
     -
     -
   * - router violations
     -
     -
     - 0
     - 0, and 0 DRC markers (19,036 in rules that stock blocks also break)
   * - cells (fill and taps aside)
     - 24,724
     - 24,744
     - 24,744
     - 24,744 placed
   * - cell area and utilization
     - 3,888.3 um2, 59.4%
     - 3,889.8 um2, 59.4%
     - 3,889.8 um2, 59.4%
     - 3,867.6 um2 of cells, 59.41%
   * - tree and hold buffers
     - 326 and 617
     - 326 and 637
     - 326 and 637
     -

Global routing left FF hold at +7.8 ps, so the new repair round ran and added 20 hold
buffers, which brought it to +9.9 ps. Extraction then took 2.5 ps of it again.

The tree count includes 16 dummy loads (``clkload0`` to ``clkload15``) that the tree builder
adds for balance. Their outputs are open, and they are the 16 drivers that the final stage
reports without parasitics.

Setup at SS
~~~~~~~~~~~

The worst setup path at SS is now ``copy_valid[0]`` to ``dest_error``, at +29.7 ps, where
backend-port-1 had +101.5 ps at sign-off with the same 630 ps budget on ``copy_valid``. The
new port buffer accounts for most of the loss. It sits at the pin on the cluster edge and
drives the wire to the S1 logic:

::

     3   15.3  125.4   69.7  891.7 ^ port_buffer2030/Y (BUFx2_ASAP7_75t_R)
     2    2.9   60.6   70.8  962.5 v _44127_/Y (INVx1_ASAP7_75t_R)

The buffer's 125 ps edge also slows the inverter after it. Repair left the path alone
because its slack was positive. A larger port buffer, or one placed at its loads, should
recover most of the 70 ps. This is not yet done.

Clock tree
~~~~~~~~~~

From ``scripts/clock_report.tcl`` on the final database with its SPEF, over the 5,169 flop
clock pins.

.. list-table::
   :header-rows: 1

   * - corner
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - SS, after the tree (estimated wires)
     - 185.3
     - 190.3
     - 193.7
     - 8.3
   * - FF, after the tree (estimated wires)
     - 107.8
     - 110.5
     - 112.9
     - 5.1
   * - SS, final
     - 173.2
     - 178.8
     - 184.3
     - 11.1
   * - FF, final
     - 102.0
     - 105.8
     - 110.8
     - 8.8

The worst clock-pin slew over both corners is 32.6 ps. The estimate after the tree came out
11.5 ps above the extracted mean at SS here, and 6.4 ps below it in backend-port-1, so the
M5 wire estimate is within about 12 ps either way.

Run times
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - port buffers, clock tree and repair
     - 2 min 4 s
   * - routing, of which pin access 3 min and detailed routing 50 min
     - 55 min 32 s
   * - fill, views, extraction and GDS
     - 1 min 35 s
   * - clock report
     - 1 min 7 s
   * - full sign-off (``-j 6``)
     - 16 min 15 s

Detailed routing again needed seven iterations, with the router's count at 11,042, 1,784,
1,452, 51, 7, 7 and 0 violations. Peak memory was 17.5 GB. It took 9 minutes longer than in
backend-port-1, with other jobs sharing the machine and more violations after the first
iteration.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 26 checks passed and only ``record`` failed:
``runs/signoff.csv`` has no row for ``opn_port`` yet. The port buffers cleared
``electrical``, and ``sdc`` passed on the configuration's port entries as they stand now.

.. list-table::
   :header-rows: 1

   * - figure (be.port2)
     - SS
     - TT
     - FF
   * - setup WNS, func (ps)
     - +28.2
     - +156.4
     - +210.1
   * - hold WNS, func and shift (ps)
     - +31.2
     - +16.5
     - +8.2
   * - mean clock arrival (ps)
     - 178.8
     - 132.1
     - 105.8

The worst setup slack in shift mode was 7.38 ns. Sign-off gave 11.1 ps of clock skew,
5.5 ps between port registers, 25.6 ps of clock slew at TT, 14.41 mW on the workload and a
static drop of 0.25% (1.77 mV). The wire length was 157,450 um with 300,966 vias.

The remaining margin on hold at FF (+8.2 ps) is below the 10 ps that the hold margin aims
at, and the top may see up to 6 ps less. The margin on setup at SS (+28.2 ps) is on the
``copy_valid`` paths described above.

Recorded sign-off
-----------------

The same database was signed off again with its figures recorded, as
``signoff run signoff/opn_port.toml -j 6 --record --out build/signoff/lead.port.full``
(16 min). It ended::

    PASS  gatesim      24 of 24 items passed, 748 s
    PASS  ir           2 of 2 items passed, 815 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS opn_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are those of be.port2: setup +28.2 ps at SS, hold +8.2 ps at FF, 14.41 mW, and
25,110 cells from synthesis. While it ran, the partition's assertions were changed to be
judged only after a reset has been seen (the top's gate-level runs start from random state,
and an assertion fired before the reset had acted). The change is to assertions only, which
synthesis and sign-off's mutants leave out, and the partition's bench passed on it.

Problems met on the way
-----------------------

- ``insert_buffer`` crashed (signal 11, in ``makeNewInstName``) when given no buffer name.
  The stage names the buffers ``port_buffer`` and their nets ``port_net``, and the tool
  appends a number.
- The Makefile's check for SDC objects that match nothing also matched the kit's STA-1111
  warning ("timing group combinational not found in cell"), which every two-corner session
  prints, and ``make`` deleted the first final database. The warning is now suppressed in
  ``flow/lib/corners.tcl``, where the reason is written.
- The routing session exited with status 1 after its last report, with no error in its log.
  ``route.odb`` had been written after every check of the stage had passed, and the fill
  stage read it. Standard error of that session was not kept, and a session that read
  ``route.odb`` and ran the same report exited with 0, so the cause is still open. Under
  ``make`` this status would delete ``route.odb``.

Not checked
-----------

- The port buffers were not tried at other sizes or places.
- The final stage ran a second time under ``make`` at the start of the sign-off run, on the
  same routed database, and the GDS was streamed from the first of the two databases. The
  database that sign-off names in its report is the one in place now, and its ``drc`` and
  ``lvs`` checks, which hold the GDS to that database, passed.
- The 19,036 DRC markers in rules that stock blocks also break were not examined one by one.

.. image:: images/backend-port-2.png
