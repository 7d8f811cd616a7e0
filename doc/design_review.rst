.. ============================================================================
.. design_review.rst
.. Review findings of the architecture and their fixes
.. ============================================================================

=====================
Design review record
=====================

1. Scope
========

The architecture was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below names its failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their plusargs: ``top`` is the top-level bench
``galjoen_rf_tb`` and ``partition`` the partition bench ``grf_slice_tb``. The
Murphi models are the message model and the pipeline model run by
``make model``.

2. Findings of the first review
===============================

The first review's fourteen findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A warp reads r1 and fills an ORF entry. A result to r1 goes to the LRF
       and the MRF, a result to r2 then replaces the LRF entry, and the next
       read of r1 hits the stale ORF copy.
     - serious
     - A result's T cycle invalidates every ORF copy of its register, a fill
       in flight included, and T compares on next-state tags (specification,
       section 5.1).
     - top ``+test=meetings`` (read r1, result r1, result r2, read r1, and
       the r1 = r1 + 1 loop); Murphi message model
   * - 2
     - A load wins its bank late behind results; a reader issued two cycles
       later hits a valid copy or reads the MRF before the write.
     - serious
     - The load's register is pending from l+1, readers wait in T until the
       load has won its port, and every instruction issued at l+1 or later sees
       the load (section 5.2).
     - top ``+test=meetings`` and ``+test=loads`` (readers at l-1 to l+2 under
       a result stream); Murphi pipeline model
   * - 3
     - A masked load and a read of its row meet, and the read takes unmasked
       junk lanes from the write path.
     - serious
     - A load is never forwarded; readers of a pending load read the merged row
       from the macro (section 5.2).
     - top ``+test=loads`` (nine masks, junk in masked-off lanes); partition
       ``+test=directed``
   * - 4
     - A second instruction of a warp hits an ORF entry whose fill lands after
       its read, and a result installed in a reader's T cycle is read before
       its data lands.
     - serious
     - The arrays are read in the O cycle, fills land at the filler's O edge
       and result writes at r+3 (section 4).
     - top ``+test=meetings`` (back-to-back reads of one missing register);
       Murphi pipeline model
   * - 5
     - A held instruction's first-word source misses a result that arrives one
       edge after issue.
     - serious
     - Every decision word sees the results accepted at or before the edge at
       which it leaves T; the late bypass covers the result accepted at that
       edge (section 5.1).
     - top ``+test=meetings`` (producer at k, k+1, k+2 against a consumer with
       a bank conflict) and ``+test=pipeline`` (result to operands in 3 cycles)
   * - 6
     - A second broadcast stage pushes the result path to four cycles.
     - serious
     - One broadcast stage is kept; the latency checks run on every change of
       the pipeline depth.
     - top ``+test=pipeline`` (issue to operands 4 cycles, result to operands
       3 cycles)
   * - 7
     - A register named twice is charged a bank conflict and two ORF entries.
     - minor
     - Sources that name one register share one read and one allocation
       (section 4).
     - top ``+test=pipeline`` and ``+test=meetings``; workload figure
       ``conflict_free_issue_pct`` = 100
   * - 8
     - Synchronously reset ready flops stay high for part of a cycle after
       ``rst_n`` falls, and a load is accepted while the partitions are still
       in reset.
     - serious
     - The ready flops are cleared asynchronously by ``rst_n`` and released one
       stage after the partitions leave reset (section 8.2).
     - top ``+test=core_reset`` (reset at five phases, access in the first
       ready cycle); four-state reset simulation
   * - 9
     - ``rst_n`` falls during a counter read's crossing and the read returns
       torn data or hangs.
     - serious
     - The core's reset state crosses into ``apb_clk``; pending and new counter
       reads end with ``apb_pslverr``; the snapshot is not reset (sections 7
       and 8.2).
     - top ``+test=reset_crossing`` (reset in each cycle of a counter read and
       of a CTRL write)
   * - 10
     - Ungated macro clock pins double the macro power.
     - serious
     - Each macro clock pin is driven through a clock gate enabled by the
       bank's read or write (section 2).
     - partition power run (not yet run); the four-state reset simulation
       checks every clock-gate enable
   * - 11
     - The top's IR share is spent by modelled feed points alone.
     - serious as planned
     - The top's supply pins are its M9 straps and the drop is counted from
       them; 1% in a partition and 2% at the top.
     - sign-off IR check at both levels (not yet run)
   * - 12
     - Insertion delay exceeds 650 ps with a stock partition tree.
     - serious
     - Strong LVT buffers on double-width wires for the trunk and H-tree, and
       a scripted partition tree held to 230 ps.
     - clock figure checks (``make clock-report-LEVEL``): 597 ps from the
       corner pin, 221 ps in the partition, at the slow corner
   * - 13
     - ``ld_data`` is first captured 600 um from its pins and misses its
       budget.
     - serious
     - The east-edge load buffer captures data and control; data moves to the
       partitions' load registers a cycle later.
     - placed and routed timing of the ``ld_`` inputs; top ``+test=loads``
       (back-to-back loads with ``ld_ready`` toggling)
   * - 14
     - Testing the partition through the top bench puts eight partition
       netlists into every gate-level run.
     - serious
     - The partition has its own bench driving ``dec_``, ``res_data`` and
       ``ld_data``.
     - partition bench, all runs

