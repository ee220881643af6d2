Maradi-OPN interface
====================

This note gives everything that is seen at the ports and registers of ``maradi_opn``
and of its partition ``opn_port``, cycle by cycle, so that a testbench or a reference
model can be written from it alone. It describes release 1.1. Releases 1.0 and 1.0.1 differ
only in bit 0 of ``CTRL``, as the section Releases says. Cycle ``n`` is the time between rising edges ``n``
and ``n+1`` of ``core_clk``. A value "in cycle n" is driven after edge ``n`` and sampled
at edge ``n+1``. ``N`` is a cluster number from 0 to 3 and ``k`` a lane or bank number,
0 or 1. Multi-lane buses pack lane ``k`` at bits ``[k*W +: W]``.

The package ``opn_pkg`` holds the constants.

============== ===== ===================================================
constant       value meaning
============== ===== ===================================================
``LINK_DEPTH`` 10    entries of every send and inbound queue, and the
                     credits of every link and of every cluster
``VALUE_W``    64    operand bits
``TAG_W``      10    physical tag bits
``BANK_DEPTH`` 64    entries of one landing-buffer bank
============== ===== ===================================================

Links and relations
-------------------

Cluster ``c`` reaches every other cluster ``d`` by the relation ``r = c XOR d``
(1 row, 2 column, 3 diagonal). Relation ``r`` uses link index ``r-1``. The link from
``c`` with relation ``r`` is link ``3*c + r - 1`` in the register map. Both ends of a
link use the same relation, because ``d XOR r = c``.

Ports of the top
----------------

Every input is sampled at a rising edge of its clock, and every output is driven from a
flip-flop of that clock, through at most the reset mask named below.

===================== ===== === ==========================================================
port                  width dir meaning
===================== ===== === ==========================================================
``core_clk``              1 in  main clock, 1071.4 ps
``cfg_clk``               1 in  ``core_clk`` divided by two, edge aligned, 2142.8 ps
``scan_clk``              1 in  scan shift clock, 10 ns
``core_rst_n``            1 in  reset of the ``core_clk`` domain, asynchronous, active low
``cfg_rst_n``             1 in  reset of the ``cfg_clk`` domain, asynchronous, active low
``test_mode``             1 in  0 in function, 1 in scan
``scan_en``               1 in  scan shift enable
``scan_in``              12 in  chain inputs
``scan_out``             12 out chain outputs
``copy_cN_valid``         2 in  a copy on lane k
``copy_cN_value``       128 in  operand of lane k
``copy_cN_tag``          20 in  physical tag of lane k
``copy_cN_dest``          4 in  destination cluster of lane k (2 bits a lane)
``copy_cN_lookahead``     1 in  a copy valid follows in the next cycle
``credit_cN_return``      3 out one send-queue credit, bit ``r-1`` for cluster ``N XOR r``
``wakeup_cN_valid``       2 out a copy has landed in bank k
``wakeup_cN_tag``        20 out its tag
``rf_write_cN_valid``     2 out register-file write on port k
``rf_write_cN_tag``      20 out its tag
``rf_write_cN_value``   128 out its operand
``rf_grant_cN``           2 in  write grant for port k
``axi_awaddr``            8 in  AXI4-Lite write address (byte address)
``axi_awvalid``           1 in
``axi_awready``           1 out
``axi_wdata``            32 in  write data, always a whole word
``axi_wvalid``            1 in
``axi_wready``            1 out
``axi_bresp``             2 out ``00`` OKAY, ``10`` SLVERR
``axi_bvalid``            1 out
``axi_bready``            1 in
``axi_araddr``            8 in  read address (byte address)
``axi_arvalid``           1 in
``axi_arready``           1 out
``axi_rdata``            32 out
``axi_rresp``             2 out ``00`` OKAY, ``10`` SLVERR
``axi_rvalid``            1 out
``axi_rready``            1 in
===================== ===== === ==========================================================

The AXI4-Lite port has no ``AxPROT`` and no ``WSTRB``. Every write writes the whole word.
Address bits ``[1:0]`` are ignored.

Port timing
-----------

Each budget is the time that the outside takes, counted from the mean arrival of the port's
clock at the block's own registers, at the slow corner.

============================================== ============ ========= =========
ports                                          clock        input     output
============================================== ============ ========= =========
``copy_cN_*``                                  ``core_clk`` 430 ps
``rf_grant_cN``                                ``core_clk`` 540 ps
``credit_cN_return``                           ``core_clk``           480 ps
``wakeup_cN_*``                                ``core_clk``           590 ps
``rf_write_cN_*``                              ``core_clk``           480 ps
``axi_*``                                      ``cfg_clk``  860 ps    860 ps
============================================== ============ ========= =========

Copy input
----------

