eco-guide-1: the base built on this machine, and release 1.1's ECO with bounded routing
=======================================================================================

The base was built from an empty build folder (``build`` a link to a folder under
/var/cache) with the files of commit 05eb4a3, whose base files are those of commit 6819172
(``base manifest: 68 files equal flow/base.sha256``), on the pinned thread counts; the
partition's sign-off ran beside the top's back end. The ECO stage, its sign-off run and
every check after it ran through make at commit 6819172; the commit that adds this record
changes only documents. It started at 15:36 and the ECO's sign-off ended at 19:00 (UTC,
2026-12-26). The machine: an AMD EPYC of family 25 under KVM, 15 processors, 47 GiB,
OpenROAD 26Q2, Yosys 0.69+post, ``signoff`` 1.6d. No ``--release`` and no ``--record``:
this run is not a release and wrote no figures to ``runs/signoff.csv``.

The base
--------

The partition's final DEF is release 1.0's (``9e6cc043...3304``). The top parted from
release 1.0 and from rebuild-1 at global routing, a third result of that stage::

    route-global SS: setup wns 19.1 tns 0.0 hold wns -7.8 tns -7.8
    route-repair SS: setup wns 19.9 tns 0.0 hold wns 12.7 tns 0.0
    route-repair FF: setup wns 279.6 tns 0.0 hold wns 7.0 tns 0.0

against +23.5, +23.3 and +7.0 ps in release-run-1. The shift ECO met a DRT-1231 stop and
routed in its second session. Both ECO modes found one pin over the slew limit
(``_42482_/Y``, 331.3 ps against 320 ps), which the functional ECO's first round mended
(INVx1 to INVx2, 188.3 ps estimated), as slew-eco-1 did on rebuild-1's base; its second
round found nothing to mend. The
final stage gave SS setup +43.4 ps, hold +8.5 ps, FF hold +5.5 ps, 45,996 cells, no pin
over a limit. Sign-off::

    SIGNOFF PASS opn_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS maradi_opn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``record`` passed against release 1.0's rows: top setup +37.7 ps at SS, hold +5.5 ps,
406,840 um of wire, 167.32 mW; final DEF ``7ee12f9d...52d4``. Every script of the base then
passed with its bad case (flat timing SS func +37.5 / +8.5 ps, SS shift hold +16.2 ps, FF
hold +5.5 ps; all targets; scan shift of all fourteen chains with every gate open in 2,841
cycles; the four-state check; ``make eco-func-bad`` failing on its planted pin
``_43285_/Y``). ``base-ready`` passed as a rehearsal, since no record of release 1.0.1 is
committed, and ``make release-proof-bad`` stopped under ``--release`` and went on as a
rehearsal.

The ECO's routing, as changed
-----------------------------

The touched nets are no longer routed on the global router's guides. Each gets one guide,
its pins' box on the global-routing grid widened by four cells (2.28 um) on every layer
from M1 to M7, and every shape of its wire must stay inside. After the splice, the
router's checker runs on the spliced database in a box 2 um beyond the new wires, on the
database's grid and on one 0.8 times as fine, and a marker that both report on a touched
net becomes a keep-out of the next routing try, three tries at most. The final stage fails
where its SS setup is more than 21.4 ps below the base's final stage. From
``build/maradi_opn_eco/gating_enable_eco.txt``::

    inverter eco_gating_enable_inv (INVx1_ASAP7_75t_R) at (11.178, 54.270) um, MX
    nets to route again: _08082_, eco_gating_enable
    held: 48688 nets as special nets, 874142 wire shapes fixed
    keep-outs from earlier tries: 0
    _08082_: guide (5.700, 50.160) - (13.680, 57.000) um on M1 to M7
    eco_gating_enable: guide (8.550, 51.870) - (14.250, 57.570) um on M1 to M7
    routing violations 0
    _08082_: 4.41 um of wire, 0 shapes outside its guide
    eco_gating_enable: 0.34 um of wire, 0 shapes outside its guide
    spliced wiring equal to the routed DEF's for _08082_, eco_gating_enable
    try 1: router's rules in (6.277, 51.088) - (13.538, 56.630) um: 0 markers on the touched nets, 0 between other nets only, 0 reported on one grid only
    non-default spacing: 41 nets with a rule, closest clknet_0_cfg_root_clk shape 431 nm from the new wires on M2 (rule 36 nm), 0 below the rule

