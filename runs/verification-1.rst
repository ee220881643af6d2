Verification run 1: bench, coverage, mutants and the four-state check
=======================================================================

We ran the CI's sign-off groups on both levels (``signoff run ... --only
lock,design,bench,coverage,mutants``) and ``make xcheck`` at commit 9cd0ab6. The bench is the
top-level testbench with its reference model, and the partition is tested through the top.

Results
-------

=========================== ================= ================= ================
figure                      ``maradi_opn``    ``opn_port``      goal
=========================== ================= ================= ================
copies per cycle            8.0               8.0               8.0 at least
wakeup latency, cycles      6                 6                 8 at most
wakeup to RF write, cycles  4                 4
copies per cycle, one link  1.0               1.0               1.0 at least
lines covered               356 of 356        211 of 211        90%
branches covered            123 of 123        64 of 64          90%
mutants caught              30 of 30          30 of 30          26 of 30
control mutants caught      18 of 20          19 of 20          14 of 20
bench step, build and runs  35 s              32 s              40 s of runs
=========================== ================= ================= ================

``make xcheck`` passed with 8,150 output checks and no unknown control output, in about 10 s,
and its bad case (one landing-buffer register held unknown through reset) failed at cycle 7
on ``rf_write_c1_valid``.

Surviving mutants
-----------------

Three mutants survive. For each, we looked for a port-visible effect and found none, so each
stays listed as a survivor and no test was dropped or weakened.

- ``opn_send_queue.sv`` line 105, ``!head_valid_next`` stuck at 0 in the ``space_two`` term
  (partition). A head that is empty after an edge implies an empty body, so
  ``body_count_next`` is 0 and the other term is already true. The term is redundant, and the
  same holds in ``space_one``.
- ``opn_inbound_queue.sv`` line 69, ``head_valid`` without its reset (top, partition 1,
  relation 1). The partition's reset stage is low for at least two edges. At the first one,
  ``bank_ready`` returns to ``11`` and the link stage feeding the queue is already clear, so in
  the next cycle R2 takes the stale head and nothing refills it. At the second edge the head is
  empty, and the landing write and link credit it would have made are held at 0 by their own
  reset. From then on every register equals the unmutated design's. The bench now resets
  while all three inbound heads of a blocked receiver hold copies, and checks that nothing is
  written or woken in the 40 cycles after the release. The mutant passes that step.
- ``opn_regs.sv`` line 130, ``!core_in_reset`` stuck at 1 in the snapshot toggle (top). A
  SNAPSHOT write that gets SLVERR at edge c toggles, and the snapshot follows at edge c+1.
  SLVERR at c means the core domain was in reset in cycle c-1, so either the counters are
  cleared at c and still read 0 at c+1, or the top reset stage is low in cycle c and clears the
  snapshot at c+1. The latest such write lands at edge e+2 and acts at e+3, when every count is
  still 0. After that only the toggle's parity differs, and no port shows it. The bench's
  ``core_reset`` run writes SNAPSHOT at edge e+2 exactly, expects SLVERR and later reads every
  ``COUNT_i`` as 0.

What was not run
----------------

Gate-level simulation, equivalence and every layout check were not part of this run. The
four-state check reads the partition through ``read_slang`` as plain Verilog, because Icarus 13
cannot select inside an element of a multi-dimensional packed array that a loop variable picks,
and it does not check ``scan_out`` or ``test_mode`` high. ``axi_bresp`` and ``axi_rresp`` have
no reset and are unknown until the first write and read, while their valids are low, which
AXI allows; the check judges them only while valid.
