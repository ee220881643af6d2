place-top-3: top placed with tie and test repair
================================================

This run placed ``maradi_opn`` on the views of place-port-5, with a tie cell for every
constant load and ``test_mode`` buffered during repair. The outline is the one of place-top-1,
303.048 x 151.740 um with a spine of 52.70 um, since the partition's size did not change.
An earlier attempt (place-top-2) was stopped in global placement when the partition's
constraints changed, and its figures were not kept.

The top took 9 min 15 s on 8 threads: 1 min 11 s for the floorplan, 7 min 12 s for global
placement and 52 s for placement. Global placement left 12 endpoints short, and repair,
whose worst endpoint was a wakeup valid, closed them::

    worst slack max -53.36
    [INFO RSZ-0042] Inserted 522 tie TIEHIx1_ASAP7_75t_R instances.
    [INFO RSZ-0042] Inserted 10 tie TIELOx1_ASAP7_75t_R instances.
    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    Design area 36083 um^2 80% utilization.
    worst slack max 55.86
    worst slack min -8.42

The report has no slew, capacitance or fanout violator left. The worst path is the reset
mask of a wakeup valid in the northeast quadrant::

    Startpoint: u_core_reset_sync.rst_sync_n$_DFF_PN0_
    Endpoint: wakeup_c1_valid[0] (output port clocked by core_clk)
    Fanout    Cap   Slew  Delay   Time   Description
                     0.0    0.0    0.0 ^ u_core_reset_sync.rst_sync_n$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
         3    2.5   45.1   74.0   74.0 v u_core_reset_sync.rst_sync_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
         2    6.3   46.9   33.4  107.4 ^ _43599_/Y (INVx2_ASAP7_75t_L)
         1    9.1   75.2   65.7  173.1 ^ place3691/Y (BUFx2_ASAP7_75t_R)
         6   19.8   60.8   62.0  235.1 ^ place3690/Y (BUFx6f_ASAP7_75t_R)
         1    1.1   19.2   81.8  316.9 ^ _43617_/Y (AND2x2_ASAP7_75t_R)
         1   23.8   65.8   38.2  355.1 ^ place611/Y (BUFx6f_ASAP7_75t_R)
                   130.4   38.5  393.5 ^ wakeup_c1_valid[0] (out)
                                 393.5   data arrival time
                          -32.0 1039.4   clock uncertainty
                         -590.0  449.4   output external delay
                                  55.9   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - place-top-1
     - place-top-3
   * - WNS at SS, ideal clocks (ps)
     - +68.5
     - +55.9
   * - worst hold (ps)
     - -8.36
     - -8.42
   * - worst slew (ps, limit 320)
     - 14,392 on a tie net
     - no violator
   * - spine utilization, placed and with 15% growth
     - 50.4% and 58.0%
     - 50.6% and 58.2%
   * - final overflow of global placement
     - 0.0989
     - 0.0996
   * - largest move in legalization (um)
     - 50.0
     - 49.7

The 12.6 ps lost against place-top-1 are on the same path. One synchronizer flop drives every
reset mask in the die, so this path will move with the tree. If it fails after the tree, a
copy of the synchronizer's second stage for each cluster, cleared by ``core_rst_n`` like the
first, would keep the asynchronous assertion and shorten the mask paths.

We traced the largest legalization moves. They are the buffers that the timing-driven
placer put at the cluster ports on the die's north and south edges, and one mask gate, all
moved about 50 um into the spine because the top has rows only there. The timing above is
after legalization, so it includes those moves.

``make scan`` stitched twelve chains. The top's four hold 2,236 and 2,237 flops, 9.4% under
the mean of 2,468.6, and the check allows 10%. Their legs to the west-edge scan ports reach
564 um (chain 11), which matters only for hold in shift. ``make check-floorplan`` passed on
both levels and failed, as it must, on its three bad cases (a partition pin on the wrong
edge, an open SI in a partition chain, and a partition's scan input cut off from the top's
port). The early sign-off of the top gave SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passed.

A second build of both levels from an empty build folder, with the same sources, gave the
same worst slacks to the hundredth of a picosecond (+109.05 ps and +55.86 ps).

``make scan-shift`` on these netlists passed both partition chains (2,584 and 2,585 flops,
each out of ``scan_out`` after exactly its length in cycles). The top's simulation stopped at
the script's 1200 s time-out, which counts as a failure, so the top's chains are not yet shown
to shift.

Not checked: routing and congestion, hold repair, and timing in the shift mode.

.. image:: images/place-top-3.png