and the final stage::

    final SS: setup wns 43.4 tns 0.0 hold wns 8.6 tns 0.0
    final FF: setup wns 284.9 tns 0.0 hold wns 5.5 tns 0.0
    final electrical: slew 0 capacitance 0
    eco slack: SS setup 43.4 ps on the base, 43.4 ps after the ECO

.. image:: images/eco-guide-1.png
   :width: 60%

The picture shows the 12 um around the inverter on M1 to M4, with the two nets selected.

The stage as it was at 05eb4a3 (global routing with ``-allow_congestion``), run outside make
on the same base into a scratch folder, routed the two nets in 4.5 and 0.3 um with no marker
from the same check; ``signoff run --only routing,timing`` on its final database passed
``routing`` and gave +37.7 ps and 406,840 um. On this base the two stages differ only in
the wires of ``_08082_``.

Sign-off of the ECO
-------------------

::

    PASS  frozen       6 of 6 items passed, 170 s
    PASS  routing      5 of 5 items passed, 489 s
    PASS  drc          3 of 3 items passed, 1798 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS maradi_opn_eco: 31 passed; not applicable: antenna, rebuilt, faults

setup +37.7 ps at SS, hold +5.5 ps, 406,840 um of wire, 167.46 mW; ``record`` compared
with eco-record-1's rows (+30.9 ps, 407,319 um).

Release 1.1's checks after the sign-off
---------------------------------------

``make release-checks`` with release 1.1's settings, then ``make gating-paths
power-gates-open``, all through make on this run's ECO, each bad case failing as it must:

- Flat timing across the hierarchy: SS func setup +37.5 ps and hold +8.6 ps; SS shift hold
  +16.2 ps; FF func hold +5.5 ps; FF shift hold +5.5 ps.
- Scan shift on the final netlist: all fourteen chains, every regional gate open, and
  ``SCAN-PASS gating_enable: chain 8 flop 303, held at 0 in cycles 304 to 2888 and at 1 in
  cycles 2889 to 5473``; the closed-gate case failed on one gate.
- The four-state reset check on the patched design list (460 copies sent, woken and
  written, 0 unknown outputs), the gate-enable and clock reports, pin order, and the
  targets (all passed).
- The changed paths from ``CTRL`` bit 0's register to the eight enable registers: setup
  +149.4 ps at SS at the closest (``u_gate_control.port_enable[3]``), hold +127.4 ps at FF
  at the closest. Each mode's worst setup and FF hold are the same before and after the ECO
  (func SS setup +43.4 ps and FF hold +5.5 ps, shift FF hold +4.8 ps, on the final stage's
  extraction); func SS hold went from +8.5 to +8.6 ps.
- Power with the gates held open: 167.74 mW at TT, against 167.46 mW gated.

Bad cases
---------

- ``make gating-drc-bad``: a net ``eco_gating_fault`` with an ordinary M2 wire laid along
  ``_00026_``'s segment at (11.700, 54.450) um, added to the touched nets' list, failed the
  check with 7 markers (a short and six end-of-line keep-outs against ``_00026_``). A
  special shape of ``eco_gating_enable`` over the same segment drew no marker from the
  checker (run outside make on the same database), which is why the fault is an ordinary wire
  and why the check runs on the spliced database and not in the routing session.
- The keep-out path, run outside make on this base: with a keep-out on M4 at (10.1, 54.15) -
  (10.2, 54.16) um, where ``_08082_``'s M4 segment ran at y 54.144 - 54.168 um, the next
  try routed that segment at y 53.856 um (4.70 um of wire, 0 violations). No marker arose
  in the make run, so the stage's own second try has not run.
- ``make eco-slack-bad``: the base's final log with its SS setup 30 ps lower failed
  ("the ECO lost 30.0 ps of SS setup, more than 21.4 ps"); a log with no SS line failed too.
- ``make gating-ndr-bad`` failed at twenty times the rule (39 pairs).

Not shown
---------

- The ECO on the bases of the machines where a build of 05eb4a3 failed the ECO's sign-off
  (below in the README): those bases were not available here, and this machine's base gave
  no marker and no loss of slack with either stage.
