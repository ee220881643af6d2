eco-trial-4: release 1.1's make chain on rebuild-1's database
=============================================================

A rehearsal of the part of ``make signoff`` that follows release 1.0, not a release. On
this machine make stops before the ECO, because rebuild-1's top is not the released
database (rebuild-1). To run everything after that stop through make once:

- a clone of commit 2764f03 in ``/work/r11``, with ``build`` a link to a copy of rebuild-1's
  build folder; every stage stamp of release 1.0 was remade first and none changed;
- ``flow/release-1.0.figures`` changed in that clone only, not committed: the top's hash set
  to rebuild-1's (2dc77ebd...3df4), so that ``make release-proof`` passes;
- the clone's files dated before the build. A first attempt had started the top's clock
  stage again, because the run-time Liberty copies of ``flow/lib/icg_liberty.sh`` follow
  that script's date, and a fresh checkout is newer than a copied build; it was stopped
  before it wrote anything but its log, which was restored from rebuild-1.

Steps, each as the Makefile gives it, one after the other on the pinned thread counts:

==================================== ============= ===============================================
step                                  time          result
==================================== ============= ===============================================
``make eco-release``                  3 min         release proof passed (with the local record);
                                                    edit, held-wire routing, splice, non-default
                                                    spacing (closest 431 nm, rule 36 nm), final
                                                    stage, stream; final DEF 60239497...cbcc8,
                                                    eco-trial-3's
``make synth-eco``                    44 s          patched RTL synthesized for equivalence
``signoff run`` of the ECO config     26.5 min      28 passed; failed: electrical (rebuild-1's
(``-j 6``, no ``--record``)                         pin), goals (the pending row, since removed),
                                                    record (no row)
``make -k release-checks`` with       17 min        every check and bad case passed (below)
``TOP_FINAL``, ``TOP_DESIGN``,        (two parts)
``TOP_SIGNOFF`` of release 1.1
``make -k`` with ``gating-paths``,    7 min         reports and power passed; ``release-proof-bad``
``power-gates-open``,                               passed a changed DEF (a fault of the bad case,
``gating-ndr-bad``,                                 below)
``release-proof-bad``
``make handoff``                      7.5 min       36 files with their manifest (release 1.1,
(``HANDOFF_RUN=eco-trial-4``)                       run eco-trial-4, commit 2764f03+changes); its
                                                    bad case failed as it must
==================================== ============= ===============================================

The sign-off run was first started by hand without ``make synth-eco``, so the patched copy
and its netlist were missing and eleven checks could not run; ``make signoff-eco`` has both
as prerequisites. It was run again after ``make synth-eco``. The release checks of that first
attempt had made the flat timing at SS (both modes) and at FF (functional), the clock report
and the gate-enable report of the same final database before they were stopped; make kept
those and made the rest.

The project's checks on release 1.1
-----------------------------------

::

    pin order: all clusters in the floorplan's order
    pin_order: bad case failed as expected
    scan shift: 2 passed, 0 failed          (opn_port)
    scan shift: 12 passed, 0 failed         (maradi_opn, the ECO's netlist)
    xcheck: 203 cycles, 460 copies sent, 460 woken, 460 written, 8150 output checks, 0 unknown
    xcheck: bad case failed as expected
    flat SS func: setup wns 30.6 tns 0.0 violators 0 hold wns 6.6 tns 0.0 violators 0
    flat SS shift: setup wns 7237.4 tns 0.0 violators 0 hold wns 10.2 tns 0.0 violators 0
    flat FF func: setup wns 287.0 tns 0.0 violators 0 hold wns 4.7 tns 0.0 violators 0
    flat FF shift: setup wns 7546.0 tns 0.0 violators 0 hold wns 4.7 tns 0.0 violators 0
    flat_timing: bad case spef failed as expected
    flat_timing: bad case black_box failed as expected
    targets: all passed
    targets: bad case failed as expected

The four-state check ran on the patched copy's design list. The gate-enable report on the
ECO's final database has its sixteen rows (eight gates at SS and FF), each enable register
clocked after its gate, with setup at least +478.8 ps at SS and hold at least +154.4 ps at
FF; its bad case failed as it must.

The changed paths
-----------------

CTRL bit 0's register (``cfg_clk``) to the eight enable registers (``core_clk``), slack in
ps, functional mode, from ``make gating-paths`` on rebuild-1's final database and on the
ECO's:

============================== ============== ============== ============== ==============
register                        SS setup       SS hold        FF setup       FF hold
============================== ============== ============== ============== ==============
``port_enable[0]``              481.8 / 468.1  314.0 / 320.8  777.6 / 772.5  137.2 / 140.9
``port_enable[1]``              236.8 / 223.1  520.3 / 527.0  653.5 / 648.4  247.0 / 250.9
``port_enable[2]``              458.3 / 444.7  321.9 / 328.6  770.3 / 765.2  135.8 / 139.7
``port_enable[3]``              150.9 / 137.2  595.0 / 601.8  607.9 / 602.8  290.7 / 294.6
``landing_enable[0]``           480.1 / 466.5  305.2 / 312.0  774.7 / 769.6  127.7 / 131.6
``landing_enable[1]``           256.0 / 242.4  494.7 / 501.4  660.9 / 655.9  230.9 / 234.8
``landing_enable[2]``           477.6 / 464.0  302.7 / 309.4  781.2 / 776.1  120.7 / 124.7
``landing_enable[3]``           188.6 / 175.0  539.6 / 546.3  624.2 / 619.1  263.1 / 267.0
============================== ============== ============== ============== ==============

(rebuild-1 / ECO.) The inverter costs 13.6 to 13.7 ps of setup at SS and about 5 ps at FF,
and adds 6.7 to 6.8 ps of hold at SS and about 4 ps at FF. The worst path of each mode is not on these paths: functional SS
setup +35.8 ps and hold +6.6 ps, FF hold +4.7 ps; shift SS hold +4.9 ps and FF +4.7 ps
(the report's own timing, extracted).

Power at the workload, TT: 167.47 mW with ``gating_enable`` set first (the ECO
configuration's sign-off run) and 167.75 mW with the gates held open
(``make power-gates-open``).

A fault found in a bad case
---------------------------

``make release-proof-bad`` passed the changed DEF here. Its ``awk`` looked for component
lines starting with ``-``, but the DEF indents them, so no cell moved; the bad case had
only ever failed on its changed routing-stage figure and, where the record holds the
release's hash, on the DEF itself. With a record that matches the database it passed.
Commit f9610ab matches the indented line, moves the first placed cell by one site and
also requires the top's DEF to be named; run again in this clone it failed as it must:

::

    RELEASE-FAIL maradi_opn: final DEF 26ce7a18...95bb, the release's 2dc77ebd...3df4
    RELEASE-FAIL maradi_opn: first differing stage route
    release_proof: bad case failed as expected

After the sessions' shared procedures moved into ``flow/maradi_opn/gating_enable_lib.tcl``
(commit 21898ef), ``make eco-release gating-ndr-bad`` in the same clone made the ECO again in
3 minutes: the same summary, the same final DEF (60239497...cbcc8), and the bad case failed.

Not done
--------

- The whole ``make signoff`` was not run: release 1.0's two sign-off runs and checks are
  rebuild-1's, and the ECO's sign-off and checks ran as separate make commands, since
  ``signoff-eco`` waits on ``signoff-top``, which fails on rebuild-1's slew pin.
- None of this is a release: the start is rebuild-1's database, which is not release 1.0's,
  and the record was changed in the clone only.
