backend-top-5: every port buffered; the shift ECO stops with DRT-1231
=====================================================================

The top was run again from its floorplan after backend-top-4, with every connected port
buffered (1,421 port buffers, against 797), by ``make final-top`` on the Makefile's thread
counts. The partition was not run again.

Port buffers
------------

Three tries were needed before placement passed:

- With the partition-only ports buffered and every port buffer dont_touch, timing-driven
  placement stopped on the 300 um net from partition 3's scan output to its buffer at the
  west edge, since it could not insert a buffer ahead of a dont_touch load::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'port_buffer_scan_out_7_/A' is dont_touch.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net port_net_scan_out_7_

- With no port buffer dont_touch (only the wire from each port to its buffer), a repair
  resized ``port_buffer_scan_en`` to BUFx12 in place, and it overlapped its FIRM neighbour
  (DPL-0033). Giving every buffer the room of a BUFx24 cured that, but spread the cluster
  ports' buffers over more rows: the wire from ``copy_c3_valid[1]`` to its buffer grew from
  15.4 fF to 30.7 fF, and setup at global route, after repair, fell to +6.3 ps.
- The buffers are now dont_touch again, except the eight that partition outputs drive,
  which are free and keep the room of a BUFx24.

Stages
------

======================= ============== ======================= =================================
stage                    setup SS (ps)  hold (ps)               note
======================= ============== ======================= =================================
placement, ideal clocks  +85.2          +56.6 (before repair)
clock stage              +34.2          +10.8 SS, +9.0 FF       1,300 hold buffers (2,519 in
                                                                backend-top-4)
global route             -74.3          +1.6 SS, -6.3 FF        before repair
global route, repaired   +20.2          +19.7 SS, +5.0 FF
detailed route           (as above)     (as above)              0 violations
ECO, shift (extracted)   (7,213)        -19.2 in shift          19 cells new or resized
======================= ============== ======================= =================================

The worst path at global route is an input copy valid, through its port buffer, its
cluster mask and the wake terms, into the gate-enable register that sits beside the gate:
``copy_c1_valid[1]`` to ``u_gate_control.port_enable[1]``, +20.2 ps after repair. The
buffered ports took half the hold buffers away, since the input paths gained a cell each.

ECO
---

The shift ECO's detailed routing stopped in its second optimization iteration, every time
at the same pin::

    [ERROR DRT-1231] Pin u_landing1.prefetch_value\[0\]\[79\]$_DFFE_PP_/SI does not have access point

Tried in turn, each on the same routed database and repair:

- routing again in the same session after clearing the wires around the pin: it ran
  64 iterations and ended with 134 violations, most of them M1 and M2 spacing between
  clock nets and VSS across the die;
- one site of padding beside each new or resized cell: the same stop;
- keeping the pin's net out of the repair (the avoid list): the same stop, with the same
  19 cells, so the repair had not touched that net.

In all three the ECO also cleared the wires of every net beside a new cell (226 to 237
nets), which backend-top-4's ECO had done without harm. A fourth run, by make, with those
wires left alone, started its first iteration with 143 violations in place of 441 and
stopped at the same pin in the same iteration, and so did make's second session with the
pin on the avoid list. The cause was not found: the pin's own cell
did not move and its net was not repaired. Untried: taking the pin's instance out of the
legalization area altogether, or clearing every wire and routing the whole top again from
its guides.

This layout has no final database and no sign-off run. The flow as committed stops at
``build/maradi_opn/eco_shift.odb`` on it, so ``make signoff`` does not complete for the top.
