rebuild-1: release 1.0 rebuilt on this machine, the top differs from the release
================================================================================

``make -k signoff RECORD=--record`` from a fresh clone of commit 8dfadad with an empty
build folder, on the Makefile's pinned thread counts, started 14:56 and ended about 17:55
(UTC, 2026-12-24). Commit 8dfadad changes only documents and records against the
release-1.0 tag (d4de331), so every stage had the release's inputs. The clone stood outside
the project's folder, so ``lock`` was not applicable in both sign-off runs.

The rebuild was made so that release 1.1's ECO could start from the release-1.0 database
and so that the proof of that start (design review DR-20) could record each level's final
DEF. The partition repeated the release. The top did not.

Final DEFs
----------

============== ===================== ===================== =======================
level          release run           rebuild-1             equal
============== ===================== ===================== =======================
``opn_port``   ``9e6cc043...3304``   ``9e6cc043...3304``   yes (all 64 digits of
                                                           rebuild-1 kept)
``maradi_opn`` ``35a062cf...25dd``   ``2dc77ebd...3df4``   no
============== ===================== ===================== =======================

The release run's hashes come from a clean ``make -k signoff`` of 8dfadad on another
machine, which repeated the release's figures; only their first and last digits are kept.
``flow/release-1.0.figures`` holds the partition's full hash, the release's top hash in that
short form, and every stage's summary lines from rebuild-1.

Where the top parts
-------------------

Every stage up to the clock tree gave the release record's figures (clock stage +34.3 ps
setup, +10.8 ps and +9.0 ps hold). The routing stage is the first to differ:

=================================== ========================== ==========================
figure                              release-1.0 (its record)   rebuild-1
=================================== ========================== ==========================
global route, repaired, SS setup    +23.3 ps                   +22.2 ps
hold after that repair, SS and FF   +12.6 ps, +7.0 ps          +12.6 ps, +7.1 ps
shift ECO                           19 cells, -25.9 ps before  20 cells, -27.3 ps before
final, SS setup and hold            +32.0 ps, +5.9 ps          +35.8 ps, +6.6 ps
final cells                         45,998                     46,004
=================================== ========================== ==========================

::

    route-global SS: setup wns 22.6 tns 0.0 hold wns -9.3 tns -9.3
    route-repair SS: setup wns 22.2 tns 0.0 hold wns 12.6 tns 0.0
    route-repair FF: setup wns 281.4 tns 0.0 hold wns 7.1 tns 0.0

The release run's route log is not kept, so its global-route figures before the repair are
not known and the two logs could not be compared line by line.

We looked for an input or count of this machine's that the flow leaves free:

- The routing stage run again from rebuild-1's ``grid.odb`` at 12 threads gave the same
  global-route and repaired figures, to the last digit.
- Run again with the process held to 8 CPUs and to 4 CPUs (``taskset``), still at 12
  threads, it gave the same figures, so no thread count that follows the CPUs the process
  may use is behind it.
- The partition, whose flow uses the same global route, repair and router at 8 threads,
  repeated the release's DEF exactly on this machine.

No cause was found. The tool's arithmetic on another machine remains possible, but it is
not shown, since only one of the two logs exists.

Sign-off and scripts
--------------------

::

    SIGNOFF PASS opn_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL maradi_opn (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FAIL  electrical   11 of 13 items passed, 307 s
            fail slew/func/SS: 1 pins over; worst _42482_/Y 0.3232 ns (at most 0.32)

The top's setup slack was +30.8 ps and its hold slack +4.7 ps, against the release's
+27.8 ps and +5.5 ps; power 167.3 mW and drop 0.58% were the release's. The functional
ECO session mended one of two slew misses and left this pin over its limit, where the
release's sign-off found none. Every project script passed on rebuild-1's databases: flat timing (SS func +30.6 ps
setup and +6.6 ps hold, FF func +4.7 ps hold), scan shift through all fourteen chains, the
gate-enable checks, the four-state check and every target (gating 94.1%, skew 56.9 ps at
SS), each bad case failing as it must.

More tries at the routing stage
-------------------------------

Later the same day, on this machine, the first part of the routing stage (global route,
estimate, repair and the second global route, everything of ``flow/lib/route.tcl`` before
detailed routing) ran again from rebuild-1's ``grid.odb`` at 12 threads, each time with one
input of the machine changed:

============================================== =================================================
changed                                         route-global SS / route-repair SS
============================================== =================================================
nothing (the clone's own folder)                +22.6 / +22.2 ps
another folder (``/work/rt``, path length)      +22.6 / +22.2 ps
the project's own folder, the database by an    +22.6 / +22.2 ps
absolute path
an empty environment but for ``PATH``, the      +22.6 / +22.2 ps
kit's two variables, ``HOME`` unset and 3,000
padding characters
8, 16 and 32 processors reported to the tool    +22.6 / +22.2 ps (8 processors: the tool ran at
(a preloaded ``get_nprocs`` and ``sysconf``)    8 threads, capping the 12 asked for)
============================================== =================================================

The total global-route wire length was 483,478 um in every try. Neither the folder, the
environment, nor the processor count that the tool reads moves the stage; earlier tries had
changed the thread count and the processors the process may use. This machine is an AMD
EPYC of family 25 (AVX2 and FMA, no AVX-512) under KVM, booted at 14:54 that day with the
same tool images as before; the release run was made on the machine that stood before it.
With only this machine's log, the difference is put down to the other machine, without
proof: the release run's route log and intermediate databases no longer exist, so the two
logs cannot be compared. One thing the tries did show: on a machine with fewer than twelve
processors the routing stage runs at fewer threads than the Makefile pins (OpenROAD caps
the count it is given). The first part of the stage still gave the same figures at 8; the
detailed router at fewer threads was not tried.

What follows
------------

rebuild-1's top is not the released database and is not signed off, so release 1.1 cannot
start from it. ``make release-proof`` fails on it and names the top, and ``make signoff``
stops there before the ECO, as design review DR-20 requires:

::

    release proof: opn_port final DEF 9e6cc043...3304 equals the recorded one
    RELEASE-FAIL maradi_opn: final DEF 2dc77ebd...3df4, recorded 35a062cf...25dd
    RELEASE-FAIL maradi_opn: every stage's figures equal the recorded ones

The ECO script was tried on rebuild-1's database all the same, outside make, to find its
faults before a release run (eco-trial-1).