3. Cases of the second review
=============================

The four cases of the second review are listed below, with their outcome on
the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 15
     - A second load waits in the load buffer while its register is not yet
       pending, and a later reader gets the old value. A reader still waiting
       at l+1 behind a bank conflict sees a load issued after it.
     - serious
     - Every accepted load is pending from the T cycle that starts at l+1,
       wherever its data is; a source still waiting in T or the issue buffer at
       l+1 may see either value (section 5.2).
     - top ``+test=meetings`` and ``+test=loads`` (back-to-back loads with
       readers); Murphi models
   * - 16
     - A result installs a register in the LRF while a load to it is pending;
       the load then merges its lanes, and a released reader gets the result
       in all lanes.
     - serious
     - The load's winning T cycle invalidates the register's LRF and ORF
       copies, with priority over installs (section 5.2).
     - top ``+test=meetings`` (result and load on one register); Murphi
       message model
   * - 17
     - Port delays timed from the ``clk`` pin do not fit an insertion delay of
       about 550 ps, and zero minimum delays call for hold padding of the whole
       insertion delay.
     - serious
     - Port budgets count from the mean clock arrival at the registers
       (``at_mean_arrival``); the integration notes state the latency that the
       neighbouring registers must share.
     - sign-off timing of both levels; early constraint check in CI
   * - 18
     - After a reset of one domain alone, the core and the APB registers hold
       different configurations.
     - serious
     - The whole configuration is sent again when either reset ends; the core
       uses the reset value after its own reset until it arrives (section 7).
     - top ``+test=core_reset`` and ``+test=apb_reset``

4. Architecture changes since the plan
======================================

Later changes that touch the architecture were reviewed the same way, and are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Change and the case behind it
     - Severity
     - Rule now in the specification
     - Covered by
   * - 19
     - A result to a warp without a slot meets that warp's first instruction
       reading the same register; forwarding from the write path would need
       the written row a cycle longer in every partition.
     - minor
     - The tag stage schedules no MRF read of a row that a result write of the
       same T cycle targets; the source waits one cycle (section 5.1).
     - top ``+test=pipeline``
   * - 20
     - A held instruction is served in several decision words.
     - minor
     - Each word serves what it can and carries per-source load enables; the
       operand registers keep earlier sources until the last word (section 4).
     - top ``+test=pipeline``; partition ``+test=directed``
   * - 21
     - The load register is refilled in the edge of the previous load's write.
     - minor
     - The load path sustains at least one load every two cycles (section
       5.2).
     - top ``+test=loads`` (load rate with ``ld_valid`` held high)
   * - 22
     - Scan chains of the partitions reach the top's pins.
     - minor
     - The top has 36 chains: three in ``clk``, one in ``apb_clk`` and the
       partitions' 32 passed through (section 8.3).
     - scan shift simulation of every chain at both levels
   * - 23
     - ``ld_capture`` gated the load register's clock, and the gate's enable
       setup and early clock left the port path short.
     - minor
     - ``ld_capture`` is a data enable of the load register, with its own
       budget of 500 ps (sections 6.2 and 11.2).
     - partition placed and routed timing; partition ``+test=directed``

5. Review of the reader-wait rule
=================================

