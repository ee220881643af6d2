backend-top-5: every port buffered; the shift ECO routed; one register's clock slew open
=======================================================================================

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
pin on the avoid list. A diagnostic session (the repair and legalization of the ECO, then
the cells around the pin printed) showed that the nearest new cell stood 29 um from the
pin's cell, so no new cell took its access; the padding rested on a wrong guess and was
removed.

The fix that routed follows the closing notes of ``signoff help closing`` (an ECO's
detailed route can stop on nets it did not touch; clear those nets' wires too and route
again): the session after a DRT-1231 stop keeps the listed pins' nets out of the repair
and clears the wires of every net on the listed pins' cells (five nets here) before
``global_route -end_incremental``. Run outside make on backend-top-5's routed database with
the ECO script of commit 9bb4549, 12 threads, the avoid list holding the one pin:

- 19 hold buffers on the AXI inputs, as before; detailed routing started at 152
  violations and ended at 0 after four optimization iterations, in 12 min 39 s;
- shift hold after the ECO, extracted again in a session of its own: +5.4 ps
  (FF; +5.6 at SS).

The database was put in place as ``build/maradi_opn/eco_shift.odb`` and make ran the rest
(``make eco-top final-top``): the functional ECO read +73.6 ps setup at SS and +5.4 ps
hold at FF on the extracted parasitics and had nothing to mend. So this run's shift ECO
was not made by make's two sessions in one go; the clean run that follows does that.

Why the shift hold misses appear only after routing: the AXI inputs' hold budget in
shift mode counts from ``scan_clk``'s mean arrival over every register, while the
``u_regs`` flops sit on the ``cfg_clk`` tree, which arrives about 130 ps after that mean
at SS (574.1 ps at ``u_regs.write_valid_q``, against the reference's 442.9 ps). The
shift-hold stage repaired the inputs to +10 ps on placement estimates; on the extracted
wires they read -19.2 ps at SS.

Sign-off
--------

``signoff run signoff/maradi_opn.toml -j 6 --out build/signoff/maradi_opn``, not
recorded, on the final database of this run (with backend-port-5's partition run in
``build/signoff/opn_port``, which gave SIGNOFF PASS again, 28 passed):

::

    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row maradi_opn:electrical: remove the row
    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 72.036 ps (at most 60), u_links.link_value[1][63]$_DFF_P_/CLK; 1 of 8955 pins over
    FAIL  record       18 of 19 items passed
            fail setup_slack_ns: 0.067488, recorded as 0.030336 (within 0.0214)
    SIGNOFF FAIL maradi_opn (not signed off): 27 passed; failed: clocks, electrical, record

=============================== ====================================================
item                             backend-top-5 sign-off
=============================== ====================================================
setup, func SS                   +67.5 ps, ``copy_c1_valid[1]`` to ``u_gate_control.port_enable[1]``
hold, func FF and shift FF       +5.4 ps, ``u_landing2.tags[0][361]`` to ``u_links.link_valid[1]/SI``
hold, shift SS                   +10.0 ps
static drop                      0.58% VDD at ``u_landing1.u_bank1``, 0.56% VSS at ``u_landing0.u_bank1``
power at TT, workload            167.3 mW
clock arrival, func SS           ``core_clk`` mean 496.7 ps, ``cfg_clk`` mean 531.3 ps
=============================== ====================================================

Electrical passed: every port now meets a buffer, so the pending row was stale and was
removed. The record check fails only because the run differs from the recorded
backend-top-4. The one clock miss is a register that the tree builder left on a branch
net, ``clknet_3_3__leaf_trunk_ungated_net4712``, 86.8 um from its BUFx12 and beside ten
leaf buffers of the same net; it had 82 ps of slew at SS, where the next worst clock pin
(an SRAM's) had 67. The top's clock stage now moves such a register to the nearest leaf
of its branch (``adopt_stranded_sinks`` in the trunk script, for any register over the
20 um cluster diameter from its branch buffer); on this design it moves that one
register, 28.4 um from its new leaf. That change is in the clean run that follows.

.. image:: images/backend-top-5.png
   :width: 100%
