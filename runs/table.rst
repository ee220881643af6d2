Runs
====

Placement runs are at SS with ideal clocks and parasitics estimated from placement, on
``THREADS=8``, and their hold is the worst hold slack before any hold repair. Clock-tree and
back-end runs have propagated clocks, SS and FF loaded together, and hold after repair, on
the thread count that their record gives. WNS is the worst setup slack at SS, positive where
timing is met. Overflow is the final overflow of global placement, or of global routing
where the run routed. The area is the design area, which at the top includes the four
partitions and the eight SRAMs, and the top's utilization is that of its spine rows.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - link_depth
     - ``opn_port``
     - synthesis at five depths
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - none
   * - verification-1
     - both
     - bench, coverage and mutants
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - none
   * - place-port-1
     - ``opn_port``
     - placement
     - +109.4
     - 0
     - -6.72
     - not kept
     - not routed
     - 3,796
     - 51%
   * - place-port-2
     - ``opn_port``
     - placement
     - +116.8
     - 0
     - -6.68
     - 0.0986
     - not routed
     - 3,783
     - 58%
   * - place-top-1
     - ``maradi_opn``
     - placement
     - +68.5
     - 0
     - -8.36
     - 0.0989
     - not routed
     - 36,058
     - 50.4%
   * - place-port-3
     - ``opn_port``
     - global placement, placement failed (EST-0104)
     - +110.6 after global placement
     - 0
     - not timed
     - 0.1000
     - not routed
     - none
     - none
   * - place-port-4
     - ``opn_port``
     - placement
     - +109.0
     - 0
     - -6.73
     - 0.1000
     - not routed
     - 3,783
     - 58%
   * - place-top-2
     - ``maradi_opn``
     - stopped in global placement
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
     - none
   * - place-port-5
     - ``opn_port``
     - placement, scan, views
     - +109.0
     - 0
     - -6.73
     - 0.1000
     - not routed
     - 3,783
     - 58%
   * - place-top-3
     - ``maradi_opn``
     - placement, scan
     - +55.9
     - 0
     - -8.42
     - 0.0996
     - not routed
     - 36,083
     - 50.6%
   * - trunk-1
     - ``maradi_opn``
     - clock tree (on partition views written by hand from its tree)
     - +33.6
     - 0
     - +7.3 at FF
     - none
     - not routed
     - 36,319
     - 80.7% of the core, macros included
   * - backend-port-1
     - ``opn_port``
     - GDS and full sign-off (on the partition before place-port-5)
     - +101.5
     - 0
     - +7.1 at FF
     - 0
     - 0
     - 3,864
     - 59.4%
   * - backend-port-2
     - ``opn_port``
     - GDS and full sign-off
     - +28.2
     - 0
     - +8.2 at FF
     - 0
     - 0
     - 3,890
     - 59.4%
   * - backend-port-3
     - ``opn_port``
     - GDS and full sign-off
     - +86.2
     - 0
     - +11.0 at FF
     - 0
     - 0
     - 3,873
     - 59.6%
   * - backend-top-1
     - ``maradi_opn``
     - detailed routing, stopped after pass 5 with 8,069 violations
     - +69.3
     - 0
     - +4.5 at SS, +6.9 at FF (global route)
     - 0
     - 8,069 (router)
     - 36,401
     - 81.1% of the core, macros included
   * - backend-top-2 (first route)
     - ``maradi_opn``
     - detailed routing on upright SRAMs, stopped after pass 11 with 89 violations
     - +3.0
     - 0
     - +10.5 at SS, +6.9 at FF (global route)
     - 0
     - 89 (router)
     - 36,403
     - 81.1% of the core, macros included
   * - backend-top-2
     - ``maradi_opn``
     - GDS and two full sign-off runs: SIGNOFF FAIL, then SIGNOFF OPEN on port buffers, hold in shift (-4.6 ps at SS) and IR (1.48%)
     - +22.1 (sign-off), +25.4 (final stage)
     - 0
     - -4.6 in shift at SS (sign-off); +10.9 at SS, +3.2 at FF (final stage)
     - 0
     - 0 (router); drc passed on its sampled windows
     - 36,403
     - 81.1% of the core, macros included
   * - grid-trial-1
     - ``maradi_opn``
     - static drop of twelve grid variants on the floorplan, SRAM current alone
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 45,854 (die)
     - none
   * - backend-port-4
     - ``opn_port``
     - shift hold stage, routing, GDS and full sign-off: SIGNOFF PASS
     - +85.2 (sign-off), +86.4 (final stage)
     - 0
     - +12.3 at FF (sign-off, both modes); +39.2 at SS, +12.1 at FF (final stage)
     - 0
     - 0 (router), 0 (deck)
     - 3,873
     - 59.6%
   * - backend-top-3
     - ``maradi_opn``
     - routed with port buffers, shift hold stage and the new grid; ECO in progress, no sign-off
     - +9.4 (placed), +19.5 (global route)
     - 0
     - -25.9 in shift (routed, extracted, before ECO); +11.4 at SS, +7.1 at FF (global route)
     - 0
     - 0 (router)
     - 36,465
     - 81.3% of the core, macros included
   * - backend-port-5
     - ``opn_port``
     - rebuilt from an empty build folder, signed off (SIGNOFF PASS)
     - +79.6 (sign-off)
     - 0
     - +11.6 at FF (sign-off)
     - 0
     - 0
     - 3,874
     - 59.6%
   * - backend-top-4
     - ``maradi_opn``
     - one reset mask per cluster; routed, ECO, signed off with 8 unbuffered scan ports
     - +70.0 (placed), +30.3 (sign-off)
     - 0
     - +0.7 in shift at SS, +4.4 at FF (sign-off)
     - 0
     - 0
     - 36,432
     - 81.2% of the core, macros included
   * - backend-top-5
     - ``maradi_opn``
     - every port buffered; routed, shift ECO routed once the avoid list's cells lost their wires, GDS; sign-off failed on one register's clock slew (72 ps at TT)
     - +67.5 (sign-off)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 36,407 (final)
     - 81.1% of the core, macros included
   * - backend-top-6
     - ``maradi_opn``
     - stranded register moved to a leaf; GDS; SIGNOFF PASS (not recorded)
     - +50.8 (sign-off)
     - 0
     - +5.7 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 36,406 (final)
     - 81.1% of the core, macros included
   * - release-1.0
     - ``opn_port``
     - clean ``make signoff`` from an empty build folder; SIGNOFF PASS, recorded
     - +85.2 (sign-off)
     - 0
     - +12.3 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 3,896 (final)
     - 59.6%
   * - release-1.0
     - ``maradi_opn``
     - clean ``make signoff`` from an empty build folder; SIGNOFF PASS, recorded; ``make handoff``
     - +27.8 (sign-off)
     - 0
     - +5.5 at TT (sign-off)
     - 0
     - 0 (sign-off)
     - 36,408 (final)
     - 81.1% of the core, macros included
   * - rebuild-1
     - ``opn_port``
     - clean ``make signoff`` of 8dfadad; SIGNOFF PASS; final DEF equals the release's
     - +85.2 (sign-off)
     - 0
     - +12.3 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 6,954.1 (die)
     - 59.6%
   * - rebuild-1
     - ``maradi_opn``
     - same run; SIGNOFF FAIL on ``electrical`` (one pin, 3.2 ps of slew); final DEF differs
       from the release's from the routing stage on
     - +30.8 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 45,854 (die)
     - 81.1% of the core, macros included
   * - eco-trial-1
     - ``maradi_opn``
     - release 1.1 ECO script on rebuild-1's final database, outside make; final stage,
       stream and the ECO configuration's sign-off run, not recorded
     - +35.7 (final stage)
     - 0
     - +5.0 at SS, +4.9 at FF (final stage)
     - 0
     - 0 (ECO route)
     - 45,854 (die)
     - 81.1% of the core, macros included
   * - eco-trial-2
     - ``maradi_opn``
     - as eco-trial-1 with every filler out for the router; 0 faults in the router's first
       pass, 38 nets still rerouted
     - +35.7 (final stage)
     - 0
     - +5.0 at SS, +4.9 at FF (final stage)
     - 0
     - 0 (ECO route)
     - 45,854 (die)
     - 81.1% of the core, macros included
   * - eco-trial-3
     - ``maradi_opn``
     - release 1.1 ECO on rebuild-1's final database, outside make: the two touched nets
       routed with every other wire held (2 nets rerouted, 38 before); final stage, stream
       and the ECO configuration's sign-off run, not recorded
     - +35.8 (final stage), +30.8 (sign-off)
     - 0
     - +6.6 at SS, +4.7 at FF (final stage); +4.7 (sign-off)
     - 0
     - 0 (ECO route)
     - 45,854 (die)
     - 81.1% of the core, macros included
   * - eco-trial-4
     - ``maradi_opn``
     - the release 1.1 chain through make on a copy of rebuild-1's build, with the top's
       hash changed in that clone only: ECO, sign-off run, release checks, changed paths,
       power with the gates open, hand-off; not a release
     - +30.8 (sign-off), +30.6 (flat)
     - 0
     - +4.7 (sign-off), +4.7 (flat, FF)
     - 0
     - 0 (ECO route)
     - 45,854 (die)
     - 81.1% of the core, macros included
   * - slew-eco-1
     - ``maradi_opn``
     - the functional routed ECO in rounds on rebuild-1's shift-ECO database (2 rounds),
       final stage and sign-off of both levels, not recorded; SIGNOFF PASS
     - +30.9 (sign-off)
     - 0
     - +4.7 at FF (sign-off)
     - 0
     - 0 (ECO route)
     - 45,854 (die)
     - 81.1% of the core, macros included
   * - base-gate-1
     - ``maradi_opn``
     - ``make -k signoff`` of e999bc7 on rebuild-1's build: the top's sign-off failed
       (``electrical``), every base check ran, and make stopped at ``base-ready`` before the
       ECO; the proof against release 1.0's record stopped at the routing stage
     - +30.8 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 45,854 (die)
     - 81.1% of the core, macros included
   * - eco-record-1
     - ``maradi_opn_eco``
     - the ECO on slew-eco-1's signed-off base and its sign-off run with ``--record``;
       SIGNOFF PASS; the configuration's rows of ``runs/signoff.csv``
     - +30.9 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0 (ECO route)
     - 45,854 (die)
     - 81.1% of the core, macros included
   * - release-run-1
     - ``opn_port``
     - clean ``make -k signoff RECORD=--release`` of 1ccdbe0; SIGNOFF PASS; final DEF equals
       release 1.0's; not a release (a bad case of the base failed for want of a fault)
     - +85.2 (sign-off)
     - 0
     - +12.3 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 6,954.1 (die)
     - 59.6%
   * - release-run-1
     - ``maradi_opn``
     - same run; SIGNOFF PASS; final DEF equals release 1.0's; the rounds of the routed ECO
       ended in the second with nothing to mend
     - +27.8 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 (sign-off)
     - 45,854 (die)
     - 81.1% of the core, macros included
   * - eco-guide-1
     - ``maradi_opn``
     - the base from an empty folder on this machine (the top's routing a third result) and
       its sign-off, SIGNOFF PASS; the base's scripts passed; not a release
     - +37.7 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 (sign-off)
     - 45,854 (die)
     - 81.1% of the core, macros included
   * - eco-guide-1
     - ``maradi_opn_eco``
     - release 1.1's ECO on that base with the touched nets routed inside one guide each and
       the router's rules checked on the spliced wires; SIGNOFF PASS with ``record``; not a
       release
     - +43.4 (final stage), +37.7 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 (sign-off)
     - 45,854 (die)
     - 81.1% of the core, macros included

Each run that decided something has a record of its own, named after the run. place-top-2
has none, since it was stopped before any figure came out.
