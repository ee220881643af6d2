Integration notes
=================

These notes are for the engineers who place Maradi-OPN in the core and build the clusters
around it. The port-level behaviour is in the interface note. What follows are the rules that
the surrounding logic must keep, and the facts that it must allow for.

Outline and pins
----------------

The block is 302.724 um by 151.470 um (45,854 um2), with the four partitions in its corners
and the spine between them. Each cluster's ports stand on the outer edge over its own
partition, 332 pins in the cluster pin order: clusters 0 and 1 on the north edge, 2 and 3
on the south edge. The order runs west to east for clusters 0 and 2 and east to west for
clusters 1 and 3, whose partitions are mirrored. The clocks, resets, test, scan and
AXI ports stand on the west edge, the clocks nearest the southwest corner. ``make handoff``
writes each cluster's pins with layer and coordinates from the final DEF.

Clusters
--------

- **Credits.** Each cluster keeps three send-queue credit counters, one per remote cluster.
  ``credit_cN_return`` bit 0 is the credit for cluster ``N XOR 1``, bit 1 for ``N XOR 2`` and
  bit 2 for ``N XOR 3``. For cluster 1 that is clusters 0, 3 and 2, in bit order.
- **Reset.** ``core_rst_n`` must also reset the clusters' credit counters to zero, and the
  counters must be counting by cycle ``e+4``, the first initial credit (``e`` is the first
  edge at which the block samples ``core_rst_n`` high). A cluster that is reset on its own
  must not send again until the block has been reset too, since its counters would no longer
  match the block's queues.
- **Lookahead.** Once gating is enabled, ``copy_cN_lookahead`` must be high in the cycle
  before every cycle with a copy valid. A copy without it may then be lost, and sets
  ``ERROR.gate_cN``. A lost copy never returns its credit, so its cluster holds one credit
  fewer on that link until the next core reset. Before gating is enabled the lookahead is not
  needed (release 1.1, below).
- **Depth.** The clusters never need ``LINK_DEPTH``, since they learn it from the initial
  credits. It is readable in ``PARAM`` for software.

Register-file writes and wakeups
--------------------------------

- A grant in cycle ``g`` permits one write in cycle ``g+2``. Grants are not saved: a grant
  that finds its bank with nothing ready is lost, and the scheduler may simply grant again.
- **Wakeup before write (DR-13).** A wakeup leaves the block when its copy lands, and the
  register-file write of that copy follows at least 4 cycles later, or later still when grants
  are withheld. A consumer woken by the tag must not read the register file for that tag
  until the write has been seen. The scheduler must either delay the consumer's register read
  by the write, or bypass the value from ``rf_write_cN_value``.

Clocks and timing
-----------------

- ``cfg_clk`` must be ``core_clk`` divided by two in the chip's clock controller, rising edges
  aligned. The block times both crossings as synchronous paths.
- **Port budgets (DR-15).** Every input and output delay of the block counts from the mean
  arrival of ``core_clk`` (or ``cfg_clk``) at the block's own registers, and not from the clock
  pin. The flip-flops in the clusters that launch and capture these signals must be clocked
  at the block's mean insertion delay, at every corner, within the skew budget. The block's
  mean insertion delay per corner is given in the clock report. In release-1.0 the
  mean arrival of ``core_clk`` at the block's own registers was 463 ps at SS, 347 ps at
  TT and 281 ps at FF, and that of ``cfg_clk`` 532 ps, 383 ps and 296 ps (sign-off,
  extracted).
- Every port is specified for a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.
- Every connected top port has a buffer of its own on the spine row nearest its pin
  (inputs ``BUFx4_ASAP7_75t_R``, outputs ``BUFx6f_ASAP7_75t_R``, clock inputs
  ``BUFx4_ASAP7_75t_L``), up to 53 um from the pin for the cluster ports, whose pins stand
  over the partitions. The wire between a port and its buffer carries no other cell.

Supplies and static drop
------------------------

- The supply pins are the top's M7 straps, VDD and VSS, 0.288 um wide, in pairs 0.384 um
  apart, every 5.4 um across the whole die and over its full height. The chip's grid must
  reach every one of them from M8; the block meets its share of the drop only with each pin
  at the supply.
