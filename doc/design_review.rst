Design review
=============

Before design work the plan was read against the requirements alone: concrete cases were
worked through it step by step and its budgets were recomputed. A second reading of the plan
added the cases from DR-14 on, and a reading of the plan's release 1.1 section against the
released project added DR-19 to DR-23. After rebuild-1, a reading of the plan's release
1.0.1 section against the requirements, the plan and the project revised DR-20 and added
DR-24 to DR-27. Each row gives the failing case, its severity, what was done and the test or
run that covers it. Bench runs are named by their plusargs (``test=isolated``), and sign-off
checks by their name in the sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Grants registered before use with no defined meaning: a bank either writes every other
       cycle, halving the block's rate once the banks fill, or writes in a cycle nobody granted.
     - high
     - A grant on port k in cycle g permits exactly one write on lane k in cycle g+2. Each bank
       has a two-entry prefetch.
     - ``test=workload`` (8.0 copies per cycle, all grants high), ``test=grants_toggle``,
       ``test=grants_held``. Every run checks each write against the grant two cycles before.
   * - DR-2
     - A copy in L1 was on no enable term and the receiver was idle, so its R2 edge was gated.
       The wakeup came in cycle 7 and the link round trip grew to 7 cycles.
     - medium
     - The partition's enable includes the L1 valids and C1 credits toward it, and ``busy``
       covers every stage and every credit still to return.
     - ``test=latency`` with gating on and every copy into an idle receiver. The pipeline model
       compares a gated and an ungated design in lock step.
   * - DR-3
     - The cluster left reset holding ``LINK_DEPTH`` credits while the port's reset was still
       asserted, so a copy in the first cycle after reset was lost with its credit.
     - high
     - Cluster counters reset to zero. Each port returns ``LINK_DEPTH`` initial credits per
       remote cluster after its own reset.
     - ``test=core_reset`` sends a copy in the first cycle after the first credit and checks
       that nothing is accepted before it.
   * - DR-4
     - A copy without its lookahead opens its gate one edge too late and disappears silently.
     - medium
     - The interface states the lookahead rule, and a copy that meets a closed gate sets
       ``ERROR.gate_cN``.
     - ``test=protocol_errors`` breaks the rule and checks the bit.
   * - DR-5
     - During the reset pipeline's depth the block still accepted copies and drove outputs, and
       with a stopped clock nothing was reset.
     - medium
     - Valid and ready outputs, and the copy valids, are masked from the cycle of assertion:
       the core ports by one flip-flop per cluster that the synchronizer output clears
       asynchronously, the register block by the ``cfg_clk`` synchronizer output. The hold
       time of each reset is specified.
     - ``test=core_reset`` and ``test=cfg_reset`` check the outputs from the cycle of assertion.
       The four-state simulation of the RTL (``make xcheck``).
   * - DR-6
     - A gate closed after the top's reset stage released could leave a partition's own stage
       in reset with its clock stopped.
     - medium
     - Every gate is held open while the synchronizer, the top stage or the mirrored regional
       stage is asserted.
     - ``test=core_reset`` leaves the ports idle after the release before the first copy. The
       pipeline model includes the reset.
   * - DR-7
     - The top's 7,800 flip-flops and eight SRAMs in a 30 um spine came to 74% before the tree
       and repair.
     - high
     - The spine is sized from the top's synthesized cells at 60% with 15% growth for the
       tree and repair. It came to 52.7 um in an outline of 303.0 x 151.7 um, and place-top-3
       placed it at 50.6%.
     - The top's placement and the floorplan check on its utilization.
   * - DR-8
     - Sizing the partition from the synthesized area left out the scan swap and repair, giving
       about 64% after placement.
     - medium
     - The outline is sized from the synthesized area, with the SDFH swap already in the
       netlist, for 58% after placement. Placement removes about as many buffers as it adds, so
       its allowance is 0.5%, and place-port-5 came to 58%.
     - The floorplan check on the placed partition, in CI.
   * - DR-9
     - Two top chains of about 4,000 flip-flops each, twice the partitions' chains.
     - medium
     - Four top chains, twelve in all.
     - The scan shift simulation and the chain lengths in the floorplan check (chains are
       stitched in the first full pass).
   * - DR-10
     - The periods were 0.4 ps long (1.0718 and 2.1436 ns).
     - medium
     - 1.0714 and 2.1428 ns everywhere.
     - The sign-off ``sdc`` check against the limits, in ``signoff run --early``.
   * - DR-11
     - Nothing checked the 6-cycle link round trip, and a 7-cycle loop passed every goal.
     - medium
     - Partition assertions: a returned credit is never back in under 6 cycles, and R2 never
       leaves a valid head waiting beside a free bank. With single L1 and C1 stages these bound
       the uncontended loop to 6 cycles.
     - The assertions in every bench run, ``test=single_link`` (``link_copies_per_cycle``), and
       the pipeline model.
   * - DR-12
     - The kit's stock grid puts straps on M6, so the partition's abstract would block M6 over
       most of the die.
     - medium
     - The partition's supplies stay at or below M5.
     - The partition's routing check (``top_supply_layer``) and the floorplan check.
   * - DR-13
     - The wakeup goes out when a copy lands and the register-file write follows at least
       4 cycles later, so a consumer that reads the register file at once reads the old value.
     - medium
     - None in the block, since the requirements place the wakeup at landing. The integration
       notes state the window.
     - ``test=latency`` prints the wakeup-to-write distance.
   * - DR-14
     - A landing credit that reaches an idle partition opens its gate only for the edge after
       the counter should have taken it. Each isolated copy loses one credit, and after 128 the
       receiver hangs.
     - high
     - The landing credit passes one ungated top flip-flop (LC1), and the enable term is taken
       from before it.
     - ``test=isolated`` sends more than 128 isolated copies to one receiver. The pipeline
       model fails with the term or the LC1 stage removed.
   * - DR-15
     - Port delays had no clock reference. Against the clock pin a wakeup must be valid by
       449 ps, before the launching flip-flop is clocked.
     - high
     - Port budgets count from the mean clock arrival at the block's registers
       (``at_mean_arrival``). The integration notes require the clusters' flip-flops to be
       clocked at the block's mean insertion delay, at every corner.
     - The sign-off ``clocks`` and ``slack`` checks after the clock tree.
   * - DR-16
     - Which reset clears the clusters' credit counters was open. A cluster that keeps its
       credits through a core reset holds more than the queue, and one that leaves reset late
       misses initial credits.
     - high
     - An interface rule: ``core_rst_n`` also clears the clusters' counters, which must be out
       of reset by cycle e+4.
     - ``test=core_reset``, whose cluster models follow the rule, with checks that a cluster
       never holds more than ``LINK_DEPTH`` credits and nothing is accepted before a credit.
   * - DR-17
     - The top's IR-drop run loads its grid with the SRAMs and its own cells only, and not the
       four partitions that draw through it.
     - medium
     - The sign-off power check adds each hardened block's power from its own run at the top,
       which is its default, so the partitions' current loads the top's grid. The 1% limit
       stands.
     - The top's ``ir`` check in the full sign-off run (release-1.0: 0.58% on VDD, 0.56% on
       VSS, with the partitions' power).
   * - DR-18
     - The bit order of ``credit_cN_return`` had two readings that differ for clusters 1 to 3.
       A swap is hidden by balanced traffic and by cluster 0.
     - high
     - Bit ``r-1`` carries the credit for cluster ``N XOR r``, stated in the port table.
     - ``test=blocked_link`` blocks one remote receiver from every cluster in turn.
   * - DR-19
     - Release 1.1 first kept ``gate_override`` and made it 1 after reset. ``CTRL`` has no
       write strobes, so software that starts the counters by writing 0x2 also cleared the
       override, and from the second core edge after it a copy without its lookahead was lost.
     - high
     - Bit 0 becomes ``gating_enable``, 0 after ``cfg_rst_n`` with every gate held open, so the
       safe state is the reset state and only a write of 1 hands the gates to the lookahead.
     - Release 1.1 bench (``eco/tb.patch``): ``test=registers`` sends copies without their
       lookahead into idle ports after reset and after a ``CTRL`` write that leaves bit 0 at
       0, and sees none lost and no error bit; ``test=protocol_errors`` sets
       ``gating_enable`` at a chosen edge and sees release 1.0's gating from the specified
       edge; ``test=cfg_reset`` and ``test=core_reset`` write the bit in the first cycle
       after each reset.
   * - DR-20
     - ``[frozen]`` compares the ECO only with the database that ``make signoff`` rebuilds, and
       the partition's back end has not always repeated, so a release 1.1 that differs from
       the released database beyond the ECO's cells would pass. Revised after rebuild-1: a
       bit-exact DEF from another machine cannot be had (its top parted at the routing stage),
       but without a proof release 1.1 could differ from its base beyond its own cells
       (46,004 final cells against 45,998).
     - high
     - The run that releases the base records both levels' final DEF hashes (all 64 digits)
       and every stage's summary lines (``flow/release-1.0.1.figures``). ``base-ready``
       compares a later run's base with that record: with ``--release`` a difference stops
       the run before the ECO and names the first differing stage with both figures;
       without, the run is a rehearsal that writes the difference into ``build/base`` and
       goes on. Release 1.0.1 and 1.1 come from one run, the ECO starting from the base that
       run built, signed off and recorded.
     - The release run of 1.0.1 and 1.1, which records its base and makes the ECO on it, is
       still to be made; release-run-1 was not a release (its bad case of ``eco-func-bad``
       failed for want of a fault). The stop seen on rebuild-1's build against release 1.0's record with ``--release``,
       naming the routing stage (23.3 ps recorded, 22.2 ps rebuilt), and the same going on
       as a rehearsal (base-gate-1). ``make release-proof-bad`` in every ``make signoff``: a
       base with one cell moved must stop under ``--release`` and go on as a rehearsal.
   * - DR-21
     - The final stage fills every gap and the top's core is 81% used, so an ECO that locks
       every existing instance cannot legalize a new cell.
     - medium
     - The ECO removes the fillers of one run beside the loads, places its inverter there and
       routes the touched nets with every other wire held (a scratch session from DEF in
       which the other nets are special), and the final stage refills every gap before
       extraction and streaming.
     - The ECO configuration's ``placement``, ``frozen`` (2 nets rerouted), ``routing``,
       ``drc`` and ``lvs`` checks, passed in eco-trial-3 and eco-trial-4 (not release runs),
       and the stage's own non-default spacing check with its bad case. The stage's own
       check of the router's rules on the spliced wires (``make gating-drc-bad``), the
       guide that bounds the two nets, and the slack check against the base
       (``make eco-slack-bad``) ran in eco-guide-1 (not a release run).
   * - DR-22
     - Flat timing, the targets, the clock and gate-enable reports, scan shift, the four-state
       check and ``make handoff`` read the release-1.0 database or ``rtl/``, so release 1.1
       would be signed off without them and shipped as release 1.0's GDS.
     - high
     - Each takes its database, netlist and design list as make variables that default to
       release 1.0's. ``make signoff`` runs them on the ECO, and ``make handoff`` builds
       release 1.1's views from the ECO's database.
     - The clean ``make signoff`` and ``make handoff`` of release 1.1 (not run yet). In
       eco-trial-4 (not a release) each script, its bad case and ``make handoff`` ran through
       make on the ECO made from rebuild-1's database, and passed.
   * - DR-23
     - The interface and the integration notes gave ``CTRL`` as 0 after reset with gating on,
       and nothing told software to enable gating.
     - medium
     - The interface, the specification and the integration notes describe both releases
       where they differ: the bit, its reset value, the software step, when the gates follow
       it, and the power with the gates held open and gated.
     - The release 1.1 bench, written from the interface's release 1.1 text.
   * - DR-24
     - Under ``make -k`` the ECO was built on a base that failed sign-off: its database
       needed only the base's database and proof, and the order-only wait held back only the
       ECO's sign-off, so a replay of rebuild-1 would build release 1.1 to GDS and hand it
       off.
     - high
     - Each level's sign-off run deletes its pass marker first and writes it, with the
       hashes of the final DEF and GDS that passed, only on SIGNOFF PASS. Every ECO target
       waits on ``base-ready``, which needs both markers for the files now in ``build``, and
       release 1.1's hand-off needs the ECO's marker.
     - base-gate-1: ``make -k signoff`` on rebuild-1's base, whose top fails ``electrical``,
       ran every base check and stopped before the ECO with no ECO file built.
       release-run-1: both markers written on SIGNOFF PASS, each with ``record --release``
       and the final DEF's and GDS's hashes.
   * - DR-25
     - The base's stage rules and thread pins shared ``flow/top.mk``, ``flow/backend.mk`` and
       ``flow/eco.mk`` with the ECO and the hand-off, so a manifest of them would stop every
       run after the next ECO fix or leave base rules unproven.
     - medium
     - The base's rules and thread pins stand in ``flow/base.mk``. ``flow/base.sha256``
       (``scripts/base_manifest.py``) lists it with every stage script, constraint, design
       list and sign-off setting of the base, and ``base-inputs`` fails naming the first file
       that differs or a base file that it does not list.
     - ``make base-inputs-bad`` in every ``make signoff``: a copy of the project with an ECO
       script changed passes, and with ``flow/lib/route.tcl`` changed fails naming it.
   * - DR-26
     - More margin would not have mended rebuild-1's slew pin. The routed repair keeps 20%
       on estimated parasitics and reported no miss, the shift ECO found two on extracted
       ones, and the functional ECO mended one and left ``_42482_/Y`` at 0.3232 ns, because
       ``repair_design`` sizes its fix with no wire in a session with extracted parasitics
       only, and its own new wires are never extracted before sign-off.
     - high
     - The routed functional ECO re-extracts and repairs in rounds, at most four, the last
       only a check, and after ``repair_design`` it sizes up each driver that the extraction
       still shows over a limit. The stage fails while a pin is over, and so does the final
       stage. The margins are derived in the specification (Repair margins) from the gap
       measured between estimate and extraction on the same pins.
     - slew-eco-1: on rebuild-1's routed database the first round took ``_42482_`` from INVx1
       to INVx2 (323.2 ps to 182.4 ps with the extracted wire) and the second found nothing,
       and the top then signed off. release-run-1: the rounds ended in the second with
       nothing to mend and ``final electrical: slew 0 capacitance 0``; its record names the
       closest pin to each limit at SS, TT and FF. ``make eco-func-bad`` (since 2b718b3): the
       check-only round must pass the top's final database and fail a copy with one driver
       weakened, naming its pin (on release-run-1's database ``_42863_``, INVx1 to INVxp33,
       848.7 ps). Its earlier form relied on a pin over a limit in the shift ECO's database
       and failed in release-run-1, whose base has none.
   * - DR-27
     - The records and the hand-off could name the wrong release: a release 1.1 run records
       the base's figures too, and ``make handoff RELEASE=1.0`` at a later commit would copy
       a base built by a later flow under release 1.0's name.
     - medium
     - The hand-off names its release by the base that built it (``build/base/base.txt``,
       which it checks against the DEFs in ``build``); a base that is not a release makes the
       hand-off a rehearsal, and release 1.0 is built only at its own commit (d4de331): at a
       later commit ``make handoff RELEASE=1.0`` stops and names that commit.
     - The hand-off manifests of the release run of 1.0.1 and 1.1, not made yet. ``make
       handoff RELEASE=1.0`` at commit 2b718b3 stopped with "release 1.0 is built only at its
       own commit, d4de331" (release-run-1's record).