A copy is presented on lane k with ``copy_cN_valid[k]`` high for one cycle. Both lanes may
carry a copy in the same cycle. The following rules bind the cluster.

- **Lookahead.** Once software has set ``CTRL.gating_enable``, ``copy_cN_lookahead`` is
  high in cycle ``n-1`` for every cycle ``n`` in which either ``copy_cN_valid`` bit is high.
  It may also be high in other cycles. With gating enabled, a copy whose lookahead was low
  in the cycle before meets a closed clock gate unless the partition was already running.
  Such a copy is then lost and sets ``ERROR.gate_cN``. A copy whose gate happened to be open
  is accepted normally. While ``gating_enable`` is 0 every gate is held open, so the
  lookahead is not needed and every copy is accepted as if its gate were open.
- **Credits.** The cluster keeps a counter of send-queue credits for each remote cluster.
  It is zero while ``core_rst_n`` is asserted and counts up by one for every pulse on
  ``credit_cN_return[r-1]``. A copy to cluster ``N XOR r`` spends one credit. Two copies to
  one remote cluster in one cycle spend two. A cluster never sends without a credit. If it
  does, copies are accepted in lane order while the send queue, counted as it stood before
  the edge that writes it (edge ``n+2`` for a copy presented in cycle ``n``), has room for ``LINK_DEPTH`` copies, and the rest are dropped. A dropped copy
  returns no credit.
- **Own cluster.** A copy whose destination is ``N`` is dropped and sets ``ERROR.dest_cN``.
  It spends no credit and none is returned.
- **Order.** Copies from one cluster to one destination leave in the order they entered.
  In one cycle, lane 0 is ahead of lane 1.

Credit return
-------------

``credit_cN_return[r-1]`` returns credits for the link to cluster ``N XOR r``. After each
release of ``core_rst_n`` the port owes ``LINK_DEPTH`` credits on every bit, and it owes one
more for each copy that leaves the send queue toward that cluster (stage S3). Each bit pulses
once per cycle while its credits are owed, from cycle ``e+4`` on, where ``e`` is the first
rising edge at which ``core_rst_n`` is sampled high. A dequeue is paid in its own S3 cycle
when nothing else is owed. A dequeue that falls while initial credits are still owed is paid
one cycle after the last of them, so no credit is lost. The number of pulses on a bit since
reset is always ``LINK_DEPTH`` plus the number of dequeues toward that cluster.

Without traffic the initial credits are ``LINK_DEPTH`` cycles in which all three bits are high,
cycles ``e+4`` to ``e+3+LINK_DEPTH``. A cluster that counts pulses therefore holds
``LINK_DEPTH`` credits per remote cluster and never needs to know the depth. Note that a copy
accepted in cycle ``e+5`` is dequeued in cycle ``e+8``, well inside the initial credits for any
``LINK_DEPTH`` of 5 or more. The two kinds of credit do meet, and the port defers the dequeue
credit instead of merging it.

Wakeup and register-file write
------------------------------

Copies arriving at a port are written into its landing buffer, which has two banks. Lane k of
``wakeup_cN_*`` and of ``rf_write_cN_*`` belongs to bank k.

- ``wakeup_cN_valid[k]`` is high for one cycle when a copy is written to bank k, with its tag
  on ``wakeup_cN_tag[k]``. Both lanes can fire in one cycle.
- **Grant rule.** A high ``rf_grant_cN[k]`` in cycle ``g`` permits exactly one write on
  ``rf_write_cN`` lane k in cycle ``g+2``. The write happens if bank k holds a copy that is
  ready by then, and otherwise the grant is unused and is not saved. No write is driven
  without a grant.
- A copy is ready for the register file from the fourth cycle after its wakeup. With the grant
  held high, a copy whose wakeup is in cycle ``w`` is written in cycle ``w+4`` when the bank
  was empty, so the wakeup leads the register-file write by at least 4 cycles.
- Bank k drains in the order that copies were written to it. Order between the banks is free.
- With the grant held high every cycle, each bank writes one copy every cycle.

Inbound select and bank steering
--------------------------------

Each port has one inbound queue for each relation. Every cycle, stage R2 takes up to two queue
heads, in round-robin order over the relations, and steers them to the banks.

- A round-robin pointer ``p`` holds a link index (0 to 2) and is 0 after reset.
  The heads are considered in the order ``p``, ``p+1``, ``p+2`` (modulo 3).
- The number of copies taken is the least of the number of valid heads, two, and the number
  of banks with a landing credit.
- With two taken, the first in the order goes to bank 0 and the second to bank 1.
- With one taken, it goes to the bank with more landing credits, or to bank 0 on a tie.
- When any head is taken, ``p`` becomes one past the link index of the last head taken.
  Otherwise ``p`` is unchanged.
