eco-record-1: the ECO configuration's figures recorded
=======================================================

``signoff`` refuses ``--record`` together with ``--release`` ("CI and releases compare
figures with the record; write it in a run of your own"), and a run's ``record`` check fails
where ``runs/signoff.csv`` has no row for its configuration. Release 1.1's configuration
(``maradi_opn_eco``) had none, so its figures were recorded first, in a run of their own:
``make signoff-eco RECORD=--record`` of commit d6a9ef5 in the clone of slew-eco-1, on that
run's signed-off base (both pass markers present). Not a release.

``base-ready`` passed as a rehearsal (no record of release 1.0.1 was committed yet)::

    base manifest: 68 files equal flow/base.sha256
    base: both levels hold a pass marker for their final files
    base: rehearsal, not a release: no record of release 1.0.1 is committed, and this run has no --release

The ECO stage gave what eco-trial-3 gave on rebuild-1's database: one inverter
(``eco_gating_enable_inv``) on the sites of two fillers, the two nets ``_08082_`` and
``eco_gating_enable`` routed with 48,696 nets held, their wiring spliced back exactly, and
the closest clock shape 431 nm from the new wires (rule 36 nm). The final stage::

    final SS: setup wns 35.9 tns 0.0 hold wns 6.6 tns 0.0
    final FF: setup wns 287.6 tns 0.0 hold wns 4.7 tns 0.0
    final electrical: slew 0 capacitance 0
    final cells 46005 flops 8975 tree buffers 573 hold buffers 1649 area 36408.6 um2 utilization 81.1%

and the sign-off run::

    PASS  frozen       6 of 6 items passed, 161 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS maradi_opn_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The 17 figures it wrote are the ``maradi_opn_eco`` rows of ``runs/signoff.csv`` (commit
da8b59b): setup +30.9 ps, hold +4.7 ps, 167.47 mW, 407,319 um of wire, 43,612 synthesized
cells. The release run's ``record`` check compares with them, within 2% (2% of the period
for a slack).

The bench patch of d6a9ef5 is the one before the two core-reset edge checks (98b16fa,
2f96026). Those add bench cycles only, and the recorded bench figures (8 copies per cycle,
6 and 4 cycles, 1 copy per link) are the same with them. The project's scripts were not run
here.
