Link depth from the first synthesis
===================================

The plan sets ``LINK_DEPTH`` within 6 to 12 at the value whose partition count lands nearest
24,000 cells. We synthesized ``opn_port`` with ``flow/lib/synth.tcl`` (Yosys with
``read_slang``, mapping at SS with RVT and LVT, flops on ``DFFHQNx1``) once for each depth,
changing only the constant in ``opn_pkg`` in a scratch copy of the RTL, on 2026-12-22 at commit
d107cc4 plus the queue and select changes of commit 407c75b.

.. list-table::
   :header-rows: 1

   * - ``LINK_DEPTH``
     - cells
     - flip-flops
     - distance from 24,000
   * - 8
     - 19,944
     - 4,242
     - 4,056
   * - 9
     - 22,252
     - 4,704
     - 1,748
   * - 10
     - 25,002
     - 5,160
     - 1,002
   * - 11
     - 26,506
     - 5,616
     - 2,506
   * - 12
     - 28,654
     - 6,072
     - 4,654

We set ``LINK_DEPTH`` to 10. Each entry adds 456 flip-flops (six queues of 76 bits), and the
rest of the step is the read multiplexers of the queue bodies. Depths 6 and 7 were not
synthesized, since the count falls with the depth and 8 is already below 24,000.

The same run of the top with the partitions as black boxes gave 43,233 cells and 8,947
flip-flops at ``LINK_DEPTH`` 8. The largest share is the 64 x 10 tag arrays of the eight
landing banks (5,120 flip-flops with their read multiplexers). The plan estimated 16,000 cells
for the top. These counts are before placement, so buffers, repair and the clock tree will add
to them, and the owed-credit counters added after this run (three 4-bit counters per
partition) are not in them.
