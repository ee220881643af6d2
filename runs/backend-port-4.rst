backend-port-4: the partition with hold repaired in shift mode
==============================================================

The partition's flow gained a stage between the clock stage and routing: a session of its
own that reads the clock stage's database with the shift-mode constraints and repairs hold
(``flow/lib/hold_shift.tcl``). The clock stage repairs with the functional constraints only,
so shift-mode hold was never repaired; the partition had passed sign-off in shift anyway
(backend-port-3), and the top had not (backend-top-2). This run took ``opn_port`` through
``make final-views-port`` and ``make signoff-port RECORD=--record`` on ``THREADS=8``.
Synthesis, placement, scan and the clock stage were unchanged from backend-port-3 and were
not rerun.

Stages
------

============================= =================== ================== ===============================
stage                         setup SS (ps)       hold (ps)          note
============================= =================== ================== ===============================
shift hold, before repair     7,407.8 (SS, shift) +12.9              shift constraints, placement RC
shift hold, after repair      7,407.8 (SS, shift) +14.0              12 hold buffers
route (global-route RC)       +77.7               +39.3 SS, +11.3 FF 0 routing violations
final (extracted)             +86.4               +39.2 SS, +12.1 FF 24,788 cells, 732 hold buffers
sign-off, worst of both modes +85.2               +12.3 (FF)
============================= =================== ================== ===============================

Sign-off
--------

``signoff run signoff/opn_port.toml -j 6 --record``::

    SIGNOFF PASS opn_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +85.2 ps (func, SS), hold +12.3 ps (FF, both modes), 14.46 mW, static drop 0.13% on VDD
and 0.12% on VSS, die 6,954.1 um2 (the lock's goal is 7,000 um2), 0 routing and 0 deck
violations. The figures are in ``runs/signoff.csv``. The shift-mode hold is the same as the
functional one at every corner: the partition's worst hold paths are data paths timed alike
in both modes. The final views of this run are the ones the top of backend-top-3 reads.
