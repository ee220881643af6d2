Maradi-OPN specification
========================

Maradi-OPN is the operand network between the four execution clusters of one core. Each
cluster hands its port two copies per cycle, each a 64-bit value with a 10-bit physical tag
and a 2-bit destination. The port queues them by remote cluster and sends one copy per cycle
on each of its three outbound links. The receiving port takes two of its three inbound links
per cycle, wakes its scheduler with the tags and writes the values into its landing buffer,
which drains to the cluster's register file over two write ports.

At 933.3 MHz, eight copies in and eight out per cycle is 8 x 64 x 0.9333 = 477.9 Gb/s. With
traffic spread over the links, no link carries more than one copy per cycle and no receiver
more than two, so no stage needs more than that rate.

What is seen at the ports and registers, cycle by cycle, is in the interface note. This
document gives the structure behind it, the clocks and resets, the floorplan and the sizes
and margins derived from them.

Levels and units
----------------

============ =================== ============================================================
level        module              contents
============ =================== ============================================================
partition    ``opn_port``        S1, three send queues with the link credit check at S3,
                                 three inbound queues with head registers, the two-of-three
                                 select and bank steering at R2, landing credit counters,
                                 owed-credit counters, ``busy``
top          ``maradi_opn``      four ``opn_port`` instances, twelve link stages (L1, C1),
                                 landing credit stages (LC1), four landing buffers with eight
                                 SRAMs, the register block, clock root muxes, eight regional
                                 gates with their enable registers, reset synchronizers and
                                 the reset pipeline
============ =================== ============================================================

``opn_port`` is hardened once and placed four times. It takes no parameter override, so
``LINK_DEPTH`` is a constant of ``opn_pkg`` that both levels read. ``cluster_id`` is a strap
input, tied in the top.

Module list
~~~~~~~~~~~

=========================== =====================================================================
module                      function
=========================== =====================================================================
``opn_pkg``                 constants and types
``opn_port``                the partition
``opn_send_queue``          one send queue: two writes and one read per cycle, head register
``opn_inbound_queue``       one inbound queue: one write and one read per cycle, head register
``opn_select``              the R2 round-robin pick and bank steering
``opn_landing``             one landing buffer: two banks, tag arrays, allocators, prefetch
``opn_sram_64x64``          wrapper of one ``fakeregfile_64x64``
``opn_links``               the twelve L1 and C1 stages and the eight LC1 stages
``opn_gate_control``        the eight enable registers and their terms
``opn_clock_gate``          wrapper of the kit's integrated clock gate
``opn_clock_mux``           wrapper of the root clock multiplexer
``opn_reset_sync``          two-stage reset synchronizer
``opn_regs``                AXI4-Lite register block
``opn_counters``            link counters, snapshots and error bits in the core domain
``maradi_opn``              the top
=========================== =====================================================================

Pipeline
--------

============ =========== ==============================================================
stage        where       action
============ =========== ==============================================================
S1           partition   registers both lanes, maps the destination to a relation
S2           partition   writes the copies into their send queues, lane 0 first
S3           partition   dequeues one copy per link when its link credit counter is
                         above zero, into the link output register, and returns one
                         cluster credit
L1           top         link pipeline flip-flop
R1           partition   writes the copy into its inbound queue
R2           partition   takes up to two heads, drives wakeup and landing writes,
                         returns one link credit per copy taken
C1           top         link credit pipeline flip-flop
LC1          top         landing credit pipeline flip-flop, on the ungated branch
============ =========== ==============================================================

Queues
~~~~~~

Each send queue and each inbound queue holds ``LINK_DEPTH`` entries of value and tag
(74 bits). The first entry sits in a dedicated head register, so S3 and R2 read a register
and not a memory. A copy written into an empty queue goes straight to the head register and
can leave at the next edge. A send queue takes up to two writes per cycle and drops a copy
that finds it full. An inbound queue takes one write per cycle and cannot overflow, since
its sender holds one link credit per entry.

Credit loops
~~~~~~~~~~~~

- **Link credits.** The sender holds a counter for each outbound link, ``LINK_DEPTH`` after
  reset. S3 sends when the head is valid and the counter is above zero. The receiver's R2
  returns one credit per copy taken, C1 holds it for a cycle, and the sender's counter adds
  it at the next edge. There is no bypass, so the round trip is 6 cycles.
- **Cluster credits.** Each relation has an owed-credit counter, loaded with ``LINK_DEPTH``
  at reset and raised by one for each S3 dequeue. ``credit_return`` pulses while the counter
  is above zero or a dequeue is under way, one pulse per cycle. A dequeue during the initial
  pulses therefore lengthens the train by one cycle instead of merging with a pulse.
