release-run-1: the first release run of 1.0.1, both levels signed off, not a release
=====================================================================================

``make -k signoff RECORD=--release`` from a fresh clone of commit 1ccdbe0 in a folder beside
the project's (so that ``lock`` compared the project), with build/ a link to an empty folder
under /var/cache, on the pinned thread counts. It started at 01:44 (UTC, 2026-12-25). Both
levels' sign-off runs had ended by 06:20 and the base's scripts by 06:48; this record was
written at 06:50, while the run went on with release 1.1 (what had ended by then is below).
The base's figures as the proof wrote them are in ``runs/release-run-1.figures``. It was meant to release 1.0.1 and
then 1.1 from one run.

It is not a release. The base signed off at both levels with final DEFs equal to release
1.0's, but one bad case of the base, ``make eco-func-bad``, failed for want of a fault: it
needed the shift ECO's database to hold a pin over a slew limit, and this base holds none
(below). Commit 2b718b3 makes the case plant its own fault, which changes ``flow/base.mk``
and ``flow/base.sha256``, so the release run must be made again from the commit that
carries that change.

``--record`` was not given: ``signoff`` refuses it together with ``--release`` ("write it in
a run of your own"). The record check compared each configuration with ``runs/signoff.csv``
as committed: release 1.0's rows for both levels, and for the ECO's configuration the rows
of eco-record-1.

The machine was new that day (booted at 01:40): an AMD EPYC of family 23 under KVM, 15
processors, 47 GiB, Debian 13.6, OpenROAD 26Q2, Yosys 0.69+post, ``signoff`` 1.6d.
rebuild-1 had run on an EPYC of family 25.

Sign-off
--------

::

    SIGNOFF PASS opn_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS maradi_opn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both in the functional and the scan-shift mode, with ``lock`` and ``record`` passed. The
pass markers ``build/pass/opn_port`` and ``build/pass/maradi_opn`` were written, each with
``record --release`` and the hashes of the final DEF and GDS. The figures are release 1.0's
to the last digit: partition setup +85.2 ps and hold +12.3 ps; top setup +27.8 ps at SS,
hold +5.5 ps, 167.3 mW at TT, 45,854 um2.

What changed in the flow, and why
---------------------------------

``rtl/``, ``tb/``, the constraints and the limits are release 1.0's; only the flow, make and
documents changed (specification, Release 1.0.1):

- The routed functional ECO repairs on extracted parasitics in rounds, at most four, the
  last only a check, and after ``repair_design`` sizes up each driver still over a limit on
  the extracted wire. It fails while a pin is over a slew or capacitance limit, and so does
  the final stage. rebuild-1's top had failed ``electrical`` on one pin that the ECO had
  counted as repaired (``_42482_/Y``, below).
- The base's make rules and thread pins moved to ``flow/base.mk``, checked with every base
  script against ``flow/base.sha256`` before anything is built on the base.
- Each level's sign-off run writes a pass marker only on SIGNOFF PASS, and no ECO target
  builds without both.
- The base's proof records both final DEFs and every stage's summary lines; with no
  committed record of release 1.0.1 and ``--release``, the release run records them.
- The clock-gate Liberty copies and the strap trim follow content stamps, not dates.

The slew pin
------------

The routing stage of this run gave release 1.0's figures to the last digit (+23.3 ps of SS
setup and +12.6 ps of hold after the repair, +7.0 ps at FF), not rebuild-1's (+22.2 ps,
+7.1 ps), and every later stage followed: the shift ECO added release 1.0's 19 cells
(-25.9 ps to +5.0 ps), and the functional ECO's first round its 2 cells (+1.3 ps to an
estimated +5.8 ps of hold). Its second round extracted them, found +5.9 ps of hold and no
pin over a slew or capacitance limit, and ended the stage with nothing to mend::

    eco func before: setup 32.0 ps, hold 1.3 ps, slew misses 0, capacitance misses 0
    eco func: 2 cells new or resized, 0 nets to route again, 0 more on the avoid list's cells
    eco func violations 0
    eco func after, new wires estimated: setup 32.0 ps, hold 5.8 ps, slew misses 0, capacitance misses 0
    eco func before: setup 32.0 ps, hold 5.9 ps, slew misses 0, capacitance misses 0
    eco func: nothing to mend
    eco func rounds: 2, the last with nothing to mend
    final electrical: slew 0 capacitance 0