Under the first rule for pending loads, a source waited while any load to its
register was pending, so a stream of loads to one register held a reader
without bound. A review of the changed rule against the requirements and the
specification, made before the RTL changed, worked six cases through: a
recorded and a newer load to one register in both orders of their wins, a
load win in a reader's T cycle and in the cycles on either side, a result to
the register while the load is pending, a slot reassignment around the first T
cycle, a core reset during each of these, and a 32-load stream with results
on the bank in every allowed cycle. Its four findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 24
     - Loads to one register win their ports in adjacent T cycles, which the
       load rate needs. A reader that did not record them and may not read in
       a winning T cycle is held by every win, so its wait has no bound.
     - serious
     - A load does not win its port in a T cycle whose decision word serves a
       source that names its register, so the reader goes first. The held
       cycle counts as a loss, and a reader holds a load once at most, so a
       load still loses at most five times in a row. An instruction leaves T
       at most 18 T cycles after its first, with the derivation in section
       5.2.
     - Murphi pipeline model with the wait bound (``make model``), and its
       mutants of the first rule, of a win in a reading cycle and of a hold
       not counted as a loss (``make model-mutants``); top bench run
       ``+test=load_rate,reader_wait`` (eight readers under a 32-load
       stream, worst stay 14 T cycles against 18) and the stay of every
       delivered instruction in every bench run
   * - 25
     - The rule said that a source waits only while a recorded load has not
       won, though a source also waits for its bank and for a result to its
       row.
     - minor
     - A source waits for a load only while a recorded load to its register
       has not won its port (section 5.2).
     - wording
   * - 26
     - A source that did not record a load reads its register and allocates
       an ORF entry in the T cycle before the load wins. If the win spares the
       entry because its fill is still in flight, a reader that must see the
       load hits the stale fill.
     - serious
     - The winning T cycle invalidates every LRF and ORF copy of the
       register, an entry whose fill is still in flight included (section
       5.2). The tag stage applies it to the fills that it writes a cycle
       late.
     - Murphi pipeline model, and its mutant of a win that spares a fill in
       flight (``make model-mutants``)
   * - 27
     - Eleven sentences stated the first rule: every source of a pending
       register waits, no source reads the register before the win, and the
       wait has no bound. One said that a waiting source reads the macro,
       though a result accepted after the win is read from the LRF.
     - minor
     - Rewritten in sections 2, 4 and 5.2, and in the interface document,
       sections 2.2, 3.1, 3.3, 3.4, 4.2, 4.3, 5.1, 5.2 and 7.4.
     - this record

6. Review of the operand power changes
======================================

The operand power release gates the clocks of registers in the cycles in
which they would load a value that no output can observe, and keeps a macro's
write clock off for a load that leaves both of its lanes out. Before the RTL
changed, reviewers who had no part in the changes got the specification, the
interface document and the planned changes, and worked these cases through
them: a gated register read in the cycle after its enable falls, scan shift
through the gated registers, a core reset in mid-traffic with the gates
closed, a load winning its port while a macro's write clock stays off, and
every port whose value could change. They ran the four-state reset checks,
both benches one test at a time and a lockstep bench of the old and new load
buffers (200,000 cycles, ten resets in mid-traffic, no mismatch). Their
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 28
     - The immediate register's gate took its enable from the immediate
       select, which is decoded from a select register without a reset, so
       after a reset the enable is unknown and the partition's reset check
       fails.
     - serious
     - The enable is the immediate select of a loaded source only: the
       source load bits are reset, and a loaded operand is the only path by
       which the immediate reaches a pin.
     - ``make xcheck-grf_slice``
   * - 29
     - The LRF entries' write data was to be ANDed with the entry's write,
       on the claim that an entry captures only while written. With
       ``test_mode`` every gate is open, so the entries would capture 0 where
       the specification (section 8.3) and the partition bench expect the
       last result.
     - serious
     - The change was dropped. A variant that passes the write data in test
       mode passed the bench, but its cells moved the derived outline, and
       with the outline held it measured 53.68 mW with a fill-data gate
       (against 53.62 mW without either) and 53.41 mW with the hold repair
       that pads only what misses, which moved the top's clock window
       (``runs/2026-12-25-power.rst``).
     - partition bench ``+test=retention``
   * - 30
     - Comments and documents still gave the load register's enable as a
       data select with a fan-out of 132, a write clock per bank, and no
       clock gates at the top.
     - minor
     - The specification (sections 2, 10.1, 10.2, 11.2 and 12) and the
       comments were brought up to date.
     - this record
   * - 31
     - The free entries of the load buffer now keep stale data, and the
       partitions' ``ld_data`` pins show it in cycles without
       ``ld_capture``.
     - none
     - The partition captures ``ld_data`` only at the edge after
       ``ld_capture`` (section 6.2), and a capture needs a valid head, which
       a push always loads. No top-level port changes in any cycle.
     - lockstep bench of the review; top bench, all runs

7. Review of the load-rate change
=================================

