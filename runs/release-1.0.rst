release-1.0: both levels from an empty build folder, SIGNOFF PASS at both
=========================================================================

``make -k signoff RECORD=--record`` from a fresh clone of commit 4186a61, with build/ a
link to an empty folder, on the Makefile's pinned thread counts, then ``make handoff
HANDOFF_RUN=release-1.0`` on commit d4de331 (which changes, against 4186a61, only the
hand-off recipe, its file list and run records; no stage's inputs). The run started at
04:38 and ``make signoff`` ended at about 07:45 (UTC, 2026-12-24), with other runs sharing
the machine. Both levels' figures are in ``runs/signoff.csv``.

Sign-off
--------

::

    SIGNOFF PASS opn_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS maradi_opn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ================================ =====================================
item                             ``opn_port``                     ``maradi_opn``
=============================== ================================ =====================================
setup, worst (SS, func)          +85.2 ps, ``copy_valid[0]`` to   +27.8 ps, ``copy_c3_valid[1]`` to
                                 ``busy``                         ``u_gate_control.port_enable[3]``
hold, worst of all corners       +12.3 ps (FF), inside the        +5.5 ps (TT, func),
and modes                        inbound queue, to a scan input   ``u_counters.clear_seen`` to
                                                                  ``u_regs.snapshot_toggle/SI``
hold in shift, SS                +40.2 ps                         +8.6 ps, ``axi_wdata[1]`` to
                                                                  ``u_regs.clear_mask[1]``
clock slew at TT, worst          24.6 ps                          40.5 ps (limit 60)
static drop, VDD and VSS         0.13% and 0.12%                  0.58% at ``u_landing1.u_bank1``
                                                                  and 0.56% at ``u_landing0.u_bank1``
power at TT, workload            14.46 mW                         167.3 mW (macros 139 mW of it)
die area                         6,954.1 um2 (goal 7,000)         45,854 um2 (goal 46,000)
placed setup, ideal clocks       +101.1 ps                        +85.2 ps
=============================== ================================ =====================================

The partition repeated backend-port-4's figures exactly (+85.2 ps, +12.3 ps), not
backend-port-5's (+79.6 ps, +11.6 ps); backend-port-5's first difference was at its
routing stage and its cause was not looked for.

Top stages
----------

======================= ============== ======================= =================================
stage                    setup SS (ps)  hold (ps)               note
======================= ============== ======================= =================================
placement, ideal clocks  +85.2          +56.6 (before repair)
clock stage              +34.3          +10.8 SS, +9.0 FF       one stranded register moved to a
                                                                leaf
global route, repaired   +23.3          +12.6 SS, +7.0 FF
detailed route           (as above)     (as above)              0 violations
ECO, shift (extracted)   (7,231.6)      -25.9 before, +5.0      19 cells; routed in make's first
                                                                session, 0 violations
ECO, func (extracted)    +32.0          +1.3 before, +5.8       2 cells; 0 violations
final                    +32.0          +5.9 SS, +5.9 FF        45,998 cells, 81.1% of the core
======================= ============== ======================= =================================

The worst path, at sign-off and in flat timing alike (+27.6 ps flat): ``copy_c3_valid[1]``
arrives 430 ps after the reference arrival, through its port buffer and the wake terms
(AND2, OR2, a repair buffer, two OR5), into the enable register beside the gate. The last
OR5x1 drives 10.9 fF with a 117.5 ps slew.

Project scripts
---------------

- Flat timing across the hierarchy (``make flat-timing``): SS func setup +27.6 ps and hold
  +5.9 ps; SS shift hold +8.6 ps; FF func setup +286.0 ps and hold +5.9 ps; FF shift hold
  +5.9 ps. Both bad cases failed as they must.
- Clock report (``build/maradi_opn/final/core_clk.clock.rpt``, extracted, rising edge,
  latency midway between early and late arrival):

  ::

      region                   corner  sinks   min ps  mean ps   max ps  skew ps  slew ps
      u_core_root.u_mux        SS       1710    457.5    473.6    499.3     41.7     52.3
      u_gate_landing2.u_icg    SS       1802    454.1    463.0    507.8     53.6     67.4
      u_port3                  SS          1    471.7    480.6    489.5     17.8     28.8
      block                    SS       8922    447.4    463.4    507.8     60.4     68.0
      block                    FF       8922    271.2    281.2    309.6     38.3     68.0

- Gate enables on the final database (``make gate-enables-final``): all sixteen checks
  closed, worst setup +480.2 ps (port2, SS), worst hold +154.8 ps (landing3, FF); the
  table is in the specification, Regional gates.
- Scan shift on the final netlists: all fourteen chains (two in the partition, twelve at
  the top) shifted; the four-state reset check passed and its bad case failed; the pin
  order matched the floorplan's and its bad case failed.
- Targets (``make targets``), all passed: clock gating 94.1% (27,868 of 29,631 flops),
  SLVT 0 of 145,138 cells, partition utilization 59.6%, channels 6.05 um, drop added
  0.71% VDD and 0.68% VSS, insertion 463.4 ps mean and 534.1 ps latest at SS (281.2 and
  309.6 ps at FF), skew 60.4 ps at SS and 38.3 ps at FF, ``cfg_clk`` +69.0 ps at SS and
  +14.7 ps at FF; the bad case (partition 1 moved by 20 um) failed on the channels alone.
- Hand-off (``make handoff``): 36 files in ``build/handoff`` (422 MB), nine of them marked
  as estimates for the SRAM's typical-only model; the manifest names release-1.0 and
  ``d4de331+changes`` for each, the "+changes" being the clone's ``runs/signoff.csv`` as
  ``--record`` had rewritten it. The manifest's bad case (a list naming a missing file)
  failed as it must.

Of the top's 167.3 mW, the power check counts 139.0 mW as macros: the four partitions at
their own run's 14.46 mW (57.8 mW) and the eight SRAMs at 81.1 mW, each with 5.1 mW from
its Liberty view and the 5 mW per SRAM that the limits add. The spine's own cells draw the
other 28.3 mW. This split is read from rebuild-1's power report (``power_mw`` 167.32,
``macro_power_mw`` 138.98, the SRAMs in ``power/instances.tsv``), since the release run's
report is not kept. rebuild-1 drew the same 167.3 mW.

Static drop
-----------

The worst spots are the SRAMs on the spine's centre line, as in backend-top-4:
4.04 mV (0.58%) on VDD at ``u_landing1.u_bank1.u_ram`` (218.074, 75.648) and 3.92 mV
(0.56%) on VSS at ``u_landing0.u_bank1.u_ram`` (74.164, 75.648), with every M7 pin at the
supply; the partition's worst is 0.90 mV on VDD at a port buffer on its south edge.

.. image:: images/release-1.0.png
   :width: 100%

.. image:: images/release-1.0-port.png
   :width: 60%
