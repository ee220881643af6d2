place-port-1: partition placed at 51%
=====================================

This was the first placement of ``opn_port`` after the busy output was registered. It ran
``THREADS=8 make place-port`` with 180 rows, and the core was sized from the synthesized area
with the scan swap plus 15% for the tree and repair, at 58%.

Timing closed with room to spare, and the worst path is a landing output against its 740 ps
budget::

    outline: cells 3778.2 um2, core 154.170 x 48.600 um, die 156.330 x 50.760 um
    [INFO RSZ-0038] Inserted 271 buffers in 51 nets.
    [INFO RSZ-0098] No setup violations found
    Design area 3796 um^2 51% utilization.

    Startpoint: land_value[108]$_DFF_P_
    Endpoint: land_value[108] (output port clocked by core_clk)
    Fanout    Cap   Slew  Delay   Time   Description
                     0.0    0.0    0.0 ^ land_value[108]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    2.8   54.7   95.0   95.0 v land_value[108]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1   10.3  158.6   94.1  189.1 ^ _24606_/Y (INVx1_ASAP7_75t_R)
                   158.6    0.9  190.0 ^ land_value[108] (out)
                                 190.0   data arrival time
                          -32.0 1039.4   clock uncertainty
                         -740.0  299.4   output external delay
                                 109.4   slack (MET)

Utilization came out at 51% against the specification's 58%. The 15% allowance assumed that
placement grows the netlist, but the timing-driven placer removed 3.5% of the cell area
(2,634 synthesis buffers) and repair added back 2.3%. The cells after placement, taps included,
were within 0.5% of the floorplan's figure, so the core was 14% larger than 58% needs.

We decided to size the core from the floorplan's cell area with a 0.5% allowance, and to keep
the 15% for the tree and hold buffers to the check's projection only. This run's database was
overwritten by place-port-2, and its figures above are from its log and report.

Not checked: hold (-6.72 ps at ideal clocks) and routing.
