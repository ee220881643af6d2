place-port-5: partition database and views for the top
======================================================

This is the partition that the top was placed on in place-top-3. It was rebuilt from the
floorplan on the constraints changed after place-port-4 (the clock port's driver, the budget on
``cluster_id`` and the reason on the shift mode's case analysis). Placement is the same as in
place-port-4 to the picosecond, which we expected, since the clocks are ideal and no path from
``cluster_id`` comes near the worst slack.

.. list-table::
   :header-rows: 1

   * - figure
     - place-port-5
   * - core and die (um)
     - 144.342 x 45.360 in 146.502 x 47.520, 168 rows
   * - utilization after placement
     - 58% (57.8% in the floorplan check)
   * - WNS and TNS at SS, ideal clocks (ps)
     - +109.0 and 0
   * - worst hold (ps)
     - -6.73, the copy inputs into S1
   * - final overflow of global placement
     - 0.1000
   * - chains
     - 2, of 2,584 and 2,585 flops

The worst path is the one shown in place-port-4, from ``copy_valid[0]`` to ``dest_error``.
The chains were stitched on the placed database by ``make scan``, and the views were written
from the stitched database, one ``openroad`` session for each of SS, TT and FF. The LEF is
146.502 x 47.52 um with its pins and obstructions on M1 to M5. The clock-to-output of
``land_value[5]`` at the smallest load is 171.0 ps in the SS view, 108.9 ps in TT and 75.2 ps
in FF, so no corner took another corner's delays.

``make check-floorplan`` passed on this database and failed as it should on both bad cases.
The early sign-off with the project's configuration still fails on the missing
``[[timing.port]]`` entries. With those entries in a trial copy of the configuration it gives
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed.

Not checked: routing, hold repair, and timing in the shift mode.

.. image:: images/place-port-5.png
