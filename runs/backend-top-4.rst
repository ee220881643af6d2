backend-top-4: the top with one reset mask per cluster, routed, mended by ECO and signed off
============================================================================================

The top was rebuilt from the RTL with ``build/`` empty, after backend-port-5, by
``make final-top`` and ``signoff run signoff/maradi_opn.toml -j 6 --record``, on the
Makefile's thread counts (placement 8, clock and shift-hold stages 4, routing and ECO 12,
final 8). It differs from backend-top-3 in three ways:

- The RTL has one reset-mask flip-flop per cluster, on its landing buffer's clock and
  cleared by the synchronizer output, in place of the synchronizer's output register
  masking all four cluster edges (specification, Resets).
- The ECO on the routed database also takes the wires off every net of the cells beside a
  new or resized cell, and runs detailed routing again on the nets that a DRT-1231 message
  names (``flow/lib/route_eco.tcl``).
- The ECO repairs slew and capacitance misses in its functional session. There were none.

A first attempt repaired shift hold to 40 ps in the shift-hold stage, to cover backend-top-3's
routed loss of 36 ps. It found 9,500 endpoints below 40 ps and stopped::

    [INFO RSZ-0046] Found 9500 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

The stage went back to the 10 ps margin, and the ECO mended the routed misses, as planned.

Stages
------

======================= ============== ======================= =================================
stage                    setup SS (ps)  hold (ps)               note
======================= ============== ======================= =================================
placement, ideal clocks  +70.0          -8.4 (before repair)    worst: ``u_port0/land_valid[0]``
                                                                to ``wakeup_c0_valid[0]``
clock stage              +16.9          +7.2 SS, +8.8 FF        2,519 hold buffers, 570 tree
                                                                buffers
shift hold stage         (7,217)        +5.1 -> +10.1 in shift  22 hold buffers
global route             +21.2          -11.3 SS, -8.7 FF       before repair
global route, repaired   +33.3          +10.3 SS, +4.8 FF       2,785 hold buffers
detailed route           (as above)     (as above)              0 violations, 20 min on 12
                                                                threads
ECO, shift (extracted)   (7,233)        -27.7 -> +2.5 (new      17 cells, 176 nets beside them
                                        wires estimated)        rerouted; 0 violations, 13 min
ECO, func, extracted     +30.3          +7.4 SS, +4.4 FF        nothing to mend
======================= ============== ======================= =================================

The single mask register had been the worst placed path (+9.4 ps, backend-top-3). With one
mask per cluster, placed by its ports, the placed worst became a partition output into a
port buffer at +70.0 ps, and the routed worst is ``copy_c3_valid[0]`` through its mask to
the gate-enable register ``u_gate_control.port_enable[3]`` at +30.3 ps. No DRT-1231 came up
in the ECO's detailed route.

Sign-off
--------

::

    SIGNOFF FAIL maradi_opn (not signed off): 26 passed; failed: ir, slack; open: electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

``slack`` and ``ir`` failed only on their pending rows (``nothing fails under the pending
row``): every slack and drop item passed. Setup +30.3 ps (func, SS), hold +0.7 ps (shift,
SS, ``axi_wdata[3]`` to ``u_regs.clear_mask[3]``) and +4.4 ps (func, FF), 167.4 mW at TT,
0 routing and 0 deck violations. The one miss was ``electrical``::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0],
    scan_in[1], scan_in[4], scan_in[5], scan_out[0] and 3 more

These are the scan ports of partitions 0 and 2. The floorplan buffered only ports whose net
met a standard cell, on the reasoning that the partition buffers its own ports; sign-off
takes the partition for logic. The east partitions' scan ports had picked up repair buffers
on their 300 um wires, and every cluster input into a partition a hold buffer, so these
eight were the only ports left bare. The floorplan now buffers every connected port.

Static drop, before and after the grid of grid-trial-1:

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
   * - backend-top-2 (stock grid)
     - 1.48%, at ``u_landing2.u_bank1``
     - 1.41%, at ``u_landing1.u_bank0``
   * - backend-top-4
     - 0.58% (4.04 mV), at ``u_landing3.u_bank0`` (277.5, 75.6)
     - 0.56% (3.92 mV), at ``u_landing0.u_bank1`` (74.2, 75.6)

The worst spot is still an SRAM on the spine's centre line, at 58% of the top's share.

Flat timing and the clock report
--------------------------------

``make flat-timing`` on this layout, both netlists with their SPEF::

    flat SS func: setup wns 27.7 tns 0.0 violators 0 hold wns 7.4 tns 0.0 violators 0
    flat SS shift: setup wns 7236.3 tns 0.0 violators 0 hold wns 0.7 tns 0.0 violators 0
    flat FF func: setup wns 291.9 tns 0.0 violators 0 hold wns 4.4 tns 0.0 violators 0
    flat FF shift: setup wns 7561.0 tns 0.0 violators 0 hold wns 4.4 tns 0.0 violators 0

Shift hold at SS is sign-off's figure on the same endpoint. Flat setup at SS is 2.6 ps
below sign-off's; that path was not read.

The clock report gives each partition as its pin's arrival plus its view's clock tree path
(midway between early and late arrival). Flat timing reads every one of the 5,169 register
clock pins of each copy through its netlist and SPEF; its earliest and latest are the
derated early and late arrivals, so its spread holds the 5% OCV of the whole path as well
as the skew. The means are comparable:

======== ============================== ==============================
copy     clock report mean, SS and FF   flat mean, SS and FF
======== ============================== ==============================
u_port0  485.2, 296.3                   493.8, 298.9
u_port1  479.4, 292.2                   487.8, 294.8
u_port2  493.9, 299.2                   500.7, 301.5
u_port3  489.1, 295.7                   495.9, 297.9
======== ============================== ==============================

The view-based rows are 7 to 9 ps early at SS and 2 to 3 ps early at FF. The port
budgets and the block's insertion in the clock report rest on the views.

All eight gate enables closed at SS and FF with extracted parasitics (``make
gate-enables-final``): worst setup +472.0 ps (``u_gate_port2``, SS), worst hold +160.9 ps
(``u_gate_landing3``, FF). The cluster pin order read from the final DEF matched the
floorplan's for all four clusters (``make pin-order-top``).

.. image:: images/backend-top-4.png
