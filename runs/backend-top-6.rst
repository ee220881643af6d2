backend-top-6: stranded register moved to a leaf; the top signs off
===================================================================

The top was run again from its clock stage after backend-top-5, with the change of commit
4186a61 (the clock stage moves a register that the tree builder left on a branch net, over
20 um from the branch buffer, to the nearest leaf of that branch), by ``make final-top`` on
the Makefile's thread counts. The partition was backend-port-5's. Sign-off was
``signoff run signoff/maradi_opn.toml -j 6`` (not recorded), followed by the project's
scripts (``make views-top clock-report-top gate-enables-top gate-enables-final
pin-order-top scan-shift-final xcheck flat-timing flat-timing-bad targets targets-bad``).

The clock stage moved one register::

    trunk: u_links.link_value\[1\]\[63\]$_DFF_P_/CLK from clknet_3_3__leaf_trunk_ungated_net4712 (86.8 um) to clknet_leaf_35_trunk_ungated_net4712 (28.4 um)
    trunk: 1 stranded registers moved to a leaf

Stages
------

======================= ============== ======================= =================================
stage                    setup SS (ps)  hold (ps)               note
======================= ============== ======================= =================================
clock stage              +34.2          +10.8 SS, +9.0 FF       1,298 hold buffers
shift hold stage         (7,2xx)        +9.0 before, +10.0      in shift, placement estimates
global route, repaired   +32.7          +6.1 SS, -0.8 FF
detailed route           (as above)     (as above)              0 violations, 0 antenna nets
ECO, shift (extracted)   (7,215.9)      -20.2 before, +5.4      16 cells; routed in make's first
                                                                session, 0 violations
ECO, func (extracted)    +55.6          -3.0 FF before, +5.5    2 cells; 0 violations
final                    +56.1          +8.1 SS, +5.7 FF        45,967 cells
======================= ============== ======================= =================================

Sign-off
--------

::

    PASS  clocks       13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS maradi_opn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ====================================================
item                             backend-top-6 sign-off
=============================== ====================================================
setup, func SS                   +50.8 ps, ``copy_c1_valid[1]`` to ``u_gate_control.port_enable[1]``
hold, func FF and shift FF       +5.7 ps, ``u_landing2.tags[0][1054]`` to ``u_links.link_value[8][53]/SI``
hold, shift SS                   +10.9 ps, ``axi_araddr[7]`` to ``u_regs.axi_rresp[1]``
clock slew at TT                 40.1 ps at worst (limit 60), ``u_gate_control.port_enable[0]``
static drop                      0.58% VDD at ``u_landing1.u_bank1`` (218.1, 75.6),
                                 0.56% VSS at ``u_landing0.u_bank1`` (74.2, 75.6)
power at TT, workload            167.4 mW
=============================== ====================================================

Project scripts on the same final databases: flat timing passed all four runs (SS func
setup +37.2 ps and hold +8.1 ps, SS shift hold +10.9 ps, FF func hold +5.7 ps) and both bad
cases failed as they must; every target passed (clock gating 94.1%, IR drop added 0.71% VDD
and 0.68% VSS, insertion 495.4 ps mean and 551.0 ps latest at SS, skew 60.8 ps at SS and
41.5 ps at FF, ``cfg_clk`` +54.0 ps at SS); the eight gate enables closed at SS and FF
(worst setup +486.5 ps at SS, worst hold +150.1 ps at FF); scan shift passed all fourteen chains
on the final netlists; the four-state check passed; pin order matched.

This run was not the release: its partition came from an earlier build, and its shift ECO
database of the previous layout had been put in place outside make. The clean run that
follows (release-1.0) rebuilds both levels from an empty build folder.

.. image:: images/backend-top-6.png
   :width: 100%