- Copies on one link leave their inbound queue in arrival order.

The partition keeps one landing credit counter per bank, 64 after reset. A copy steered to
a bank takes one credit, and each register-file write of that bank returns one. The credit
of a write in cycle ``x`` counts in R2's choice from edge ``x+3`` on.

Latency
-------

With every gate allowed to open, and without contention, a copy presented in cycle 0 is
registered in S1 at edge 1, written into its send queue at edge 2, sent by S3 at edge 3,
held in the link stage L1 at edge 4, written into the inbound queue by R1 at edge 5, and
taken by R2 at edge 6. Its wakeup is therefore in cycle 6. The link credit that S3 spent at
edge ``t`` is returned by R2 at ``t+3``, held in C1 at ``t+4``, added to the sender's counter
at ``t+5`` and can be spent again at ``t+6``. The link round trip is 6 cycles, and one copy
per cycle is sustained on every link for any ``LINK_DEPTH`` of 6 or more.

Register block
--------------

The register block runs on ``cfg_clk``. Registers marked core live in the ``core_clk``
domain and are read and written across the synchronous crossing.

======= ============ ====== ======================================================================
address name         side   bits
======= ============ ====== ======================================================================
0x00    ``CTRL``     cfg    RW. bit 0 ``gating_enable`` (the regional gates follow the
                            lookahead; 0 holds every gate open), bit 1 ``count_enable``
                            (link counters count). Both 0 after ``cfg_rst_n``.
0x04    ``SNAPSHOT`` core   WO, reads as 0. A write copies all twelve link counters into their
                            snapshot registers in one ``core_clk`` cycle.
0x08    ``ERROR``    core   RW1C. bits 3:0 ``dest_cN`` (copy to its own cluster), bits 7:4
                            ``gate_cN`` (copy valid at a closed gate). 0 after ``core_rst_n``.
0x0C    ``PARAM``    cfg    RO. bits 3:0 ``LINK_DEPTH``.
0x40+4i ``COUNT_i``  core   RO, i = 0 to 11. Snapshot of link i's counter.
======= ============ ====== ======================================================================

Bits that the table does not name read as 0, and writes to them are ignored.

Cycles of the register block are ``cfg_clk`` cycles. Edge ``m`` of ``cfg_clk`` is also a
rising edge of ``core_clk``.

- **Write handshake.** The ready outputs are registered. When ``axi_awvalid`` and
  ``axi_wvalid`` are both high in cycle ``m``, ``axi_bvalid`` is low and ``axi_awready`` is low,
  then ``axi_awready`` and ``axi_wready`` are high together in cycle ``m+1``. The master must hold
  its valids, and the write takes effect at edge ``m+2``. ``axi_bvalid`` is high from cycle
  ``m+2`` with ``axi_bresp`` until a cycle in which ``axi_bready`` is high.
- **Read handshake.** When ``axi_arvalid`` is high in cycle ``m``, ``axi_rvalid`` is low and
  ``axi_arready`` is low, ``axi_arready`` is high in cycle ``m+1``. The data is sampled at edge
  ``m+2``, and ``axi_rvalid`` is high from cycle ``m+2`` with ``axi_rdata`` and ``axi_rresp``
  until a cycle in which ``axi_rready`` is high.
- **A read and a write in one cycle.** Both proceed independently. A read sampled at the edge
  at which a write takes effect returns the value from before the write.
- **Unmapped addresses.** Reads return 0, writes do nothing, and both answer SLVERR.
- **Read-only registers.** Writes to ``PARAM`` and ``COUNT_i`` change nothing and answer OKAY,
  except as below during a core reset.
- **Core reset alone.** While the core domain is in reset, accesses to ``SNAPSHOT``, ``ERROR``
  and ``COUNT_i`` answer SLVERR, have no effect and read 0. ``CTRL`` and ``PARAM`` answer OKAY.
  An access counts as during the reset when it takes effect (edge ``m+2``) after
  ``core_rst_n`` falls and before edge ``e+3``. One that takes effect at edge ``e+3`` or later is
  answered normally.
- **Cfg reset.** While ``cfg_rst_n`` is asserted the port accepts nothing: every ready and
  valid output is low from the cycle of assertion.
- **Commands into the core domain.** A write to ``SNAPSHOT`` or ``ERROR`` that takes effect at
  ``cfg_clk`` edge ``m+2`` acts in the core domain at the next ``core_clk`` edge, one core cycle
  later.
- **Link counters.** Counter i counts the cycles in which link stage L1 of link i holds a copy
  and ``count_enable`` is 1. A copy held in L1 in cycle ``x`` is counted at edge ``x+1``. The
  counters are 32 bits wide, wrap, and are 0 after a core reset.