- **Landing credits.** The partition holds a counter for each bank, 64 after reset. Each
  register-file write returns one through LC1.

The partition carries assertions that its credit counters never exceed their reset values
and never underflow, that a returned link credit is never back within fewer than 6 cycles
of its spend, and that R2 never leaves a valid head waiting while a bank with a credit is
free. With the fixed L1 and C1 stages, the last two bound the uncontended round trip to
exactly 6 cycles.

Protocol models
~~~~~~~~~~~~~~~

The credit and gating protocol is checked by two Murphi models in ``protocol/``. ``make
model`` builds each run with Debian's Rumur, runs it on 4 threads (``MODEL_THREADS``) and
gives it 300 s. A run passes only when the verifier itself reports no error. A must-fail
run passes only when the verifier exits with its expected error. A time-out or a crash
fails either kind.

The message model (``opn_messages.m``) has two senders, one receiving port and its two
banks. Every stage is a rule of its own, so any stage can lag by any number of steps and
the protocol is checked apart from its timing. It checks these properties:

- Ownership. Cluster, link and landing credits each add up to their depth, counting the
  credits held by counters, the copies in flight and the credits on their way back.
- Data and order. Every copy lands from its own link in sequence, with none lost or
  repeated, and each bank drains in landing order.
- Deadlock. From every state a state is reachable in which every credit is home, and Rumur
  stops at any state with no enabled rule.

The pipeline model (``opn_pipeline.m``) steps one ``core_clk`` cycle per rule. It has one or
two senders, the receiving partition and its landing buffer, the top's L1, C1 and LC1
stages, queues with their head registers, the link, cluster and landing counters, the
owed-credit counters, and the reset path from ``core_rst_n`` through the synchronizer and
top stage to the regional stages. Every region in the model has its gate and enable
register with the terms of the gate tables. Copies, lookaheads, grants and the reset pin
are free inputs in every cycle, within the cluster's lookahead and credit rules. On top of
the ownership and deadlock checks above, it checks these properties:

- Gating. Each cycle the model computes every region's next state as if its gate were
  open. A region behind a closed gate must already be in that state, so the gated and
  ungated designs run in lock step, and a closed gate never drops or delays a copy, a
  credit or a wakeup. A copy valid at a closed gate is an error.
- Timing. Each copy carries its age. An uncontended copy presented in cycle 0 is sent at
  edge 3 and woken in cycle 6, and a contended one is never earlier. A link credit is
  never back in under 6 cycles and is back in exactly 6 when uncontended.
- Stages. No queue or counter overflows, R2 never leaves a valid head beside a bank with a
  credit, a landing write never meets a read of the same entry, and every register-file
  write matches the grant two cycles before.

Runs
^^^^

The results below are from ``make model`` on 22 December 2026 (``MODEL_THREADS=4``). The
whole target took 4 min 35 s including the builds. A must-fail run stops at its first
error, so its state count varies with the threads.

========================== ======================================== ========= ==== ======================================
run                        configuration                            states    time verdict
========================== ======================================== ========= ==== ======================================
``messages``               2 senders, ``LINK_DEPTH`` 2, 2 entries   2,100,000 36 s no error
                           per bank
``pipeline``               1 sender, ``LINK_DEPTH`` 2, 2 entries    165,236   54 s no error
                           per bank
``pipeline_two``           2 senders, ``LINK_DEPTH`` 1, 1 entry per 108,324   41 s no error
                           bank
``pipeline_collision``     1 sender, 6 cluster credits,             135,808   77 s no error, collision covered 6,144
                           ``LINK_DEPTH`` 2, 1 entry per bank                      times
``pipeline_no_lc1``        ``pipeline`` without LC1                 4,832     0 s  receiving partition changes at a
                                                                                   closed gate
``pipeline_no_lc_term``    ``pipeline`` without the landing credit  4,180     0 s  receiving partition changes at a
                           term                                                    closed gate
``pipeline_merged_credit`` ``pipeline_collision`` with the dequeue  168       0 s  invariant "cluster credits conserved"
                           credit ORed into the initial pulses                     failed
========================== ======================================== ========= ==== ======================================

Every pipeline run lets ``core_rst_n`` fall and rise in mid-traffic.

Left out
^^^^^^^^

- Values and tags are not modelled. A copy carries a sequence number in the message model
  and an age in the pipeline model.
- The runs are far below the RTL's depths of 10 link credits and 64 entries per bank. No
  run has the 6 link credits that one copy per cycle per link needs, so throughput is left
  to the bench.
