place-port-2: partition at 58%, 168 rows
========================================

The core of ``opn_port`` is now sized for 58% after placement. We also changed the row count,
because the partition's aspect sets the top's spine. With the smaller area and 180 rows the
top's die would be 284 um wide and its spine 37 um high, which holds 10,100 um2 where the top
needs 14,500 um2 (its cells with 15% growth at 60%, and the eight SRAMs with halos). At 170
rows or fewer the spine is large enough. We took 168, which gives a spine of 53 um.

The placer's target density went from 0.62 to 0.70, because at 58% it counts 64% once pin
density is added.

.. list-table::
   :header-rows: 1

   * - figure
     - place-port-1
     - place-port-2
   * - rows
     - 180
     - 168
   * - core (um)
     - 154.170 x 48.600
     - 144.342 x 45.360
   * - utilization after placement
     - 51%
     - 58% (57.8% in the floorplan check)
   * - WNS at SS, ideal clocks (ps)
     - +109.4
     - +116.8
   * - worst hold (ps)
     - -6.72
     - -6.68
   * - buffers from repair_design
     - 271
     - 262
   * - final overflow of global placement
     - not kept
     - 0.0986

The worst path is the ``dest_error`` output against its 740 ps budget::

    Startpoint: dest_error$_SDFF_PN0_
    Endpoint: dest_error (output port clocked by core_clk)
    Fanout    Cap   Slew  Delay   Time   Description
                     0.0    0.0    0.0 ^ dest_error$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.4   39.6   81.8   81.8 v dest_error$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
         1    1.6   33.6   29.4  111.3 ^ _44289_/Y (INVx1_ASAP7_75t_R)
         1   11.1   88.6   68.8  180.1 ^ place401/Y (BUFx2_ASAP7_75t_R)
                    88.8    2.5  182.6 ^ dest_error (out)
                                 182.6   data arrival time
                          -32.0 1039.4   clock uncertainty
                         -740.0  299.4   output external delay
                                 299.4   data required time
                                 116.8   slack (MET)

The hold misses are the S1 flops behind the copy inputs, whose minimum input delay is 0. They
are left to hold repair after the tree. Routing was not tried, and the 66% projected with
the 15% growth on M1 to M5 is a risk for it.
