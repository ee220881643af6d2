eco-trial-3: the gating_enable ECO with every other wire held
=============================================================

A trial of release 1.1's ECO stage on rebuild-1's final database, not a release: ``make``
stops before the ECO on this machine, because rebuild-1's top is not the released database
(rebuild-1). It follows eco-trial-2, where the router rewired 36 neighbouring nets beside
the two touched ones. The stage now has three sessions (commit e59ea48):

1. ``flow/maradi_opn/gating_enable_eco.tcl`` on the routed database: the same edit as
   before (one inverter, the split net's wire destroyed, every filler out), then it writes
   the edited database, its DEF and its own LEF.
2. ``flow/maradi_opn/gating_enable_route.tcl``, a scratch session from that LEF and DEF:
   every net but the two touched ones becomes a special net whose wire shapes are fixed
   special shapes, then global and detailed routing, which now see only the two nets.
3. ``flow/maradi_opn/gating_enable_splice.tcl`` on the edited database: the two nets'
   wiring is encoded path by path from the routed DEF, and the database, written out as
   DEF again, must give the same wiring as the routed DEF.

The sessions ran by hand at 12 threads into ``/var/cache`` and were copied into
``build/maradi_opn_eco``; ``flow/lib/final.tcl`` (8 threads) and the stream of
``flow/eco.mk`` followed there. The ECO configuration then ran whole, without ``--record``
or ``--release``, with ``signoff/pending`` still holding the row on rerouted nets.

What the sessions printed
-------------------------

::

    fillers removed: FILLER_15_187, FILLER_15_189
    inverter eco_gating_enable_inv (INVx1_ASAP7_75t_R) at (11.178, 54.270) um, MX
    nets to route again: _08082_, eco_gating_enable
    held: 48696 nets as special nets, 873044 wire shapes fixed
    routing violations 0
    _08082_ spliced: 37 paths
    eco_gating_enable spliced: 7 paths
    spliced wiring equal to the routed DEF's for _08082_, eco_gating_enable

The edit took 31 s, the routing session 27 s (global routing 2 nets, the detailed router
none but them) and the splice 10 s, against 23 minutes for eco-trial-2's single session,
most of which was the router's pass over the whole top. The final stage gave rebuild-1's
own figures (SS setup +35.8 ps, hold +6.6 ps; FF hold +4.7 ps; 46,005 cells, one more).

.. image:: images/eco-trial-3.png
   :width: 60%

The picture shows the 12 um around the inverter, with the two nets selected: the register's
net keeps its other four pins and reaches the inverter's input one row down; the inverter's
output runs to the AND3.

The splice's own comparison was seen to fail, by hand on this database's edit (commit
21898ef): a copy of the splice session that drops each patch (``RECT``) stopped with
``FLOW-FAIL gating eco: _08082_'s wiring in the spliced database differs from the routed
DEF``, and a routed DEF in which one via of ``_08082_`` was renamed stopped with ``via
VIA23_NOT_A_VIA is neither the technology's nor the block's``; neither wrote a database.

Non-default spacing
-------------------

In the routing session the held clock nets carry no non-default rule, so the router keeps
only each layer's own spacing from them, and sign-off's routing check holds such nets to the
LEF's spacing too ("nets with a non-default rule were held to the LEF's spacing"). The
stage therefore measures, after the splice, every gap between the new wires and the metal
of the 41 nets that have a rule (``flow/maradi_opn/gating_enable_ndr.tcl``, commit 2764f03,
run by hand on this database):

::

    non-default spacing: 41 nets with a rule, closest clknet_0_cfg_root_clk shape 431 nm from the new wires on M2 (rule 36 nm), 0 below the rule

Its bad case, at twenty times each rule's spacing, failed as it must (39 pairs below).

Sign-off of the trial
---------------------

::

    SIGNOFF FAIL maradi_opn_eco (not signed off): 28 passed; failed: electrical, goals, record; not applicable: antenna, rebuilt, faults
    FAIL  electrical   11 of 13 items passed, 167 s
            fail slew/func/SS: 1 pins over; worst _42482_/Y 0.3232 ns (at most 0.32)
    FAIL  goals        9 of 10 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row maradi_opn_eco:goals:nets_rerouted: remove the row

``frozen`` passed with the goals met: 1 cell added, none removed, resized or moved, and 2
nets rerouted, the two the change touches. ``goals`` failed only because the pending row
no longer had a failure under it; the row is removed and ``signoff/pending`` is empty.
``electrical`` fails on rebuild-1's own pin, which the ECO does not touch, and ``record`` on
a configuration with no recorded row. Everything else passed, ``drc``, ``lvs``, ``routing``,
``equiv``, ``rtl``, ``slack``, ``mutants`` and ``gatesim`` among them.

============================ ================ ================ ================
figure                        rebuild-1        eco-trial-2      eco-trial-3
============================ ================ ================ ================
setup, worst (sign-off)       +30.8 ps         +30.9 ps         +30.8 ps
hold, worst (sign-off)        +4.7 ps          +4.9 ps          +4.7 ps
cells added, removed, moved   n/a              1, 0, 0          1, 0, 0
nets rerouted                 n/a              38               2
power, workload, gating on    167.3 mW         167.5 mW         167.47 mW
ECO stage, time               n/a              23 min           68 s
============================ ================ ================ ================

The final DEF has SHA-256 60239497...cbcc8. The same stage made by ``make eco-release`` in
another clone on a copy of rebuild-1's build (eco-trial-4) gave the same DEF.

Not done
--------

- No ``make signoff`` of release 1.1: make stops at the proof of its start (rebuild-1).
- The routing session reads the masters from LEF written out of the database
  (``odb::write_lef``), which prints duplicate-rule warnings for every library; they are
  not filtered or checked beyond the router's result and the splice's comparison.
