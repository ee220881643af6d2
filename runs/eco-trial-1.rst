eco-trial-1: the gating_enable ECO on rebuild-1's database, outside make
========================================================================

A trial of release 1.1's ECO stage, not a release: ``make`` stops before the ECO on this
machine, because rebuild-1's top is not the released database (rebuild-1). The stage's
script ran by hand on rebuild-1's final database at 12 threads, then ``flow/lib/final.tcl``
at 8 threads and the stream of ``flow/eco.mk``, into ``build/maradi_opn_eco``. The ECO's
sign-off configuration then ran whole, without ``--record`` or ``--release``, from the
files of commit 91d436c, before the ECO's goals were added. The held-open power comes from
``signoff/maradi_opn_eco_open.toml`` (``--only power``) on the same database.

What was changed
----------------

::

    register u_regs.gate_override$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_R) drives _08082_
    1 of 5 pins on _08082_ serve 8 gate-enable registers
      load _43457_/A (AND3x1_ASAP7_75t_R)
    loads' median at (11.448, 54.540) um
    fillers removed: FILLER_15_187, FILLER_15_189
    inverter eco_gating_enable_inv (INVx1_ASAP7_75t_R) at (11.178, 54.270) um, MX
    nets routed again: _08082_, eco_gating_enable
    routing violations 0

The register's output net has five pins: its own QN, the hold buffer toward the next scan
input, the NAND2 of its write-enable feedback, the inverter of the ``CTRL`` read, and the
AND3 that starts the gate-enable logic. Only the AND3's fan-out ends at the eight enable
registers, so the inverter went between the net and that pin, one row below the AND3. The
two fillers freed exactly its three sites, so the final stage had no gap to refill there.
The script and the refill took 28 and about 6 minutes, most of it the router's first
pass over the whole top.

.. image:: images/eco-trial-1.png
   :width: 60%

Sign-off of the trial
---------------------

::

    SIGNOFF FAIL maradi_opn_eco (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, faults
    FAIL  electrical   11 of 13 items passed, 160 s
            fail slew/func/SS: 1 pins over; worst _42482_/Y 0.3232 ns (at most 0.32)

``electrical`` fails on rebuild-1's own pin, which the ECO did not touch, and ``record`` on a
configuration that has no recorded row yet. Equivalence with the resynthesized patched RTL
passed with the register under its release-1.0 name, as did ``rtl``, ``frozen`` (ports,
pins, pin order, outline, clock tree, placement), ``placement``, ``routing``, ``drc``,
``lvs``, ``ir``, ``slack``, coverage and mutants (30 of 30 and 18 of 20, the survivors 99 and
104 of verification-1).

============================ ================ ===================
figure                        rebuild-1        eco-trial-1
============================ ================ ===================
setup, worst (SS)             +30.8 ps         +30.9 ps
hold, worst                   +4.7 ps          +4.9 ps
cells added, removed, moved   n/a              1, 0, 0 (none resized)
nets rerouted                 n/a              38
power, workload, gating on    167.3 mW         167.5 mW
power, gates held open        n/a              167.75 mW
============================ ================ ===================

The frozen figures show that detailed routing rewired 36 nets next to the two that the
change touched. The goal of two nets routed again fails on that, so it stands in
``signoff/pending``. Holding the neighbours' wires is the next step for the stage.

Gating costs little at this workload: the balanced traffic keeps every partition and
landing buffer busy, so the gates are open nearly every cycle either way (0.3 mW apart).

The changed paths
-----------------

From ``flow/maradi_opn/gating_enable_report.tcl`` on each final database, functional mode,
slack in ps:

============================ ============= ============= ============= =============
enable register              SS setup      SS hold       FF setup      FF hold
                             before/after  before/after  before/after  before/after
============================ ============= ============= ============= =============
``port_enable[0]``           481.8/466.6   314.0/322.1   777.6/771.8   137.2/141.5
``port_enable[1]``           236.8/221.6   520.3/528.3   653.5/647.6   247.0/251.5
``port_enable[2]``           458.3/443.2   321.9/329.9   770.3/764.5   135.8/140.4
``port_enable[3]``           150.9/135.7   595.0/603.1   607.9/602.1   290.7/295.2
``landing_enable[0]``        480.1/465.0   305.2/313.3   774.7/768.8   127.7/132.3
``landing_enable[1]``        256.0/240.8   494.7/502.7   660.9/655.1   230.9/235.4
``landing_enable[2]``        477.6/462.4   302.7/310.7   781.2/775.3   120.7/125.3
``landing_enable[3]``        188.6/173.4   539.6/547.6   624.2/618.4   263.1/267.7
============================ ============= ============= ============= =============

The inverter adds about 15 ps at SS and 6 ps at FF to every one of these paths. The worst
path of the top, a copy valid into ``port_enable[3]``, does not pass through it.

eco-trial-2: every filler out for the router
--------------------------------------------

The router's first pass on trial 1 found 96 spacing faults on M1 and M2 (60 and 36) in a
database that had routed clean, and the routing stage itself had never seen a filler. The
script now takes every filler out after placing the inverter, and the final stage fills the
same gaps again (204,965 fillers). Run the same way on rebuild-1's database:

::

    Completing 100% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.
    gating eco: routing violations 0

The stage took 23 minutes instead of 28, and the final figures, the changed paths and the
held-open power (167.75 mW) equal trial 1's. The frozen figures did not move: 1 cell added,
none removed, resized or moved, and 38 nets routed again. Comparing each net's wire with
the start database shows where: besides ``_08082_`` and ``eco_gating_enable``, the router
rewired the ``cfg_clk`` root and leaf nets beside the register (``clknet_0_cfg_root_clk``,
``clknet_2_1__leaf_cfg_root_clk``, ``u_cfg_root.select_n``), the gated clock of landing
buffer 2, thirteen of the trunk's delay-chain nets and three signal nets, all near the
clock root at the southwest corner. ``frozen`` still passes, since the clock tree keeps its
cells, places and sinks, but the goal of two nets does not. Holding those wires while the
two nets route is not done yet (signoff/pending).

The ECO's configuration, now with its goals, ran whole on trial 2's database:

::

    SIGNOFF FAIL maradi_opn_eco (not signed off): 28 passed; failed: electrical, record; open: goals; not applicable: antenna, rebuilt, faults

with setup +30.9 ps, hold +4.9 ps and 167.5 mW, and the same inherited slew pin.

Not done
--------

- No ``make signoff`` of release 1.1: make stops at the proof of its start (rebuild-1).
- The hand-off of release 1.1 and the project's scripts were not run on this trial
  database, since it is not a release candidate.