- A receiver's third inbound link and a sender's other two relations carry no traffic.
  The senders use links 0 and 2, so the round robin steps over an idle link.
- The own-cluster drop, ``dest_error``, the register block, the link counters,
  ``cfg_clk`` with its reset, scan and ``CTRL`` bit 0 (either release) are left out.
- A bank is modelled as its entry count, the read in flight and the prefetch, without SRAM
  addresses or tag arrays.
- ``pipeline_collision`` holds one entry per bank and is otherwise the full pipeline model.
  The ``pipeline`` run checks the landing side at two entries.

Decisions in the models
^^^^^^^^^^^^^^^^^^^^^^^

- The pipeline model gives the cluster credits a depth of their own (``CLUSTER_DEPTH``),
  equal to ``LINK_DEPTH`` as in the RTL unless a run sets it. The send queues take that
  many entries, because cluster credits bound them. The collision needs 5 or more (see the
  interface note, section "Credit return"). The design uses 6, so the first dequeue falls inside the
  initial pulses with one pulse still to come, and keep the link and banks small so the run
  stays near a minute.
- The collision is marked with a ``cover``. Rumur reports a cover that is never hit as an
  error, so ``pipeline_collision`` fails if the collision ever becomes unreachable. Below a
  depth of 5 the cover holds trivially.
- The ownership invariants apply only once every reset stage has released, because the
  stages clear their counters in different cycles.
- The message model counts sequence numbers from the next copy to be woken and shifts them
  at each wakeup, so one pattern of copies in flight is one state.
- An age saturates at 6 and is pinned there once the copy waits behind another. Only
  uncontended copies are timed exactly, and a contended copy is only checked not to be
  early.
- The landing buffer's grant register is left out of the closed-gate comparison, since a
  grant that reaches a closed landing-buffer gate is dropped by design.

Findings
^^^^^^^^

- **Landing credits.** Without LC1, or without the landing credit in the partition's
  enable term, a landing credit that reaches an idle receiving partition meets a closed
  gate and is lost (DR-14 of the design review). ``pipeline_no_lc1`` and
  ``pipeline_no_lc_term`` keep both cases failing. On the bench, ``test=isolated`` sends
  140 isolated copies to one receiver, more than its 128 landing credits.
- **Credit collision.** At ``LINK_DEPTH`` 2 the initial pulses end in cycle ``e+5``, before
  the first dequeue in ``e+8``, so the ``pipeline`` and ``pipeline_two`` runs cannot reach
  the collision. With six cluster credits and the dequeue credit ORed into the initial
  pulse, ``pipeline_merged_credit`` fails about ten cycles from the start. A copy accepted
  in cycle ``e+5`` or ``e+6`` is dequeued in ``e+8`` or ``e+9`` on an initial pulse, and the
  cluster is left one credit short. With the owed-credit counter described under "Credit loops",
  ``pipeline_collision`` passes. On the bench, ``test=core_reset`` releases the reset with
  traffic waiting, so the first copy is accepted in ``e+5`` inside the initial pulses at
  ``LINK_DEPTH`` 10. After the drain the bench checks that every bit has pulsed
  ``LINK_DEPTH`` times plus once per dequeue.

Partition ports
~~~~~~~~~~~~~~~

Relation-indexed buses pack relation ``r`` at index ``r-1``. Every output is a flip-flop
output, except ``scan_out`` before scan insertion.

=================== ===== === =======================================================
port                width dir meaning
=================== ===== === =======================================================
``core_clk``            1 in  the partition's gated branch
``reset_n``             1 in  synchronous reset from the top's reset stage
``cluster_id``          2 in  strap
``copy_valid``          2 in  copy lanes, valid already masked by the reset
``copy_value``        128 in
``copy_tag``           20 in
``copy_dest``           4 in
``credit_return``       3 out cluster credit pulses
``link_out_valid``      3 out S3 output, one per relation
``link_out_value``    192 out
``link_out_tag``       30 out
``link_out_credit``     3 out R2 link credit for inbound relation r
``link_in_valid``       3 in  from L1 of the sender's link
``link_in_value``     192 in
``link_in_tag``        30 in
``link_in_credit``      3 in  from C1, credit for outbound relation r
``land_valid``          2 out landing write to bank k, also the wakeup
``land_tag``           20 out
``land_value``        128 out
``land_credit``         2 in  from LC1, one credit for bank k
``busy``                1 out any stage occupied or any credit still to return
``dest_error``          1 out registered: a copy to its own cluster was dropped in S1
``scan_en``             1 in
``scan_in``             2 in
``scan_out``            2 out tied low in RTL, driven after scan insertion
=================== ===== === =======================================================

