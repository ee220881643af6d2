base-gate-1: make -k signoff on a base that fails, and the proof on rebuild-1
=============================================================================

``make -k signoff`` of commit e999bc7, without ``RECORD``, in a clone outside the project's
folder with a copy of rebuild-1's build. The stage stamps that e999bc7 changed (the routed
ECO's, the strap trim's and the clock-gate Liberty copies') were written each in a make run
of its own and every built file then touched (``make -t``), so that make took rebuild-1's
databases as built: the base is rebuild-1's, whose top fails ``electrical``. Not a release.

The base failed, and nothing was built on it
--------------------------------------------

::

    SIGNOFF PASS opn_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL maradi_opn (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults
    make: *** [flow/base.mk:381: signoff-top] Error 1
    ...
    base manifest: 68 files equal flow/base.sha256
    FLOW-FAIL maradi_opn has no pass marker, so nothing is built on the base
    make: *** [flow/base.mk:401: base-pass] Error 1
    make: Target 'signoff' not remade because of errors.

``build/pass`` held only ``opn_port``. Under ``-k`` make went on with every base check and
then stopped at ``base-ready``: no ECO database, final stage, GDS, sign-off run, release
check, changed-path report or power run of release 1.1 was made. What was made is the
patched copy of ``rtl/`` and ``tb/`` and its synthesis for the equivalence check, which read
neither the base nor its database, and two FORCE stamps.

The base's checks in the same run:

- ``make eco-func-bad``: the functional ECO's check alone on rebuild-1's shift-ECO database
  failed as it must, ``FLOW-FAIL eco func round 1: misses left, setup 35.9 ps, hold 3.6 ps,
  2 pins over a slew or capacitance limit (u_links.link_value[8][23]$_DFF_P_/D,
  _42482_/Y)``.
- ``make electrical-clean-bad``, ``make base-inputs-bad`` (an ECO script changed passes;
  ``flow/lib/route.tcl`` changed fails and is named), the gate-enable reports, pin order,
  scan shift of the final netlists (2 and 12 chains, every regional gate open in all
  2,841 shift cycles; release 1.0's netlist has ``gate_override``, so ``gating_enable`` was
  not held), the four-state check and the targets: each passed and its bad case failed.
- Flat timing did not start: a pattern rule for the SPEF files in ``flow/base.mk`` named a
  database that does not exist. Fixed in c1c2f54, before the release run.

The proof against release 1.0's record
--------------------------------------

The base's proof of the same commit, run by hand on rebuild-1's build against
``flow/release-1.0.figures`` (release 1.0's record), first with ``--release``, then as a
rehearsal::

    $ python3 scripts/release_proof.py proof flow/release-1.0.figures build /tmp/r release 1.0
    release proof: opn_port final DEF 9e6cc043...3304 equals the recorded one
    RELEASE-FAIL maradi_opn: final DEF 2dc77ebd92fb1d61b53cebfd1257b1d12bb9bcfd4908f7af6cd32f0d427d3df4, the record's 35a062cf...25dd
    RELEASE-FAIL maradi_opn: first differing stage route
      recorded: route-repair SS: setup wns 23.3 tns 0.0 hold wns 12.6 tns 0.0
      recorded: route SS: setup wns 23.3 tns 0.0 hold wns 12.6 tns 0.0
      rebuilt:  route-repair SS: setup wns 22.2 tns 0.0 hold wns 12.6 tns 0.0
      rebuilt:  route SS: setup wns 22.2 tns 0.0 hold wns 12.6 tns 0.0
    RELEASE-FAIL the base differs from release 1.0's record, so the ECO does not start
    (exit 1)
    $ python3 scripts/release_proof.py proof flow/release-1.0.figures build /tmp/s rehearsal 1.0
    base: rehearsal, not a release: the base differs from flow/release-1.0.figures
    (exit 0)

Release 1.0's record holds rebuild-1's stage lines except the routing stage's two SS lines,
which are the release run's, since only its first and last DEF digits and those figures of
its routing stage are known (runs/release-1.0.rst).

Not run here: the ECO and everything after it, by design, and flat timing (the fault above).
``lock`` was not applicable, the clone standing outside the project's folder.