Both levels' final DEFs are therefore release 1.0's (below). rebuild-1's slew pin
``_42482_/Y`` is here, as in release 1.0, an INVx1 whose net the router did not take the
long way: read on the final database with the final SS SPEF in an OpenROAD session of its own, its
slew is 281.0 ps rising and 210.4 ps falling against the 320 ps limit, where rebuild-1 had
323.2 ps. The rounds' repair of that pin (INVx1 to INVx2, 182.4 ps) was seen in
slew-eco-1 on rebuild-1's database; here the rounds had nothing to mend, so this run shows
them only ending on a clean extraction. Their check failing on pins over a limit is
``make eco-func-bad`` (Project scripts).

The pin closest to each limit
-----------------------------

From each sign-off run's report (``scripts/closest_pins.py``, ``build/signoff/NAME.closest.txt``).
No pin of either level is over a limit. The functional and the shift mode gave the same
pins and values, so one row stands for both.

============ ====== ========================================== ============ =========
level        corner closest pin to the slew limit (0.32 ns)    slew         left
============ ====== ========================================== ============ =========
``opn_port`` SS     ``_25137_/Y``                              0.2884 ns    9.9%
``opn_port`` TT     ``_41387_/A2``                             0.2476 ns    22.6%
``opn_port`` FF     ``_41387_/A2``                             0.2509 ns    21.6%
top          SS     ``u_links.link_value[2][2]$_DFF_P_/D``     0.2966 ns    7.3%
top          TT     ``_69253_/A1``                             0.2473 ns    22.7%
top          FF     ``_69253_/A1``                             0.2501 ns    21.8%
============ ====== ========================================== ============ =========

============ ====== ======================================= ======== =====
level        corner closest pin, capacitance limit 23.04 fF value    left
============ ====== ======================================= ======== =====
``opn_port`` SS     ``_28522_/Y``                           11.69 fF 49.3%
``opn_port`` TT     ``_28522_/Y``                           11.72 fF 49.1%
``opn_port`` FF     ``_28522_/Y``                           11.78 fF 48.9%
top          SS     ``_47053_/Y``                           11.31 fF 50.9%
top          TT     ``_47053_/Y``                           11.91 fF 48.3%
top          FF     ``_47053_/Y``                           12.76 fF 44.6%
============ ====== ======================================= ======== =====

Against release 1.0 and rebuild-1
---------------------------------

================================== ======================= ======================= =======================
figure                             release-1.0             rebuild-1               release-run-1
================================== ======================= ======================= =======================
``opn_port`` final DEF             ``9e6cc043...3304``     ``9e6cc043...3304``     ``9e6cc043...3304``
top's final DEF                    ``35a062cf...25dd``     ``2dc77ebd...3df4``     ``35a062cf...25dd``
top's clock stage, SS setup, hold  +34.3, +10.8 ps         +34.3, +10.8 ps         +34.3, +10.8 ps
route repair, SS setup and hold    +23.3, +12.6 ps         +22.2, +12.6 ps         +23.3, +12.6 ps
route repair, FF hold              +7.0 ps                 +7.1 ps                 +7.0 ps
shift ECO                          19 cells, -25.9 ps      20 cells, -27.3 ps      19 cells, -25.9 ps
                                   to +5.0 ps              to +5.2 ps              to +5.0 ps
functional ECO                     2 cells, +1.3 ps        2 cells, +3.6 ps        2 cells, +1.3 ps
                                   to +5.8 ps              to +5.4 ps, one slew    to +5.9 ps extracted,
                                                           pin left                2 rounds
final cells                        45,998                  46,004                  45,998
``opn_port`` sign-off              PASS, +85.2 / +12.3 ps  PASS, +85.2 / +12.3 ps  PASS, +85.2 / +12.3 ps
top sign-off                       PASS, +27.8 / +5.5 ps   FAIL (electrical),      PASS, +27.8 / +5.5 ps
                                                           +30.8 / +4.7 ps
