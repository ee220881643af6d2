slew-eco-1: rebuild-1's slew pin traced, and the routed ECO in rounds
======================================================================

rebuild-1's top failed ``electrical`` at SS by 3.2 ps of slew on ``_42482_/Y`` (0.3232 ns
against 0.32 ns), in both modes. The pin was read on rebuild-1's own databases. The run then
made the functional routed ECO of commit e999bc7 (``flow/lib/route_eco_rounds.sh``, 12 threads) on
rebuild-1's shift-ECO database, and ran the final stage and both levels' sign-off runs of
commit 2f96026 on its result (``make signoff-port signoff-top`` in a clone holding a copy of
rebuild-1's build, no ``--record``). Not a release: the base is rebuild-1's, on a flow that no
release run has built.

The pin
-------

``_42482_`` is an INVx1_ASAP7_75t_R at (175.3, 99.1) um that drives one load, the partition
input ``u_port0/link_in_value[174]`` 56 um to the west. Neither net nor cell is held or
fixed. The router took the net about 8 um south of the driver's row, along the spine and up
again to the pin (picture), so the wire is longer and lower than the estimate's tree.

.. image:: images/slew-eco-1.png

The net ``link_in_value[174]`` in rebuild-1's final database, from ``_42482_`` (right) to the
partition's pin (left, at the partition's lower edge). ``flow/lib/net_image.tcl``.

=================================== =============== ============== =====================
parasitics of the net, SS           wire (fF)       slew (ps)      source
=================================== =============== ============== =====================
placement estimate                  10.2            222.4          eco_shift.odb
global-route estimate               12.4            252.0          grid.odb, global route
extracted                           17.1            323.2          eco_shift.odb, the
                                                                   functional ECO's SPEF
sign-off                                            323.2          rebuild-1
=================================== =============== ============== =====================

The routing stage repairs slew on the global-route estimate with a 20% margin, that is above
256 ps, so 252.0 ps was left alone. The shift ECO repairs only hold. The functional ECO read
two pins over their limits on the extraction, ``u_links.link_value[8][23]$_DFF_P_/D`` at
326.2 ps and ``_42482_/Y`` at 323.2 ps. Run again alone in a session of its own,
``repair_design -slew_margin 0 -cap_margin 0`` printed::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.

and left ``_42482_/Y`` at 323.2 ps with the driver still INVx1. With only extracted
parasitics in the session, the repair finds the miss on the extraction but sizes its fix
with no wire, and an inverter with one pin load needs nothing there. Swapping the driver
by hand in the same session gave 182.4 ps with INVx2 and 141.9 ps with INVx3 on the same
extracted wire. Nothing after that ECO extracted its own repair before sign-off.

The gap is not this pin's alone. Over the 1,678 pins above 60% of their limit both at global
route (``grid.odb``) and in the extraction (``eco_shift.odb``), the extracted slew at SS was
the estimate times 1.00 at the median, 1.08 at the 90th percentile, 1.27 at the 99th and
1.41 at worst (``u_port0/link_in_value[150]``, 198.9 to 280.7 ps).

The ECO in rounds
-----------------

::

    eco func before: setup 35.9 ps, hold 3.6 ps, slew misses 2, capacitance misses 0
    eco func round 1 miss u_links.link_value[8][23]$_DFF_P_/D: 326.1897 (limit 320.0000)
    eco func round 1 miss _42482_/Y: 323.1568 (limit 320.0000)
    eco func round 1: _42482_/Y driver _42482_ INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
    eco func: 3 cells new or resized, 4 nets to route again, 0 more on the avoid list's cells
    eco func violations 0
    eco func after, new wires estimated: setup 35.9 ps, hold 5.4 ps, slew misses 0, capacitance misses 0
    eco func before: setup 35.9 ps, hold 4.7 ps, slew misses 0, capacitance misses 0
    eco func: nothing to mend
    eco func rounds: 2, the last with nothing to mend

The second round's extraction found no pin over a limit and +4.7 ps of hold against the
first round's estimate of +5.4 ps. The final stage gave ``final electrical: slew 0
capacitance 0``, SS setup +35.9 ps and hold +6.6 ps, FF hold +4.7 ps, 46,004 cells (as
rebuild-1: the buffer and the hold buffer are the same two, the inverter is resized).

========================== ========================== ==========================
figure                     rebuild-1                  slew-eco-1
========================== ========================== ==========================
``opn_port``               SIGNOFF PASS               SIGNOFF PASS (27 passed)
``maradi_opn``             SIGNOFF FAIL, electrical   SIGNOFF PASS (29 passed)
slew at SS, closest pin    ``_42482_/Y`` 0.3232 ns    ``_43085_/Y`` 0.3196 ns
                           (over)                     (0.1% left)
setup, SS                  +30.8 ps                   +30.9 ps
hold, FF and shift         +4.7 ps, +10.2 ps at SS    +4.7 ps, +9.6 ps at SS
power at TT                167.3 mW                   167.3 mW
========================== ========================== ==========================

``lock`` was not applicable in both runs, since the clone stood outside the project's
folder. The closest pin at SS, ``_43085_/Y``, read 319.58 ps in the ECO's own extraction and
0.3196 ns at sign-off, which is the measurement behind keeping no margin in the rounds
(specification, Repair margins). It also shows how little is left there: a later base can
have a pin over, which the rounds would then repair.

Not run: the project's scripts on this database, and a round that fails. The check-only
round was seen failing on this base's shift-ECO database in ``make eco-func-bad``
(base-gate-1), and on a planted pin in the case's later form (release-run-1), not here.