Release 1.2 takes one load a cycle with a second load register in each
partition, as an ECO on release 1.1. Before the patch was written, a reviewer
who had no part in it got the specification, the interface document and the
planned change, and worked these cases through them: back-to-back loads to
one register with readers issued around them, a waiting reader whose load sits
in the second register, a load that wins in the cycle after a capture into the
other register, a reset of each domain with both registers full, scan shift
through the new registers, the forced ``res_ready`` cycle with two loads in
the registers, a stream of 32 loads, loads under a result stream with readers
waiting, and masks that leave partitions out. The reviewer also timed the
planned paths on release 1.1's routed databases and ran a small cycle model of
the plan on 2,000 random patterns. The protocol rules of section 5.2 held in
every case. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 32
     - The planned ready rule needed the same cycle's win at the east edge.
       The win is made in the tag stage about 530 um away with 133 to 144 ps
       of slack, and the ready register had 39 ps from ``ld_valid``.
     - serious
     - The ready counts the pending loads from registers (the pending record
       and the arriving load) less a win that no decision word can hold
       back, also from registers, and ``ld_valid`` selects between the two
       cases last (the specification, section 13.2).
     - top ECO timing (``runs/2026-12-26-load-rate-eco.rst``), bench run
       ``full_buffer`` of the load-rate testbench
   * - 33
     - With two registers filled and written in turn, a capture that is never
       written leaves the pointers out of step. The locked partition
       testbench does this in its directed load-mask case and in its
       retention run, which capture loads that they never write, as release
       1.1's single register allowed.
     - serious
     - No partition design with two registers can serve both: a capture and
       write in one cycle for the captured load, and the same pins for an
       older load, differ only in history. The rule that every capture is
       written once and in order is part of the partition interface
       (specification, section 13.1). The two locked runs stay in as listed
       misses of the partition's ECO configuration. A top-only third buffer
       entry that keeps the partition as it was overflowed the routing at
       the spine's east end (``runs/2026-12-26-load-rate-eco.rst``).
     - load-rate partition testbench, pending rows of the partition ECO
   * - 34
     - The second register and the enable logic load the partition's
       ``ld_capture`` and ``ld_data`` paths, which had 56 ps and 14 ps of
       setup slack.
     - minor
     - The ECO logic is placed beside register 0 and its gate, and the
       repair holds every path to its margin.
     - partition ECO timing and sign-off
   * - 35
     - A write pointer that moved only when a macro was written would miss
       loads whose mask leaves out all four of a partition's lanes.
     - minor
     - The write pointer moves on the registered ``dec_ld_wr`` whatever the
       mask (specification, section 13.1).
     - load-rate testbench run ``masks``
   * - 36
     - Documents still gave the load rate as one load every two cycles and
       ``ld_ready`` as the buffer's fill alone.
     - minor
     - The specification (sections 5.2, 6.2, 13) and the interface (sections
       2.2, 3.4, 6.2) were brought up to date.
     - this record
   * - 37
     - The message model had one load register, so the held-count rule was
       never explored.
     - minor
     - The message model takes two registers and the capture rule as a
       configuration of its own.
     - ``make model``
   * - 38
     - After a scan shift the pointers hold chain data, so without a reset a
       partition's loads would read each other's registers.
     - minor
     - A functional reset follows a shift (specification, section 13.1).
     - scan shift check, partition reset run
   * - 39
     - The specification gave one wait cycle to an access whose setup cycle
       falls while the synchronized APB reset is asserted. With
       ``apb_rst_n`` released in the first half of an ``apb_clk`` cycle and
       the setup cycle ending at the next edge (E0), the design takes two,
       in every release since 1.0. For one, ``apb_pready`` would have to rise
       at E1, where only the synchronizer's first stage has seen the release
       and the APB registers are still held in reset.
     - minor
     - The design stands, since it keeps both reset rules. The
       specification (section 8.2) and the interface (section 8.4) give the
       count in each case: two wait cycles for a setup at E0, one at E1 and
       none later. The run of the old sentence stays in as a listed miss.
     - load-rate testbench run ``apb_reset_waits`` (eight release phases,
       setups at E0 to E3); the run ``apb_reset`` is listed in the pending
       file
   * - 40
     - The top's trunk and H-tree took any clock layer from M4 to M7. On the
       routed top of release 1.3, 15.1 um of them lay on M4, in the spine's
       signal tracks, and each tap reached its partition's pin on M5.
     - minor
     - The trunk and H-tree nets keep to M6 and M7 (specification, section
       10.1); the spine's trees keep M4 to M7.
     - ``make clock-layers-galjoen_rf``, which fails on release 1.3's top
       with 13 wires off M6 and M7, and ``make clock-layers-mutant``
   * - 41
     - Synthesis merged the reset synchronizers' test-mode bypass into the
       registers' reset gates with a consensus term, so in the functional
       mode ``rst_n`` reached 611 D pins through a gate that the timer could
       not cut. A crossing entry and a reset bound without an end list
       passed them, and would pass any later raw use of ``rst_n``.
     - minor
     - Each bypass is one kept cell (specification, section 8.2). The
       reset bounds end at the registers that the resets reach, and the
       open crossing entry is gone.
     - ``make exceptions`` (seven endpoints under the ``rst_n`` bound),
       sign-off ``crossings`` and ``constrained``