top power at TT                    167.3 mW                167.3 mW                167.3 mW
processor                          not recorded            EPYC, family 25         EPYC, family 23
================================== ======================= ======================= =======================

Sign-off slacks are setup at SS / the worst hold. This machine repeated release 1.0 where
rebuild-1's did not: the two runs of the same flow on one tool image parted only in the
top's routing stage, and the run on the family-23 processor gave the release's figures. It
is consistent with the tool's floating-point results following the processor, which
rebuild-1 could not show with one log; the release run's processor was not recorded, so it
is not shown here either.

Recorded DEF hashes
-------------------

All 64 digits, from the pass markers (``build/pass``), that is of the files that passed::

    9e6cc04325cfed27d1e3044b739e233f221f2f10de64ccf8b41d563db6cf3304  build/opn_port/final/opn_port.def
    02aea9ea1f6e63e1b241d6111676dc31b3206500e05e25fcdd4748b1c061b80d  build/opn_port/final/opn_port.gds
    35a062cfb8ac1d35a425f6a0c19eec6c53b3c0236199bb961da777377ccf25dd  build/maradi_opn/final/maradi_opn.def
    3720c31629c15c2eb36b82a452ddc7b6b62e419fd212d95184c447ccddc2974c  build/maradi_opn/final/maradi_opn.gds

The top's DEF hash is release 1.0's as far as release 1.0's record keeps it (its first and
last digits), and both levels' layout pictures are byte for byte release 1.0's
(``runs/images/release-1.0.png`` and ``release-1.0-port.png``). These are not committed as
release 1.0.1's record, since this run is not the release.

Project scripts
---------------

Every script of the base ran in this run after both sign-off runs, each with its bad case;
each figure is release 1.0's:

- Flat timing across the hierarchy (``make flat-timing``): SS func setup +27.6 ps and hold
  +5.9 ps; SS shift hold +8.6 ps; FF func setup +286.0 ps and hold +5.9 ps; FF shift hold
  +5.9 ps. Both bad cases (a partition without SPEF, a black box) failed as they must.
- Targets (``make targets``), all passed: clock gating 94.1% (27,868 of 29,631 flops), SLVT
  0 of 145,138 cells, partition utilization 59.6%, channels 6.05 um, drop added 0.71% VDD
  and 0.68% VSS, insertion 463.4 ps mean and 534.1 ps latest at SS (281.2 and 309.6 ps at
  FF), skew 60.4 ps at SS and 38.3 ps at FF, ``cfg_clk`` +69.0 ps at SS and +14.7 ps at FF;
  the bad case (partition 1 moved by 20 um) failed on the channels alone.
- Gate enables at the tree and on the final database: all eight gates closed at SS and FF;
  both bad cases failed. Pin order: matched; its bad case failed.
- Scan shift on the final netlists: 2 and 12 chains, every regional gate open in all 2,841
  shift cycles. The netlist's ``CTRL`` bit 0 is ``gate_override``, as in release 1.0, so
  ``gating_enable`` was not held. ``make scan-shift-final-bad-gate`` failed on
  ``u_gate_port2`` alone ("closed in 2841 of 2841 shift cycles").
- The four-state reset check passed and its bad case failed.
- ``make electrical-clean-bad`` and ``make base-inputs-bad`` (68 files equal the manifest; a
  changed ``flow/lib/route.tcl`` is named) failed as they must.
- ``make eco-func-bad`` **failed**: its check-only round on the shift ECO's database did
  fail, but on hold alone (``FLOW-FAIL eco func round 1: misses left, setup 32.0 ps, hold
  1.3 ps, 0 pins over a slew or capacitance limit``), and the case requires a pin over a
  limit, which this base does not have. This is the miss that keeps the run from being a
  release. At commit 2b718b3 the case plants its fault: in a copy of this run's build
  folder, the check-only round passed the top's final database with its SPEF and failed a
  copy in which ``_42863_`` was swapped from INVx1 to INVxp33 (294.2 ps to 848.7 ps)::

      FLOW-FAIL eco func round 2: misses left, setup 32.0 ps, hold 5.9 ps, 1 pins over a slew or capacitance limit (_42863_/Y)
      route_eco: bad case failed as expected

  ``make base-inputs base-inputs-bad`` passed at that commit with its new manifest, and
  ``make handoff RELEASE=1.0`` stopped with "release 1.0 is built only at its own commit,
  d4de331".
