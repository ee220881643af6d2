place-port-4: partition with the spine detours in its budgets
=============================================================

This run repeated the placement step of place-port-3 with the tie repair ahead of the
parasitics, on the partition constraints that carry the measured detours through the top's
reset mask (630 ps on ``copy_valid``, 680 ps on ``credit_return``). The core, rows and
utilization are those of place-port-2.

.. list-table::
   :header-rows: 1

   * - figure
     - place-port-2
     - place-port-4
   * - WNS at SS, ideal clocks (ps)
     - +116.8
     - +109.0
   * - worst hold (ps)
     - -6.68
     - -6.73
   * - utilization after placement
     - 58%
     - 58%
   * - buffers from repair_design
     - 262
     - 259
   * - final overflow of global placement
     - 0.0986
     - 0.1000

The worst path now starts at ``copy_valid[0]`` with its larger input delay::

    Startpoint: copy_valid[0] (input port clocked by core_clk)
    Endpoint: dest_error$_SDFF_PN0_
    Fanout    Cap   Slew  Delay   Time   Description
                          630.0  630.0 ^ input external delay
         3   13.5   61.7   37.6  667.6 ^ copy_valid[0] (in)
         2    2.9   46.7   44.8  712.4 v _44127_/Y (INVx1_ASAP7_75t_R)
         1    1.5   26.7   74.5  786.9 v _44285_/Y (OA33x2_ASAP7_75t_R)
         1    0.5   22.4   19.0  805.9 ^ _44286_/Y (NAND2x1_ASAP7_75t_R)
         1    6.8   63.5   66.5  872.4 ^ _44287_/Y (OA211x2_ASAP7_75t_R)
                    64.5    4.6  877.0 ^ dest_error$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
                                 877.0   data arrival time
                          -32.0 1039.4   clock uncertainty
                          -53.3  986.1   library setup time
                                 109.0   slack (MET)

The early sign-off on the stitched database (``signoff run signoff/opn_port.toml --early``)
failed on the constraints::

    FAIL  exceptions   2 of 3 items passed, 52 s
            fail reasons: 1 of 2 exceptions have no reason ...: set_case_analysis at constraints/opn_port.shift.sdc:8
    FAIL  sdc          12 of 20 items passed, 53 s
            fail input_delay/func: cluster_id[0], cluster_id[1]: no [[timing.port]] gives input_ns ...
            fail driver/func: ... core_clk: no set_driving_cell for both edges, min and max

We made three changes to the partition's constraints:

- The shift mode's case analysis on ``scan_en`` has its reason written above it.
- Both modes give the clock port the same BUFx4 driver as the other inputs.
- ``cluster_id`` had a maximum input delay of 0, which the check rejects. It now takes the
  reset's 400 ps, so the paths from the strap keep a bound.

The remaining items need ``[[timing.port]]`` entries in the partition's sign-off
configuration, which has none. With those entries in a trial copy of the configuration, the
early run gave SIGNOFF PARTIAL with no failure. The configuration itself is not changed here.