- **Snapshot against update.** The snapshot takes each counter as it stands before the edge at
  which the snapshot acts, so a copy counted at that same edge is not in the snapshot.
- **Error bits.** For a copy presented in cycle ``n``, ``dest_cN`` is set at edge ``n+2`` and
  ``gate_cN`` at edge ``n+1``. When a set and a clear act at the same edge, the set wins. A copy
  to its own cluster that meets a closed gate is lost before S1, so it sets ``gate_cN`` only.
- **Control bits.** A ``CTRL`` write that takes effect at ``cfg_clk`` edge ``m+2``, which is
  also ``core_clk`` edge ``c``, is first seen by the core domain at edge ``c+1``. A copy held in
  L1 in cycle ``c`` is counted under the new ``count_enable``. The gate enable registers take
  the new ``gating_enable`` at edge ``c+1``, so the gates follow it from edge ``c+2``. After a
  write of 1, a copy presented in cycle ``c+1`` or later needs its lookahead. After a write
  of 0, every enable register is 1 from edge ``c+1``, so a copy presented in cycle ``c+1``
  or later meets an open gate.

Resets
------

Each clock domain has its own reset. ``core_rst_n`` and ``cfg_rst_n`` are asserted
asynchronously and released synchronously inside the block.

=================================== ===================================================================
item                                rule
=================================== ===================================================================
hold time                           each reset must be held low for at least 2 cycles of its clock
``core_clk`` pipeline               synchronizer (2 stages), one top stage, one stage in each region
top logic out of reset              edge ``e+3``, where ``e`` is the first edge sampling the pin high
partitions and landing buffers out  edge ``e+4``
first initial credit                cycle ``e+4``
first copy accepted                 cycle ``e+5`` (after the cluster has counted a credit)
``cfg_clk`` pipeline                synchronizer (2 stages), one stage
register block out of reset         ``cfg_clk`` edge ``f+2``, where ``f`` is the first ``cfg_clk`` edge
                                    sampling ``cfg_rst_n`` high. Valids in cycle ``f+2`` get the
                                    first ready, in cycle ``f+3``.
=================================== ===================================================================

- From the cycle in which ``core_rst_n`` falls, ``credit_cN_return``, ``wakeup_cN_valid`` and
  ``rf_write_cN_valid`` are low, and ``copy_cN_valid`` is ignored. They stay so until the
  pipeline has released.
- A core reset clears the queues, the landing buffers, the link counters, their ``COUNT_i``
  snapshots, ``ERROR`` and the credit counters. Copies in flight are lost. The clusters' credit counters must be cleared
  by the same reset and must be out of reset by cycle ``e+4``, so that they count every initial
  credit. A cluster that is reset while the block is not must not send until the block has
  been reset too.
- A cfg reset clears ``CTRL`` and the AXI state. It leaves the core domain running, and
  every gate is then held open, as with ``gating_enable`` at 0. When ``cfg_rst_n`` falls in
  ``cfg_clk`` cycle ``a``, ``CTRL`` is cleared at ``cfg_clk`` edge ``a+2`` (the synchronizer
  and one stage), which is also ``core_clk`` edge ``c``. The enable registers are 1 from edge
  ``c+1`` and every gate is open from edge ``c+2``. Until then the gates follow the
  lookahead as before, so a cluster that keeps to the lookahead rule loses no copy.
  Software sets ``gating_enable`` again after the reset. A cfg reset starts no snapshot and
  no error clear, and one whose write took effect before the reset still acts.
- With only ``core_rst_n`` asserted, the register block keeps running.

Releases
--------

Release 1.0.1 is release 1.0's design, rebuilt by a mended flow, and is release 1.0 at every
port and register. Release 1.1 changes the sense of ``CTRL`` bit 0 and nothing else. Its
address, reset value and read are those of release 1.0.

=================== ===================================== =====================================
item                releases 1.0 and 1.0.1                release 1.1
=================== ===================================== =====================================
``CTRL`` bit 0      ``gate_override``, 1 holds every      ``gating_enable``, 0 holds every
                    gate open                             gate open
after ``cfg_rst_n`` 0, the gates follow the lookahead     0, every gate is held open
software step       none, gating is on from reset         write 1 to bit 0 once the clusters'
                                                          lookahead is up
a write of 0x2      gates follow the lookahead            gates stay open
=================== ===================================== =====================================

In both releases the gates follow the new bit from edge ``c+2`` after the write (Register
block, control bits), every gate is held open through a core reset and in scan shift
(``test_mode`` at 1), and a copy that meets a closed gate is lost and sets ``ERROR.gate_cN``.
With bit 0 at 0, a release 1.1 block behaves as a release 1.0 or 1.0.1 block with
``gate_override`` at 1, and with bit 0 at 1 as one with ``gate_override`` at 0.