``busy`` is high in a cycle when any of these is occupied: an S1 lane, a send queue, a link
output register, a ``credit_return`` or ``link_out_credit`` bit, an inbound queue, a landing
write register, the ``dest_error`` register, a credit still owed to the cluster, or the partition's
reset stage. ``busy`` is itself a flip-flop, loaded with the OR of the stages' next occupancy,
so it follows the stages in the same cycle and stays high for one cycle after the reset stage
releases.

Landing buffer
~~~~~~~~~~~~~~

Each landing buffer has two banks. A bank is one ``fakeregfile_64x64`` for the values and a
64 x 10 flip-flop array for the tags, written at a write pointer and read at a read pointer,
so entries leave in arrival order. The partition's landing write drives the SRAM write port
directly, and the tag array is written at the same edge. Reads go ahead of the grants into a
two-entry prefetch, counting the read in flight, so that a bank sustains one register-file
write per cycle under back-to-back grants. Each grant input is registered before use. The
register-file write and the landing credit pulse are registered together. Because the
landing credits bound the copies in a bank to 64, a read never meets a write at one SRAM
address. The project's SRAM model returns the old word in that case all the same.

The SRAM model follows the real pins of the kit's view: ``wclk``, ``wen_in``, ``waddr_in``,
``wdata_in`` and ``wmask_in`` write, and ``rclk``, ``ren_in``, ``raddr_in`` and ``rdata_out``
read, with the read data registered and held while ``ren_in`` is low.

Clocks, modes and resets
------------------------

============ =========== ============================================================
clock        period      reaches
============ =========== ============================================================
``core_clk`` 1071.4 ps   everything but the AXI side of the register block
``cfg_clk``  2142.8 ps   the register block, edge aligned with ``core_clk``
``scan_clk`` 10 ns       every flip-flop in scan, through the two root muxes
============ =========== ============================================================

The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift`` (both 1). The root
muxes select ``scan_clk`` when ``test_mode`` is 1. ``cfg_clk`` is declared synchronous to
``core_clk`` and timed both ways.

Regional gates
~~~~~~~~~~~~~~

Each partition and each landing buffer has its own gate. Its enable register is on the
ungated branch, next to the gate, and drives the gate's enable with no logic between. A term
seen in cycle ``x`` sets the register at edge ``x+1`` and lets edge ``x+2`` through, so every
term must be visible one cycle before the edge that it opens. The test enable of every gate
is ``test_mode``.