- The partition's final views, written one corner a session: the clock-to-output arcs
  reach 384.7 ps in the SS view, 268.3 ps in TT and 202.7 ps in FF, so no view carries
  another corner's delays.

The base's proof then ran (``make base-ready``)::

    base manifest: 68 files equal flow/base.sha256
    base: both levels hold a pass marker for their final files
    base: release 1.0.1, recorded by this run in build/base/base.figures, since no record is committed

and ``make release-proof-bad`` stopped on a moved cell with ``--release``, naming the
routing stage, and went on as a rehearsal.

Release 1.1 on this base
------------------------

With both markers and the proof passed, the run made release 1.1's ECO on this base
(``make eco-release``), by the same scripts as eco-trial-3 and eco-trial-4 (summary from
``build/maradi_opn_eco/eco.log`` and ``eco_route.log``)::

    register u_regs.gate_override$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_R) drives _08082_
    1 of 5 pins on _08082_ serve 8 gate-enable registers
    inverter eco_gating_enable_inv (INVx1_ASAP7_75t_R) at (11.178, 54.270) um, MX
    nets to route again: _08082_, eco_gating_enable
    held: 48690 nets as special nets, 871848 wire shapes fixed
    routing violations 0
    spliced wiring equal to the routed DEF's for _08082_, eco_gating_enable
    non-default spacing: 41 nets with a rule, closest clknet_0_cfg_root_clk shape 306 nm from the new wires on M3 (rule 36 nm), 0 below the rule

The change is not metal-only: the block has no spare cells, and the inverter takes two
filler sites of the base. The ECO's final stage gave SS setup +32.0 ps and hold +5.9 ps, FF
hold +5.9 ps, 45,999 cells (the base's and one), and ``final electrical: slew 0 capacitance
0`` on its own extraction. Its sign-off run then gave, at 07:38::

    SIGNOFF PASS maradi_opn_eco: 31 passed; not applicable: antenna, rebuilt, faults

with ``frozen`` (6 of 6), ``lock`` and ``record`` (against eco-record-1's rows) passed: setup
+27.8 ps at SS, hold +5.5 ps, 167.45 mW at TT, the closest pins those of the base (slew
0.2966 ns at ``u_links.link_value[2][2]$_DFF_P_/D``, capacitance 12.76 fF at ``_47053_/Y``).
Its pass marker holds the final DEF ``770cff58110a7908a6539c3e2e6f351a5f111e1e73326b32e23416716e24f202``.
Release 1.1's checks, which come after it, had not ended when this record was last written.
None of it is a release result, since its base is not a release.

Hand-off
--------

Not made: ``make handoff`` waits on the run, and neither release is released by it.

Noticed
-------

- The top's routing stage repeated release 1.0 on this machine and not on rebuild-1's.
  Since both levels are release 1.0's layout here, this run could not show the rounds
  repairing a pin; slew-eco-1 did that on rebuild-1's database.
- The closest slew pin of the top at SS has 7.3% of its limit left
  (``u_links.link_value[2][2]$_DFF_P_/D``, 0.2966 ns); rebuild-1's closest after the rounds
  (slew-eco-1) had 0.1% left.
- The first form of ``make eco-func-bad`` was written and seen failing on rebuild-1's
  database only (base-gate-1), so its dependence on that base's own misses went unseen
  until this run.
- ``record`` passed against release 1.0's rows of ``runs/signoff.csv``: the figures did
  not move.

Not run
-------

- A release: the base was not recorded as release 1.0.1 (``flow/release-1.0.1.figures`` is
  not committed) and no hand-off was made. The release run is to be made again from a
  commit at or after 2b718b3.
- ``--record``, which ``signoff`` refuses together with ``--release``.
- Release 1.1's checks after its sign-off run (``make release-checks`` on the ECO, the
  changed paths and the power with the gates held open), which had not ended when this was
  last written (07:39).
- ``make model`` (the protocol models), which is not part of ``make signoff``.
