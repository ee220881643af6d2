backend-top-3: port buffers, shift hold, the grid from its current
==================================================================

This run took ``maradi_opn`` through ``make final-top`` on the partition of backend-port-4
and its final views, with every thread count pinned in the Makefile: floorplan, placement and
scan on 8 threads, the clock and shift-hold stages on 4, routing on 12, the ECO and final
stages on 8. It answers the three misses of backend-top-2's sign-off run at their causes.

Changes
-------

- **Port buffers.** The floorplan puts a buffer on every port that meets a standard cell,
  797 in all, fixed on the spine row nearest its pin before placement and kept from the
  repairs (``dont_touch``), so that placement, timing repair, the tree and routing see them.
  The trial post-route ECO of backend-top-2 (``flow/lib/port_eco.tcl``) is deleted.
- **Hold in shift mode.** A stage of its own after the clock stage reads the clock stage's
  database with the shift constraints and repairs hold (``flow/lib/hold_shift.tcl``), at both
  levels. An ECO stage on the routed database (``flow/lib/route_eco.tcl``) reads both modes
  with extracted parasitics and mends what still misses.
- **Shift mode's gated registers.** The kit's ICG cells carry the condition
  ``(ENA) + (!ENA * SE)`` on their CLK-to-GCLK arcs; OpenSTA reads it as false with SE held at
  1, so in every shift session of the flow (and in flat timing) the registers behind the
  regional gates had no clock. The top's sessions and flat timing now read copies of the
  sequential Liberty without that condition (``flow/lib/icg_liberty.sh``, 10 arcs a file).
- **Grid.** M7 supply pins every 5.4 um (were 10.8) and M5 straps every 0.768 um over each
  SRAM (were 2.976), from grid-trial-1; the derivation is in the specification, Supplies.

What went wrong on the way
--------------------------

Four attempts stopped before the routed database, each at a cause that the next one fixed:

- The clock stage stopped in the trunk: ``FLOW-FAIL trunk: no free site for
  u_gate_port3.u_icg near 227.58 51.235``. The port buffers fill the spine row under the
  cluster pins, where a partition's gate wants its tap; ``fix_at`` now tries the eight
  nearest rows.
- CI's scan-shift run on the placed netlist met a combinational loop (Verilator
  ``UNOPTFLAT`` on ``port_net_axi_rdata_*``): an output port moved onto a new net was written
  as an assignment back onto its old net, which bears the port's name. The port now keeps
  its net, and the driver moves to the new one.
- Hold repair in the clock stage stopped with ``[ERROR RSZ-3009] insert_buffer failed on
  drvr_pin 'rf_grant_c3[1]'``: it tried to buffer a port's net, whose only load is the
  ``dont_touch`` port buffer. The clock stage now keeps the 2,391 port nets from the
  repairs. A first try marked the supply nets too and left 6,218 supply pins open
  (``ODB-0379 VDD is marked do not touch``); only signal and clock nets are marked now.
- The ECO stage crashed with SIGSEGV twice as detailed routing started, once on the old
  routed database of backend-top-2 and once on this one, each after ``extract_parasitics``
  in the same session. Extraction now runs in a session of its own, which writes the SPEF
  that the repair session reads.

Stages
------

All on the make targets named above; slack in ps.

======================= ============== =================== ===================================
stage                    setup SS       hold                note
======================= ============== =================== ===================================
placement, ideal clocks  +9.4           -8.4 (before any    worst: reset synchronizer to
                                        hold repair)        ``wakeup_c0_valid[0]``
clock stage              +4.9           +9.7 SS, +8.2 FF    2,466 hold buffers, 564 tree
                                                            buffers
shift hold stage         (10 ns)        +8.2 -> +10.1 in    31 hold buffers; the gated
                                        shift               registers are clocked now
global route             -39.7          -9.5 SS, -12.2 FF   before repair
global route, repaired   +19.5          +11.4 SS, +7.1 FF   439 more hold buffers
detailed route           (as above)                         16,066 -> 1,082 -> 28 -> 1 -> 0
                                                            violations, 37 min on 12 threads
ECO, shift (extracted)   (10 ns)        -25.9 in shift      14 endpoints; 13 hold buffers
======================= ============== =================== ===================================

The routed database misses hold in shift by 25.9 ps at 14 endpoints with extracted
parasitics, after the routing stage's functional repair; the shift-hold stage had left
+10.1 ps with placement parasitics. The placement estimate of the port wires, which run
some 50 um from the north and south pins over the partitions to the spine, is the likely
gap; the worst paths have not yet been read.

Flat timing against sign-off
----------------------------

backend-top-2's sign-off run read -4.6 ps of hold in shift at SS, from ``axi_awaddr[2]`` to
``u_regs.snapshot_toggle``; flat timing on the same layout read +2.2 ps, on another path.
Read end to end, the two reports of the ``axi_awaddr[2]`` path agree to 0.1 ps on the data
path (105.0 ps) and on the capturing clock (532.7 ps); they differ only in the register that
the port budget counts from: sign-off's ``u_landing1.prefetch_value[0][102]``, at 420.3 ps,
and flat timing's ``u_counters.count[1][66]``, at 430.3 ps. Flat timing saw only the 1,763
ungated registers in shift, since the kit's ICG condition left every gated one unclocked
(above); with the sequential copies it saw the partitions' registers as well and chose one
inside ``u_port0``. Flat timing was the analysis in error. It now reads the copies and draws
the port budgets on the top's own 8,951 registers, as sign-off does with the partitions and
SRAMs as macros. Run by hand on backend-top-2's final netlists and SPEF (``CORNER=SS
MODE=shift``), it then read hold -4.6 ps at 3 endpoints, 8.9 ps in all, referenced to
``u_landing1.prefetch_value[0][102]``: sign-off's figures exactly. The bad cases of flat
timing have not been rerun on backend-top-3, whose final stage had not run when this was
written.

State and what is left
----------------------

At the time of writing, the ECO stage was routing its 13 shift-mode hold buffers, with 149
violations left at 90% of its first pass and one ``[ERROR DRT-1231] Pin
u_landing2.rf_write_value\[25\]$_DFFE_PP_/SE does not have access point`` on a net it had not
touched; the
functional ECO, the final stage, the GDS and the sign-off run of this layout had not run.
The IR figure of the new grid, the port-buffer check and the shift hold at sign-off are
therefore still unmeasured on this layout. Left alone: the reset synchronizer's single
output flop, which masks every cluster output, stays the worst placed path (+9.4 ps); one
mask flop per cluster group beside its ports is an RTL change that was not made in this run.