============================ ==============================================================
term, partition N            opens the edge for
============================ ==============================================================
``copy_cN_lookahead``        S1 of a copy in the next cycle
``copy_cN_valid``            S2 of that copy
link output valid toward N   R1 (the sender's S3 output, ahead of L1)
L1 valid toward N            R2
link credit leaving R2       the sender's counter (ahead of C1)
C1 credit toward N           the sender's counter, one edge later
landing credit toward N      the partition's counter (ahead of LC1)
``busy`` of partition N      every later stage, while anything is in flight
reset                        the partition's reset stage
``gating_enable`` at 0       everything (release 1.0: ``gate_override`` at 1)
============================ ==============================================================

============================ ==============================================================
term, landing buffer N       opens the edge for
============================ ==============================================================
``busy`` of partition N      the landing write, one cycle after R2's inbound queue fills
``busy`` of landing buffer N drains, prefetch, register-file write, landing credit
reset                        the buffer's reset stage
``gating_enable`` at 0       everything (release 1.0: ``gate_override`` at 1)
============================ ==============================================================

Each gate's enable register is timed to the gate's enable pin like any other path, with the
gate's clock taken early at its trunk tap. All sixteen checks were closed at SS and FF
corners with extracted parasitics in release-1.0 (``make gate-enables-final``). Arrivals
are early/late in ps, slacks in ps at the enable pin:

=========== ================ ================ ========== ========== ========== ==========
gate        gate CLK, SS     register CLK, SS setup SS   hold SS    setup FF   hold FF
=========== ================ ================ ========== ========== ========== ==========
port0       246.1/283.2      454.3/519.5      +519.6     +406.3     +777.3     +200.5
port1       249.0/286.5      449.7/514.3      +525.7     +400.9     +783.0     +194.5
port2       243.0/279.1      453.2/519.4      +480.2     +440.3     +759.5     +216.3
port3       244.9/281.3      441.0/504.0      +544.2     +384.8     +795.2     +185.3
landing0    245.7/282.6      460.3/526.2      +576.8     +354.5     +800.2     +179.4
landing1    248.4/285.8      446.1/509.9      +608.7     +323.7     +818.6     +162.0
landing2    242.4/278.2      465.2/533.4      +552.2     +376.0     +785.1     +193.1
landing3    244.9/281.1      441.0/504.0      +620.1     +315.3     +828.3     +154.8
=========== ================ ================ ========== ========== ========== ==========

The landing credit takes one ungated flip-flop (LC1), because the partition's counter would
otherwise be clocked only once the credit itself had opened the gate, one edge too late.
The landing buffer's ``busy`` is high when a bank holds an entry, a read is in flight, the
prefetch holds an entry, or a register-file write or landing credit register is set.
A grant that reaches a closed landing-buffer gate is not registered. This loses nothing, since
the gate is closed only while the buffer is empty and its partition is idle.

A copy valid whose partition gate is closed for the coming edge is lost and sets
``ERROR.gate_cN``. The error is taken from ``copy_cN_valid`` and the enable register.

Resets
~~~~~~

Each domain's reset goes through a two-stage synchronizer whose flip-flops clear
asynchronously, then through plain flip-flops as a synchronous reset, because the kit has no
scan flip-flop with an asynchronous clear. In the core domain the synchronizer output feeds
one top stage on the ungated branch, which resets the top's own logic, and each region has
one more stage of its own. The top mirrors the regional stage with an ungated flip-flop, and
every gate is held open while the synchronizer, the top stage or the mirrored regional stage
is asserted, so no stage is left in reset with its clock stopped.

Each cluster has a mask flip-flop of its own, placed by that cluster's ports. It is cleared
asynchronously by the synchronizer output and set on the next edge of its landing buffer's
clock, in step with the top stage. It masks ``copy_cN_valid`` on the way in and
``credit_cN_return``, ``wakeup_cN_valid`` and ``rf_write_cN_valid`` on the way out. Its
release comes one edge after the synchronizer's, while every register behind the mask is
still held in reset, so the ports see the same cycles as with the synchronizer output as
the mask. That edge always reaches the mask, since the gates are held open until the
regional stage releases. The register block masks its ready and valid outputs with the
``cfg_clk`` synchronizer output. The synchronizers' and the masks' flip-flops are the only
ones that scan leaves out.

The mask is split because a single mask register at the synchronizer drove every cluster
edge and was the worst placed path of the top (backend-top-3, +9.4 ps at SS
to ``wakeup_c0_valid[0]`` through four buffers).

The register block sees the core domain's reset from the synchronizer output and the top
stage, across the synchronous crossing, and answers SLVERR to core registers while either is
asserted.
Commands from the register block into the core domain (snapshot, error clear) are toggles
that the core domain turns into one-cycle pulses, since a ``cfg_clk`` level lasts two
``core_clk`` cycles.

Floorplan
---------

The floorplan follows the data flow. The four partitions sit in the corners of a 2:1 die with
their cluster edges outward, and the spine between the north and south pairs holds every
top unit. Links run across the spine between facing partitions, so the row links (0-1, 2-3)
meet at the inner corners and cross the 6 um channel between the west and east partitions,
and the column and diagonal links cross the spine.

======================== ========================= ========================================
object                   place                     reason
======================== ========================= ========================================
partition 0              northwest, as drawn       cluster edge north, spine edge south
partition 1              northeast, mirrored (MY)  its row links meet partition 0's at the
                                                   inner corner
partition 2              southwest, mirrored (MX)  cluster edge south
partition 3              southeast, turned (R180)
landing buffer N banks   on the spine's centre     each SRAM stands upright, so that M4
                         line, near partition N's  wires run straight into its pins, beside
                         landing pins for the bank the other partition's SRAM of that bank
top's own logic          spine rows only           the partitions and channels hold wires
cluster ports            outer edges, facing the   the cluster pin order per cluster
                         partition pins
clock, reset, test, AXI  west edge, clocks         the trunk starts at the southwest pin
                         nearest the southwest
======================== ========================= ========================================

The partition's pins follow from this. Its north edge carries the cluster lanes and credits
in the cluster pin order. Its south edge, toward the spine, carries the link bundles by
relation (row first, at the inner corner, then diagonal and column), the two landing banks'
groups above their SRAMs, and the clock pin at the middle, straight across from the
partition's gate.

An SRAM's signal pins are M4 stubs 96 nm apart on its west edge, and the kit means them to
be met by M4 wires running straight in. Each SRAM therefore stands upright (R0 for the
north partitions' banks, MY for the south ones'), and is moved by less than one M4 track so
that its pins sit on the tracks. Turned to face its partition, as first planned, the pin row
ran along M4, each pin could only be reached by a via from M5, and the via's M4 enclosure
broke the end-of-line and spacing rules against the next pin, about five violations a pin
that the router never cleared (backend-top-1). Upright, an SRAM is 28 um tall, so the two
banks at one position stand side by side on the spine's centre line, the north partition's
to the west with its pins west and the south partition's to the east with its pins east,
and the spine keeps about 11 um of rows above and below them.

A pair sends about 208 pins to each side, and every SRAM input takes hold buffers beside its
pin. Under the landing pins, the two pairs of a half left 17.7 um between their facing pin
edges and the outer pair 13.4 um to the core edge. The outer pair therefore keeps at least
20 um of rows to the core edge and the pairs of a half at least 30 um between them, the
inner pair moving toward the die centre as far as that needs (6.6 um for the outer pairs
and 18.9 um for the inner ones in backend-top-2), and the landing wires are that much
longer.

Sizes and margins
~~~~~~~~~~~~~~~~~

The partition's core is 168 rows high (45.36 um), and its width is sized from the
synthesized cell area (with the SDFH swap already in it) for 58% after placement. Placement
adds taps and repair buffers but removes more synthesis buffers, so the allowance at that
stage is 0.5%. The row count sets the partition's aspect, and with it the spine, since two
partitions and the spine share the top's height. With 172 rows or more the spine can no
longer hold the top's cells at 60% with 15% growth for the tree and repair.

================================ ================== =====================================
figure                           value              run
================================ ================== =====================================
partition die                    146.340 x 47.520   backend-port-5
partition cell area, synthesized 3,774 um2          backend-port-5
partition utilization, placed    58%                place-port-5
top die                          302.724 x 151.470  release-1.0
spine height                     52.43 um           backend-top-4
spine area, and needed           15,434 and 14,426  backend-top-4
                                 um2
spine utilization, placed        50.6%              place-top-3
edge gap, channel                2 um, 6 um
================================ ================== =====================================

Supplies
~~~~~~~~

The partition draws its rails on M1 and M2 and its supply pins as M5 stripes, and nothing
of its own goes above M5. The top keeps M6 and M7 over the partitions for its straps and the
register-file write wires. Its M6 and M7 straps cover the whole die, join the partitions' M5
pins. The SRAMs' M4 supply pins run east to west, so M5 straps over each SRAM join them to
the M6 straps.

The top's M7 straps are its supply pins: the chip's grid meets the block there, and the
top's share of the static drop (1% of 0.7 V, 7 mV on each rail) counts from them. The grid
is sized from the current that it carries. At the sign-off power of backend-top-2 the top
drew 166.9 mW, 238 mA on each rail. Of that, each partition took 14.5 mW (21 mA) through its
M5 pins, each SRAM 10.1 mW (14.5 mA) through its 18 M4 pin strips, and the spine's cells the
rest, about 28 mW spread over 15,400 um2. The spine's cells stayed within 3.5 mV with the stock
pitches; each SRAM's current, drawn from an outline 8.4 um wide, went M4, V4, an M5 strap of
the SRAM's own grid, V5, an M6 strap (4.32 um pitch) and up to 5.4 um along it to the
nearest M7 pin (10.8 um pitch), and dropped 10.4 mV (1.48%) at sign-off.

The pitches were chosen from a trial on the floorplan (grid-trial-1): OpenROAD's static
solver on each variant of the grid, with only the eight SRAMs drawing 10.1 mW and every M7
pin held at 0.7 V. The stock grid read 11.1 mV there, against 10.4 mV at sign-off with every
load, so the trial ranks variants on the SRAMs' own path.

================================================== ================ =================
variant                                             worst drop (mV)  change
================================================== ================ =================
stock: SRAM M5 0.12 um at 2.976 um, M7 at 10.8 um   11.1
SRAM M5 0.312 um at 2.976 um                        9.3              wider straps
SRAM M5 0.12 um at 1.488 um                         9.6              twice the straps
SRAM M5 0.312 um at 1.488 um                        8.4              both
M7 at 5.4 um                                        7.8              pins twice as dense
SRAM M5 0.312 um at 1.488 um, M7 at 5.4 um          4.7
SRAM M5 0.312 um at 1.488 um, M7 at 3.6 um          4.1
SRAM M5 0.312 um at 1.488 um, M6 at 2.16 um,        4.0
M7 at 5.4 um
SRAM M5 0.12 um at 0.768 um, M7 at 5.4 um           4.3              chosen
SRAM M5 0.312 um at 0.96 um, M7 at 5.4 um           4.1
================================================== ================ =================

The M7 pitch and the SRAM straps' count were the two causes; width and M6 added little.
The grid takes M7 at 5.4 um (0.288 um straps, VDD and VSS 0.384 um apart, 11% of M7) and,
over each SRAM and its halo, M5 straps of 0.12 um at 0.768 um, about eleven across an SRAM.
Both keep the strap widths and via cuts of the grid that routed and passed the deck before,
so that no new via geometry meets the deck for the first time at sign-off. Denser M6 was
left out: it would close the east-west tracks over the SRAMs, which the spine's own traffic
uses.

For the chip, each M7 pin is a supply pin: the chip's grid must reach every one of them,
VDD and VSS in pairs 5.4 um apart across the whole die, and the block's budget of 1% is
met only with each pin at the supply. The drop in the chip's own grid up to the pins is the
chip's share.

Repair margins
~~~~~~~~~~~~~~

Every repair before detailed routing works on estimated wires, and the routed ECO works on
wires extracted with the kit's rules, which are the rules that sign-off uses. The margins
follow from the gap measured between the two on the same pins.

=============================== ================================ =====================================
repair                          margin                           reason
=============================== ================================ =====================================
slew and capacitance, estimated 20% of each limit                a filter for the estimate, not a
                                                                 bound on it (below)
slew and capacitance, routed    none, until no pin is over at SS judged on the extraction itself
                                or FF, at most four rounds
setup, every routed stage       none                             sign-off setup stays above +27 ps
                                                                 (release-1.0, rebuild-1)
hold, tree and routing          10 ps                            the loss from estimate to extraction
                                                                 at 14 endpoints (backend-top-3)
hold, routed ECO's first round  5 ps, half the tree stage's      its new wires are estimated there
hold, later ECO rounds          none                             they judge earlier rounds' wires
                                                                 extracted
=============================== ================================ =====================================

The slew gap was measured on rebuild-1's databases at SS: 1,678 pins above 60% of their limit
both at global route (estimate) and after the routed ECO's extraction. The extracted slew was
the estimate's times 1.00 at the median, 1.08 at the 90th percentile, 1.27 at the 99th and
1.41 at worst. A margin wide enough for the worst pin would repair several hundred pins that
never come near their limit, and a pin past the 20% filter can still end up over its limit.
That is how rebuild-1 failed ``electrical``: ``_42482_`` (INVx1) drives one partition pin 56 um
away, its slew was estimated at 252.0 ps at global route, just under the filter's 256 ps,
and came out at 323.2 ps (17.1 fF of wire against 12.4 fF estimated). The functional ECO then
found the pin on the extraction, but ``repair_design`` sizes its fix with no wire when the
session holds only extracted parasitics, so it counted the net as repaired and left it.

The routed ECO's functional stage therefore works in rounds (``flow/lib/route_eco_rounds.sh``).
Each round extracts the database that the round before wrote and repairs what misses. After
``repair_design`` it swaps each driver still over a limit up its own family, one size at a
time, while the extracted wire shows the miss (INVx1 to INVx2 took ``_42482_/Y`` to 182.4 ps).
A round that finds nothing to mend ends the stage, and the fourth round only checks, so the
stage fails while a pin is over. The final stage fails too on any pin over a limit in its
own extraction. The stage's extraction and sign-off's read the same slew on the same pin
(323.2 ps and 0.3232 ns on ``_42482_/Y`` in rebuild-1), so no margin is kept.

Setup is repaired at no margin in every routed stage, since sign-off's setup slack has stayed
above +27 ps. Hold keeps half the tree stage's margin in the ECO's first round, because its
new wires are estimated there. In rebuild-1's rounds the estimate gave +5.4 ps after the
repair and the extraction +4.7 ps. The two machines' builds of release 1.0 differed by 1.2 ps
of hold (flat timing at FF, +5.9 ps against +4.7 ps). Together that is 1.9 ps, inside the
5 ps, and each release is signed off on its own extraction in any case.

Release 1.0.1
-------------

Release 1.0.1 is release 1.0's design built by a mended flow. ``rtl/``, ``tb/``, the
constraints and the limits are release 1.0's. A rebuild of release 1.0 on another machine of
the same kind (rebuild-1) repeated the partition's final DEF exactly but parted from the
release at the top's routing stage, and its top failed ``electrical`` by 3.2 ps of slew on one
pin. The flow changes are these:

- The routed functional ECO repairs on extracted parasitics in rounds and fails while a pin is
  over a slew or capacitance limit, and so does the final stage (Repair margins).
- Every stage follows its inputs' content. The run-time clock-gate Liberty copies and the
  strap trim followed their scripts' dates.
- The base's make rules and thread pins stand in ``flow/base.mk``, which release 1.1's and the
  hand-off's rules never edit. ``flow/base.sha256`` lists the SHA-256 of that file, of every
  stage script, constraint, design list and sign-off setting the base reads, and of the
  scripts that prove it (``scripts/base_manifest.py``).
- Each level's sign-off run deletes its pass marker (``build/pass``) before it starts and
  writes it, with the hashes of the final DEF and GDS that passed, only on SIGNOFF PASS.

Nothing is built on the base before ``base-ready``, which needs the manifest, both pass markers
for the files in ``build`` now, and the base's proof. The proof compares both final DEFs and
every stage's summary lines with the committed record of release 1.0.1
(``flow/release-1.0.1.figures``). With ``--release`` in ``RECORD`` a base that differs stops the
run and names the first stage whose figures differ, with both figures. Without it the run is a
rehearsal: it writes the difference into ``build/base/base.txt``, says that it is not a release,
and goes on. Where no record is committed, the run records its own base in
``build/base/base.figures``, and with ``--release`` that base is the release's. Release 1.0.1 and
release 1.1 can so be released from one run, the ECO starting from the base that the same run
built, signed off and recorded. The hand-off names its release by that base, and release 1.0
is built only at its own commit.

Release 1.1
-----------

Release 1.1 makes the regional gates' safe state the reset state. ``CTRL`` bit 0 becomes
``gating_enable``: 0 after ``cfg_rst_n`` holds every gate open, and software sets it once the
clusters' lookahead has been brought up (interface note, Releases). In the RTL the register,
its address, reset value and read are unchanged, and the gate-enable logic takes the bit
inverted (``held_open`` in ``opn_gate_control``). Nothing else changes: ports, latencies,
counters, ``ERROR``, resets and scan.

The change is made as an ECO on the signed-off base, release 1.0.1's routed database, so
that the released layout stays the start of every later change:

- ``rtl/`` and ``tb/`` stay as released. ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to
  a copy in ``build/maradi_opn_eco/src``, which ``designs/maradi_opn_eco.json`` lists. The
  patched RTL is synthesized only for equivalence.
- make first proves the start (``base-ready``, Release 1.0.1): the base's inputs against
  their manifest, both levels' pass markers, and both final DEFs against release 1.0.1's
  record.
- ``flow/maradi_opn/gating_enable_eco.tcl`` finds the loads of the bit's register whose whole
  fan-out ends at the eight gate-enable registers, inserts one inverter between the register
  and those loads, and places it on sites freed from a run of fillers at the loads' median
  position. The register's own feedback, its read and its scan path keep the register's
  output. The other fillers are taken out for the router too, as the routing stage had
  none. Only the two nets whose pins changed lose their wires. On the routed database the
  router would also rewire neighbours near the clock root (38 nets in eco-trial-2), so the
  two nets are routed in a scratch session read from DEF
  (``flow/maradi_opn/gating_enable_route.tcl``), in which every other net is a special net
  whose wires are fixed shapes, and their wiring is copied back into the edited database
  (``flow/maradi_opn/gating_enable_splice.tcl``), which must then write it out exactly as
  routed. Each net is routed inside one guide, its pins' box widened by four
  global-routing cells on every layer up to M7, and no shape may leave it. The router's
  rules are then checked on the spliced database, where every signal wire is an ordinary
  wire again, in a box 2 um beyond the new wires (``flow/maradi_opn/gating_enable_drc.tcl``);
  a marker on a touched net becomes a keep-out of the next routing try, and the stage
  fails after three tries. The final stage refills every gap, extracts and streams the
  result, and fails where its SS setup slack is more than 21.4 ps (2% of the period) below
  the base's final stage.
- The block has no spare cells, so this is not a metal-only change: the inverter uses the
  base layers at its own sites.
- The partition is not touched. Its database and views are the base's.
- The ECO's sign-off configuration keeps the ports, pins, pin order, outline, clock tree
  and the placement of every start cell (fillers are not counted), and bounds the cells
  added (one), removed, resized and moved (none) and the nets routed again (two).

The changed paths run from the bit's register on ``cfg_clk`` to the eight enable registers on
``core_clk``, in the synchronous crossing. The inverter sits on the bit's own branch, ahead of the gates
where the branch joins the wake terms, so it adds no cell to the top's worst setup path (a
copy valid into ``u_gate_control.port_enable[3]``).