- The drop is shared 1% to the top and 1% to the partitions, 2% added, of 0.7 V. The
  chip's own grid up to the pins is outside that share. The measured drops of the signed-off
  run are in the README's targets table, with its run.
- Measured static drop, with every M7 pin held at the supply: the top 0.58% on VDD and
  0.56% on VSS, the partition 0.13% and 0.12%, 0.71% and 0.68% added (release-1.0, both
  levels' sign-off runs; release-run-1 gave the same). The worst spots are SRAMs on the spine's centre line.
- The block draws 167.3 mW at TT on the bench's sustained workload, the four partitions
  14.46 mW each of it (release-1.0; release-run-1 gave the same). The SRAM has a typical view only, so power and drop
  are estimates.
- Release 1.1 at the same workload drew 167.47 mW with gating enabled and 167.75 mW with
  every gate held open, as before software sets ``gating_enable`` (eco-trial-4, the ECO on
  a rebuild of release 1.0 that is not the released database; eco-trial-1 gave 167.5 mW
  and 167.75 mW). The workload keeps every
  region busy, so gating saves little there; an idle block saves the clock power of
  its gated branches.
- The grid was sized from the current (specification, Supplies): each SRAM draws about
  14.5 mA from an outline 8.4 um wide, which set the M7 pitch and the SRAMs' own M5 straps.

Gating bring-up
---------------

Release 1.1 holds every regional gate open from ``cfg_rst_n`` until software writes 1 to
``CTRL`` bit 0 (``gating_enable``), so no copy depends on the clusters' lookahead before
software has brought it up. The step is one ``CTRL`` write of 0x1, or 0x3 with the counters
on. The gates follow the lookahead from the second ``core_clk`` edge after the edge at which
the write takes effect. Any other ``CTRL`` write that leaves bit 0 at 0, such as 0x2, keeps
the gates open. A cfg reset clears the bit again.

In release 1.0 the same bit was ``gate_override``: 0 after reset with gating on, and 1 held
every gate open. Software written for release 1.0 that never set the bit therefore runs a
release 1.1 block with its gates held open, which costs clock power but loses no copy.

Hand-off
--------

``make handoff``, after ``make signoff``, collects into ``build/maradi_opn_eco/handoff`` (release
1.1, from the ECO's database) or, with ``RELEASE=1.0.1``, into ``build/handoff`` (the base) the block's GDS
(with the partition's GDS merged in; each SRAM is an empty cell, since the kit gives
``fakeregfile_64x64`` as LEF and Liberty only), the LEF and Liberty views of both levels at
SS, TT and FF, the final netlists, the SPEF of both levels, the constraints of both modes
for both levels at each corner with every port budget a plain number counted from the clock
port, the clock reports (``core_clk`` of both levels, ``cfg_clk`` of the top) and the
gate-enable report, and each cluster's pin order with layer and coordinates. ``MANIFEST.tsv``
names the release, the base it was built on, the run and the commit of every file, and marks as
estimates the views that rest on the SRAM's typical-only model. A hand-off needs the pass
markers of what it hands off, and one built on a base that is not a release says so in its
release column. Release 1.0's views are made only at its own commit (d4de331); release 1.0.1
has the same ports, pins, views' kinds and constraints, from a rebuilt layout. In
release-run-1, which was not a release, that layout equalled release 1.0's at both levels
(the same final DEFs).

Resets
------

- Both resets are asynchronous inputs and may be asserted at any time. Each must be held low
  for at least two cycles of its clock.
- During a core reset the block drives no credit, wakeup or register-file write, and ignores
  copies. Copies in flight and landed but unwritten are lost.
- During a cfg reset alone, traffic continues. The register block answers nothing, and
  ``CTRL`` returns to 0: counters stopped, and in release 1.1 every gate held open (in
  release 1.0, gating on). Software enables gating again after the reset.
- During a core reset alone, the register block answers SLVERR to the core registers.

Scan
----

There are twelve chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 run through the
partitions (chains ``2N`` and ``2N+1`` through partition N), and chains 8 to 11 through the
top's own flip-flops. ``test_mode`` selects ``scan_clk`` at both clock roots and holds every
regional gate open. The reset synchronizers' flip-flops are not on any chain.
