.. ============================================================================
.. specification.rst
.. Galjoen-RF block specification
.. ============================================================================

==========================
Galjoen-RF specification
==========================

1. Design
=========

Galjoen-RF is the operand register file of one GPU sub-core, built in ASAP7 for
a clock period of 850 ps (1.18 GHz). It holds 16 resident warps of 32
registers. Each register is 32 lanes of 32 bits, so the main register file
(MRF) holds 512 warp registers, 64 KB. Two flop caches sit in front of the MRF
for the active warps: the last-result file (LRF, one entry a warp) and the
operand file (ORF, four entries a warp). The number of active warps is
``ACTIVE_WARPS`` in ``galjoen_pkg`` (accepted range 3 to 8).

The block accepts one decoded warp instruction a cycle and delivers its three
source operands, 3,072 bits, four cycles later. It takes back one ALU result
(1,024 bits) a cycle and a masked load write-back (1,024 bits) on
valid/ready handshakes, and has an APB slave for configuration and event
counters.

The design has two levels. The top, ``galjoen_rf``, holds the spine logic and
eight copies of the hardened partition ``grf_slice`` (``u_slice0`` to
``u_slice7``). Partition p serves lanes 4p to 4p+3. The spine tags the cached
entries, picks each operand's source, arbitrates the banks, chooses victims
and broadcasts one decision word a cycle. The partitions hold the data.

The caches are write-through. Every ALU result and every load is written to
the MRF, so a cached entry is never dirty, and an eviction or invalidation
never writes back.

2. Main register file and memories
==================================

Warp w, register r lives in bank (r + w) mod 4, row 8w + r/4 (integer
division). A row therefore holds exactly one register of one warp, and
registers r to r+3 of one warp fall in four different banks.

Each partition holds eight ``fakeregfile_128x64`` macros (128 rows of 64 bits,
one read port, one write port, a bit write mask). Bank b of partition p is
``u_mrf_b<b>_h0`` (lanes 4p and 4p+1) and ``u_mrf_b<b>_h1`` (lanes 4p+2 and
4p+3). Lane 4p+2h+i of a macro row is bits 32i+31 to 32i. Each macro sits in a
``grf_sram_128x64`` wrapper. Its read clock is gated by the bank's read enable
and its write clock by its own write enable, through ``grf_clock_gate``. A
macro's write enable is the bank's result write, or the bank's load write
when the load's mask holds at least one of the macro's two lanes, so a load
that leaves both lanes out does not clock that macro.

A macro reads its row at the rising edge of its read clock and drives the data
until its next read. An MRF source takes the data of its bank's last read, and
a reset clears the read enables, so the read data holds over idle words and
across a reset. A write lands at the rising edge of its write clock. A row
is never read and written at the same edge: the tag stage schedules no such
pair (sections 5.1 and 5.2), and the simulation model returns unknown data if
it happens.

3. Top-level interface
======================

3.1 Ports
---------

The ports are listed below by interface. Lane l of a 1,024-bit bus is bits
32l+31 to 32l.

============================ ===== ====== ========================================
Port                         Dir   Width  Function
============================ ===== ====== ========================================
``clk``                      in    1      main clock, 850 ps
``rst_n``                    in    1      main reset, asynchronous assert, low
``iss_valid``                in    1      issue word valid
``iss_ready``                out   1      issue word accepted at this edge
``iss_instr``                in    64     issue word (section 3.2)
``res_valid``                in    1      ALU result valid
``res_ready``                out   1      ALU result accepted at this edge
``res_warp``                 in    4      result warp
``res_reg``                  in    5      result register
``res_data``                 in    1024   result, all 32 lanes
``ld_valid``                 in    1      load write-back valid
``ld_ready``                 out   1      load accepted at this edge
``ld_warp``                  in    4      load warp
``ld_reg``                   in    5      load register
``ld_mask``                  in    32     lane write mask, bit l for lane l
``ld_data``                  in    1024   load data
``opd_valid``                out   1      one cycle high for each instruction
``opd_tag``                  out   7      tag of the instruction on ``opd_src*``
``opd_src0`` .. ``opd_src2`` out   1024   source operands
``apb_clk``                  in    1      APB clock, 5 ns, asynchronous to clk
``apb_rst_n``                in    1      APB reset, asynchronous assert, low
``apb_psel``                 in    1      APB select
``apb_penable``              in    1      APB enable
``apb_pwrite``               in    1      APB write
``apb_paddr``                in    12     APB byte address
``apb_pwdata``               in    32     APB write data
``apb_prdata``               out   32     APB read data
``apb_pready``               out   1      APB ready
``apb_pslverr``              out   1      APB error
``scan_en``                  in    1      scan shift enable
``test_mode``                in    1      test mode
``scan_in``                  in    36     scan chain inputs
``scan_out``                 out   36     scan chain outputs
============================ ===== ====== ========================================

A transfer on ``iss``, ``res`` or ``ld`` completes at a rising edge of ``clk``
at which valid and ready are both 1. Every ready output comes from a register.
``opd_valid`` is 1 for exactly one cycle for each accepted instruction, and
``opd_src0..2`` and ``opd_tag`` are meaningful only in that cycle.

3.2 Issue word
--------------

The issue word ``iss_instr`` has the fields below. Source s occupies bits
7s+10 to 7s+4.

=========== ======= ==========================================================
Field       Bits    Meaning
=========== ======= ==========================================================
warp        3:0     warp number, 0 to 15
src0 reg    8:4     source 0 register
src0 mode   10:9    source 0 mode
src1 reg    15:11   source 1 register
src1 mode   17:16   source 1 mode
src2 reg    22:18   source 2 register
src2 mode   24:23   source 2 mode
tag         31:25   returned on ``opd_tag``
immediate   63:32   driven to every lane by the immediate mode
=========== ======= ==========================================================

The source modes are listed below.

==== ================ =========================================================
Code Mode             Operand
==== ================ =========================================================
0    unused           zero in every lane
1    register         the register; a main-file read allocates an ORF entry
2    immediate        the immediate field in every lane
3    register, no ORF the register; a main-file read allocates no ORF entry
==== ================ =========================================================

4. Pipeline
===========

The stages count clock edges from the edge at which the issue handshake
completes (edge k).

==== ===== ===================================================================
Edge Stage Action
==== ===== ===================================================================
k    I     issue word in the two-entry issue skid buffer
k+1  T     slot lookup, tag compare, source choice, ORF allocation, bank read
           arbitration, tag update; decision word in the spine's register
k+2  B     decision word in every partition's ``dec_`` registers
k+3  R     macros capture the read rows; per-source selects registered
k+4  O     LRF, ORF and macro data muxed into the operand registers; ORF
           fills written; ``opd_valid`` and ``opd_tag`` registered
==== ===== ===================================================================

An instruction whose sources need no more than one read of each bank leaves
T in one cycle, and its operands are at the pins after edge k+4. Each further
read of one bank holds the instruction in T for one more cycle. Each cycle in
T produces one decision word, which serves the sources that it can. These are
the immediate and unused sources, the sources that hit the LRF or ORF, and the
first main-file read of each bank in source order, among the sources that do
not wait for a load (section 5.2) or for a result's row. The operand registers of a partition keep
the sources already served until the last word arrives, and ``opd_valid`` rises
with the last word's O edge. Sources that name one register count as one read
and one ORF allocation.

A result is accepted at edge r. Its control is in the spine and its data in
each partition's result input register at r. The T cycle that closes at r+1
installs it in the warp's LRF tag, invalidates every ORF copy of the register,
and schedules its MRF write. The partition moves the data through two more
registers and writes the LRF entry and the macro row at edge r+3. A result
therefore reaches the operand pins at edge r+3 at the latest (section 5.1).

5. Ordering and visibility
==========================

5.1 Results
-----------

A decision word that leaves T at edge e sees every result accepted at or
before e. Results accepted at e-1 or earlier are seen through the tags, which
T compares after this cycle's result install (next-state tags). A result
accepted at e itself is compared in the following cycle with the word that
left at e; where a served register source names the result's register, the
late bypass select (``dec_late``) makes the operand take the result data from
the partition's last result register in that word's O cycle.

An instruction issued at edge k leaves its first word at k+1 or later, so it
sees every result accepted at or before k+1. For a result accepted after the
edge at which a source's word left T, the operand is either the old or the new
value, whole for each operand. The scheduler must not rely on which.

Cached copies follow these rules in every T cycle.

* A result installs its register in the LRF entry of its warp's slot, if the
  warp holds a slot, and invalidates every ORF copy of the register, including
  an entry whose fill is still in flight.
* A source is taken from the LRF if the LRF tag matches, else from the ORF if
  an ORF tag matches, else from the MRF.
* The tag stage never schedules an MRF read of a row that a result write
  scheduled in the same T cycle targets. Such a source (a result to a warp
  without a slot, met by that warp's first instruction) waits one cycle.

5.2 Loads
---------

A load is accepted at edge l into the two-entry load buffer at the east edge.
It is pending from the T cycle that starts at l+1 to the end of the T cycle in
which it wins its bank's write port. The spine tracks every pending load,
whether its data is still in the load buffer or already in the partitions'
load registers. At most three loads are pending at once, at most two in the
load buffer and at most two in the load registers (section 13.2).

In the first T cycle of an instruction, the cycle in which it first stands at
the head of T, the spine records the loads that are pending. A source waits in
T for a load only while a recorded load to its register has not won its port,
and it still waits in the T cycle of that win. A load that becomes pending
after the first T cycle holds no source of the instruction. A source that waits
for a load claims no bank read port.

Loads win their ports in the order in which they were accepted. The oldest
pending load competes for its bank's write port in every T cycle and takes it
in a T cycle in which no result writes that bank and the decision word serves
no source that names its register. A reader therefore goes first, and its
macro read at e+2 falls before the load's write. The load's macro rows are
written two edges after the winning T cycle with ``ld_mask`` applied. In the
winning T cycle every LRF and ORF copy of its register is invalidated, an entry
whose fill is still in flight included, with priority over an install in that
cycle. A copy made while the load was pending, by a result install or by a
source that did not wait for the load, therefore leaves no stale value. A
source that waited for the load reads its register in a later T cycle and finds
the merged row in the macro, or in the LRF a result accepted after the win. A
load is never forwarded to an operand.

A load loses its port in a T cycle in which a result writes its bank or the
decision word serves a source that names its register. A load that has lost
its port in four consecutive T cycles takes it in the next T cycle that begins
with no result. For this ``res_ready`` is 0 for the one cycle after the fourth
loss. The result accepted at the edge that ends the fourth loss can still take
the port once more, so a load loses at most five times in a row. A reader holds
a load back in one T cycle at most, and only in one of the first three T cycles
in which the load is the oldest. Only the instruction that is in T when the
load becomes pending can hold it, because every later instruction records the
load or finds it written. By the time the load is the oldest, the recorded
loads of that instruction have won, and one decision word serves all of its
sources that name one register, so its last sources are served within three T
cycles. ``res_ready`` falls for no other reason while ``rst_n`` is high.

An instruction issued at l+1 or later sees the load. An instruction issued at
l or earlier does not see it, except that a source still waiting in T or in
the issue buffer at edge l+1 may see either value, whole for each operand. An
instruction issued at l+1 or later has its first T cycle at l+1 or later, so it
records the load or finds it already written.

An instruction leaves T at most 18 T cycles after its first T cycle, so its
operands reach the pins at most 22 edges after the edge at which it reaches the
head of the issue buffer. The bound is derived below, with the first T cycle
numbered 0.

* The instruction records at most three loads. They are the oldest pending
  loads, so the first competes from cycle 0 and each of the others from the
  cycle after the previous win.
* No reader holds a recorded load, because every source that names its
  register waits for it. A recorded load loses only to results, at most five
  times in a row, and wins within six T cycles of becoming the oldest. The last
  recorded win falls in cycle 17 at the latest.
* After cycle 0 a source waits only for a recorded load to its register or for
  its bank, taken by an earlier source of the same word. The result-row wait
  of section 5.1 arises only in cycle 0, and a load that was not recorded never
  holds a source.
* One load wins in a T cycle, so the recorded wins free one register a cycle at
  most, and each bank serves one read a cycle. A register that is free in cycle
  0 is read by cycle 2, and one freed by a win in cycle j is read by cycle j+1
  or cycle 2, whichever is later. The sources freed by the last recorded win
  name one register and are read in cycle 18 at the latest.

Writes to one register take effect in the order in which they win a write
port. The scheduler must not have a result and a load for one register in
flight if it depends on their order.

While no result takes the loads' banks and no source names a pending load's
register, the load path takes one load a cycle, with two load registers in
each partition and the ready rule of section 13.2. Release 1.1 took at least
one load every two cycles, because its single load register held a captured
load until the load's macro write.

5.3 Slots and victims
---------------------

Each of the ``ACTIVE_WARPS`` slots holds one warp, its LRF entry and four ORF
entries. An instruction whose warp holds no slot takes the slot of least recent
issue in its first T cycle. All the slot's tags are invalidated at once and
nothing is written back. Older instructions still read the old entries, because
every array write that follows the reassignment lands after their O cycle.

An ORF allocation picks the least recently used of the warp's four entries
among those that the same decision word neither reads nor allocates. An entry
becomes most recently used when a word reads or allocates it, in source order
within one word. Where several sources name one register, the first of them in
source order decides whether its main-file read allocates an entry. A reset
makes ways 0 to 3 of every slot the least to the most recently used, so the
first four allocations of a slot after a reset fill ways 0, 1, 2 and 3 in that
order.

5.4 Meetings of requests
------------------------

The interface document lists the outcome of every case in which requests
meet on one register or resource.

6. Partition interface
======================

6.1 Ports
---------

``grf_slice`` has the ports below. Every ``dec_`` input comes from a spine
register and is registered in the partition at the next edge (B). Source s
occupies bits [3s+2:3s] of ``dec_src_sel``, [5s+4:5s] of ``dec_src_index``,
[2s+1:2s] of ``dec_src_bank`` and bit s of the one-bit-a-source fields.

===================== ===== ===== ============================================
Port                  Dir   Width Function
===================== ===== ===== ============================================
``clk``               in    1     main clock
``rst_n``             in    1     synchronous reset, low, registered once
                                  at the pin
``dec_src_sel``       in    9     operand select: 0 zero, 1 immediate, 2 LRF,
                                  3 ORF, 4 MRF
``dec_src_load``      in    3     load the source's operand register
``dec_src_index``     in    15    LRF slot, ORF entry (4 x slot + way), or
                                  the ORF entry to fill for an MRF source
``dec_src_bank``      in    6     bank of an MRF source
``dec_src_fill``      in    3     write the MRF data into the ORF entry
``dec_imm``           in    32    immediate
``dec_rd_en``         in    4     bank read enable
``dec_rd_row``        in    28    bank read row, 7 bits a bank
``dec_res_take``      in    1     the spine accepted a result at the edge
                                  that launched this bit
``dec_res_wr``        in    1     write the last result register to the MRF
``dec_res_bank``      in    2     result bank
``dec_res_row``       in    7     result row
``dec_res_lrf``       in    1     write the last result register to the LRF
``dec_res_slot``      in    3     LRF slot
``dec_ld_wr``         in    1     write the load register to the MRF
``dec_ld_bank``       in    2     load bank
``dec_ld_row``        in    7     load row
``dec_late``          in    3     late bypass select for the word in R
``ld_capture``        in    1     capture ``ld_data`` and ``ld_mask`` at the
                                  next edge
``ld_data``           in    128   load data for lanes 4p to 4p+3
``ld_mask``           in    4     load lane mask for lanes 4p to 4p+3
``res_data``          in    128   result data for lanes 4p to 4p+3
``opd_src0..2``       out   128   operand registers
``scan_en``           in    1     scan shift enable
``test_mode``         in    1     test mode
``scan_in``           in    4     scan chain inputs
``scan_out``          out   4     scan chain outputs
===================== ===== ===== ============================================

6.2 Timing of the partition fields
----------------------------------

The table below gives, for a decision word that leaves T at edge e, a result
accepted at edge r and a load register write won at T edge t, the edge at
which each field acts inside the partition.

============================= =================================================================================
Field                         Acts at
============================= =================================================================================
``dec_rd_en``, ``dec_rd_row`` macro read at e+2
``dec_src_*``, ``dec_imm``    operand register and ORF fill at e+3
``dec_late``                  from the spine at r+1, for the word in R, operand register at r+3
``res_data``                  result input register at r (every edge)
``dec_res_take``              from the spine at r, last result register loaded at r+2, held to the next take
``dec_res_*``                 from the spine at r+1, LRF and macro write at r+3
``dec_ld_*``                  from the spine at t, macro write at t+2 from the register named by the write pointer
``ld_capture``                from the spine at c, load register named by the capture pointer loaded at c+1 (an enable, not registered at B)
============================= =================================================================================

7. Configuration and counters
=============================

The APB slave (APB3, ``apb_clk``) has the registers below. Addresses are byte
addresses. An access to any other address, or to an address with
``apb_paddr[1:0]`` not zero, and a write to a read-only register, end with
``apb_pslverr`` at 1 and change nothing. Every access ends with
``apb_pready`` at 1; register accesses complete in their first access cycle,
counter reads after the crossing.

========== ========= ====== ====== ============================================
Address    Name      Access Reset  Contents
========== ========= ====== ====== ============================================
0x000      ID        RO     --     0x4752, version 0x01, ``ACTIVE_WARPS``
0x004      CTRL      RW     0x3    bit 0 ORF allocation enable, bit 1 counter
                                   enable; other bits read 0
0x008      STATUS    RO     --     bit 0 core in reset, bit 1 CTRL transfer in
                                   flight or due
0x100+4i   COUNT i   RO     0      event counter i, i = 0 to 8
========== ========= ====== ====== ============================================

The ID register reads {8'h47, 8'h52, 8'h01, ACTIVE_WARPS}. With the ORF
allocation enable at 0, mode 1 behaves as mode 3. With the counter enable at
0, the counters hold.

CTRL crosses into ``clk`` by a four-phase request and acknowledge handshake,
with the value held stable in ``apb_clk`` while the request is up. A write to
CTRL completes at once, and a newer value follows when the transfer in flight
ends. When either reset ends, the APB side sends the whole configuration again,
so both domains agree after every reset. Until it arrives, the core uses the
reset value after its own reset, and keeps its last value during and after an
APB reset.

The counters are 32 bits, wrap, are cleared by the core reset, and count in
``clk`` as listed below.

=== ============== ===============================================================
i   Counter        Increment
=== ============== ===============================================================
0   issued         each accepted instruction
1   conflicts      each T cycle that ends with a source held by a bank conflict
2   LRF hits       each source operand served from the LRF
3   ORF hits       each source operand served from the ORF
4   MRF reads      each bank read
5   results        each accepted result
6   loads          each load written to the MRF
7   load stalls    each cycle with ``ld_valid`` at 1 and ``ld_ready`` at 0, from
                   the edge at which the spine leaves reset, so cycles before the
                   readies rise count too
8   reassignments  each slot given to a new warp, a free slot after reset too
=== ============== ===============================================================

Hits count one for each source operand, so a register named twice and found
in the LRF counts two LRF hits, while its main-file read counts one.

A counter read crosses by a four-phase handshake: the APB side raises a
request with the counter number, the core copies the counter into a snapshot
register and acknowledges, and the APB side returns the snapshot. The snapshot
register is not cleared by the core reset, so an acknowledged read stays
stable.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

``clk`` runs at 850 ps and ``apb_clk`` at 5 ns, asynchronous to each other.
Only CTRL, the counter read handshake and the core's reset state cross between
them, each through two-flop synchronizers (``grf_sync``).

8.2 Resets
----------

``rst_n`` is asserted asynchronously and released through ``grf_reset_sync``
in ``clk``, then pipelined to each partition's ``rst_n`` pin. ``iss_ready``,
``res_ready`` and ``ld_ready`` are cleared asynchronously by ``rst_n`` itself,
so no transfer completes at an edge at which ``rst_n`` is low, and are released
by a reset synchronizer stage one edge after the partitions leave reset. If
the spine's synchronized reset rises at edge s, each partition's ``rst_n`` pin
rises at s+1 and its registered reset at s+2, and the ready outputs rise at
s+3. The first transfer after a reset can complete at the first edge at which
a ready output is 1 (s+4). ``apb_rst_n`` does the same in ``apb_clk``, and holds
``apb_pready`` at 0.

The test-mode bypass of the reset synchronizers, of the partitions' release
stage and of the ready flops' release stage is one AND-OR cell each, behind
``grf_reset_bypass``: the output is ``test_mode`` and the raw reset, or the
stage. The stage is cleared by the raw reset itself, so this equals a
multiplexer on ``test_mode``, and synthesis keeps the cell apart from the
logic behind it. With ``test_mode`` at 0 the cell passes no path from the raw
reset, so in the functional mode ``rst_n`` reaches only the reset
synchronizer, the release stages and the ready flops, and ``apb_rst_n`` only
its synchronizer and ``apb_pready``.

A reset of one domain alone leaves the other running.

* ``rst_n`` alone clears the spine, the partitions, the counters and the
  core's copy of CTRL, and discards every instruction, result and load in
  flight. The MRF contents are kept, except that a write in flight when
  ``rst_n`` is asserted may or may not land. A counter read pending or started
  while the core is in reset ends with ``apb_pslverr``. STATUS bit 1 reads 1
  during a core reset, since a resend of CTRL is due.
* ``apb_rst_n`` alone returns CTRL to its reset value in ``apb_clk``, ends any
  APB access, and leaves the core running on its last CTRL value until the
  resent configuration arrives. The CTRL value and counter number held for a
  crossing are not reset, so a reset cannot change them while the other side
  samples.

After ``apb_rst_n`` rises, the APB reset synchronizer's last stage rises at
the second ``apb_clk`` edge that samples the release, and the APB logic leaves
reset at the third. An access whose setup cycle ends at the first of these
edges takes two wait cycles, one that ends at the second takes one, and later
accesses take none. The interface document gives the count for each case in
section 8.4, with the case that shows why fewer is not possible.

The minimum lengths below cover the reset pipeline to the partitions and the
crossing of the core's reset state into ``apb_clk``. Both clocks must run
during a reset. Outside a reset either clock may stop, and a CTRL transfer or
counter read in flight completes once both run.

=============== ===============================================================
Reset           Minimum assertion
=============== ===============================================================
``rst_n``       18 cycles of ``clk`` and 3 cycles of ``apb_clk`` (15 ns)
``apb_rst_n``   3 cycles of ``apb_clk`` and 3 cycles of ``clk``
=============== ===============================================================

8.3 Modes
---------

The two modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, both clocks run at 10 ns, and every flop but the
synchronizers and the asynchronously cleared ready flops is on a chain. Chains
stay inside one clock domain. ``test_mode`` bypasses the reset synchronizers
and turns on every register clock gate. The macros still read and write only
at their enables, so a test leaves the MRF contents and read data unchanged. ASAP7's scan flops have no asynchronous reset,
so every other flop resets synchronously.

The top has 36 chains: chains 0 to 2 hold the spine's ``clk`` flops, chain 3
its ``apb_clk`` flops, and chain 4p+c+4 is chain c of partition p, passed
through the top.

Chains are stitched by location at placement. Once the partition's clock
tree stands, each of its chains is ordered again, with the same flops and
ports, so that a shift step seldom captures more than 1.5 ps after it
launches at FF, and runs from the flop nearest its input port to the one
nearest its output port. Such steps otherwise need hold buffers, which took
most of the partition's hold cells before the reorder.

9. Floorplan
============

The figures in sections 9 to 11 come from the runs at ``ACTIVE_WARPS`` = 8,
after clock tree synthesis with placement parasitics at the slow corner (SS).
Every figure that rests on the register file macro is an estimate, because
the kit gives the macro a single Liberty view, which is derated by 10% each
way.

9.1 Partition
-------------

The partition is sized from its synthesized cells at 63% utilization. Flops
are counted at the size of their scan version, and 10% of the cell area is
added for repair and the clock tree. The derivation is given below.

=========================================== ===============================
Item                                        Value
=========================================== ===============================
synthesized cells                           about 22,000
cell area with scan flops                   4,394 um2
repair and clock tree, 10%                  439 um2
macros, 8 of 8.36 x 33.6 um                 2,247 um2
core area at 63%                            11,240 um2
core, width 1.86 x height, on the grid      144.720 x 77.760 um
die, one 2.16 um step added on each side    149.040 x 82.080 um
die area                                    12,233 um2
=========================================== ===============================

Synthesis gives about 22,000 cells a partition and 13,200 at the top at
``ACTIVE_WARPS`` = 8, so the block's planned size is about 189,000
synthesized cells, not the 330,000 of the first estimate. Nothing is added to
reach the first estimate.

Hold cells, the buffers of hold repair and the delay cells of the timing ECO,
are held under 7% of the cell area of the whole block. In run release-1.1
they are 3.45% of the partition's cell area, 18.4% of the top's own and 4.66%
of the flat design (release-1.0-3: 2.67%, 22.9% and 4.55%). The top's share
comes mostly from the load buffer's inputs, whose long clock path spreads
their hold window under OCV. The top's hold repair pads only the ends that
miss their aim, with the margin that flat timing needs on the load buffer's
inputs alone; before that, the routed repair had padded the operand outputs
with 15 to 43 ps of hold slack in hand. On run release-1.0-2 they took 7.17%, over the target,
because most of the partition's hold buffers drove scan inputs, which the
chain order of section 8.3 spares.

Widths snap to 0.432 um, the common pitch of the placement site and the M5
tracks, and heights to 2.16 um, the common pitch of the rows and the M4
tracks, so that the pins of both rows of partitions stand on the top's
tracks. The step added on each side keeps the macros' M4 pins on tracks. The
width of 1.86 times the height is chosen so that four partitions side by
side, with the spine and the lane strips of section 9.2, give the top its
outline of about 2.5:1. At that ratio the core height rounds to 36 rows of
the 2.16 um grid, so the placed core is 11,253 um2 and its utilization 62.8%.

The eight macros stand along the inner edge in four facing pairs, 36.180 um
apart (a quarter of the core width), with the west macro of each pair mirrored so that the pair shares one
pin channel. The channel is 9.352 um wide, enough for about five hold buffers
for every input of its two macros at the target density, between 2 um halos.
The lanes 4p and 4p+1 macros (``h0``) fill the west half and the lanes 4p+2
and 4p+3 macros (``h1``) the east half.

The partition's pins are listed below. Every pin is on M5.

========== ====== ============= ===================================================
Edge       Pins   Pitch         Contents
========== ====== ============= ===================================================
outer      512    0.240 um      ``res_data`` and ``opd_src0..2`` bit by bit, lane
                                4p at the west
inner      273    0.240 um      ``clk`` at the centre; to its west the load data
                                and mask of lanes 4p and 4p+1, ``dec_src_*``,
                                ``dec_imm``, ``rst_n``, ``scan_en``, ``test_mode``
                                and ``scan_in``; to its east ``dec_rd_*``,
                                ``dec_res_*``, ``dec_ld_*``, ``dec_late``,
                                ``ld_capture``, ``scan_out`` and the load data and
                                mask of lanes 4p+2 and 4p+3
========== ====== ============= ===================================================

The outer pitch is every fifth M5 track. The 2,925 tracks clear of the corners
hold 512 pins at five tracks each, so the pins span 122.6 um about the centre
of the edge. The inner pins stand only on the 1,517 tracks that no macro
covers, so that each pin reaches the logic through a pin channel or the gap
between two pairs, and no wire runs along the edge under a macro. Their pitch
is every fifth of those tracks, the widest that fits the 141 pins west of
``clk`` and the 131 east of it.

9.2 Top
-------

The top is two rows of four partitions about a horizontal spine. The north
row (``u_slice0`` to ``u_slice3``, lanes 0 to 15) is placed R0 and the south
row (``u_slice4`` to ``u_slice7``, lanes 16 to 31) MX, so every outer edge
faces out and the lanes run west to east on both edges. The partitions abut
each other with no channel, because nothing of the top passes between them
and every micron of width lengthens the load bus and the decision broadcast.

A lane strip of rows lies between each row of partitions and its die edge. It
holds the buffer of each of its 2,048 lane ports, at under 45% use of its
rows, and it reaches across one of the spine's M6 straps, through which its
rails join the grid above. That takes 6.48 um, 24 rows, at each edge.

The spine's height is set by its horizontal tracks, since only M4 and M6 run
horizontally among the top's signal layers. It carries each net of a
partition's inner edge once, and the load control from the east edge to the
tag stage. The derivation is given below.

=========================================== ===============================
Item                                        Value
=========================================== ===============================
nets on the partitions' inner edges         1,252
load control wires                          11
wires in all                                1,263
tracks, M4 at 0.048 um and M6 at 0.064 um   36.46 a micron
height at 60% track use                     57.74 um
height on the 2.16 um grid                  58.320 um
=========================================== ===============================

The die is 596.160 um wide (four partitions) and 235.440 um high (two
partitions, the spine and two lane strips), 140,360 um2 at an aspect ratio
of 2.53:1. The top's pins are
listed below.

========== ====== =========== =====================================================
Edge       Pins   Layer       Contents
========== ====== =========== =====================================================
north,     4,096  M5          ``res_data`` and ``opd_src0..2``, each pin across
south                         the lane strip from the partition pin that it
                              connects to
west       243    M4, M6      issue, result control, ``opd_valid``, ``opd_tag``,
                              APB, ``rst_n`` and test ports, within the spine
east       1,067  M4, M6      ``ld_data`` and ``ld_mask`` lane by lane, north
                              lanes first, with the load control in the middle
south      1      M7          ``clk``, 1.232 um from the south-west corner
========== ====== =========== =====================================================

The pins draw the tag stage, issue and APB logic to the west end of the spine
and the load buffer to its east end.

9.3 Layers and power grid
-------------------------

Signals route on M2 to M6 in a partition and on M2 to M7 at the top. Clock
nets route on M4 to M6 in a partition and on M4 to M7 at the top, but for the
top's trunk and H-tree, which keep to M6 and M7 (section 10.1). M8 and M9
carry power only. The grids are given below.

========== ============ =====================================================
Level      Supply pins  Straps (width and pitch)
========== ============ =====================================================
partition  M6 straps    M1 and M2 rails; M5 0.216 um at 6.480 um, and 8 more
                        pairs over the rows between the macros; M6 0.288 um
                        at 4.480 um; M5 0.120 um at 2.592 um across the
                        macros' M4 supply pins
top        M9 straps    spine M5 0.120 um at 6.480 um and M6 0.288 um at
                        8.960 um from 5.376 um, out to the die edge; M7 0.544 um at
                        5.440 um; M8 and M9 1.600 um at 10.800 um, VDD and
                        VSS 1.000 um apart, the first 5.400 um from the west
                        edge, from edge to edge
========== ============ =====================================================

The partition's M5 straps are 0.216 um wide; at 0.120 um the cells between
the macro pairs dropped 1.08%. The rows between two macros are 5.3 to 6.2 um
long, and their rails reach the grid only where a core M5 strap crosses them,
so the grid stage adds a pair of core straps over such rows wherever a point
of a rail lies more than 2.5 um from a strap of its net (8 pairs), and fails
if one is not drawn. Without them the far ends of rows fed from one end
dropped 1.03% (a clock trunk buffer); with them the partition drops 0.34%
on run release-1.0-3.
The M4 to M5 vias onto the macros' M4 supply pins have M4 plates of their
cuts' height (0.120 x 0.024 um), inside the pins: the 0.096 um height of the
pins, which pdngen gave the plates, is an even multiple of the M4 width, which
rule M4.W.3 forbids where no macro pin is drawn under the plate.
The spine's M6 straps stand at twice the partition's pitch to leave its
horizontal tracks to signals. The top's M7 straps drop onto the partitions'
M6 straps through V6. The top's straps above M6 stand at twice the density of
the first grid, which let 3.4% of drop at the partitions' centres, where the
static analysis draws each partition's current. The lane strips reach the
grid through the spine's M6 straps that cross them, and their two rows along
the die edge are left out, since the lane pins keep the straps from the edge.
The spine's M6 straps start 5.376 um from the south die edge, so that one
VDD and VSS pair lies inside each 6.48 um strip (at 5.376 um in the south
strip and at 229.376 um in the north strip, which starts at 228.960 um).

10. Clock tree
==============

10.1 Top
--------

``clk`` enters on M7 at the south-west corner. A buffered trunk runs north
over the south-west partition to the spine, where the first buffer stands,
and along the spine's centre line to the root at the die's centre line, with a
repeater every 100 um at most. From the root an H-tree branches to the centres
of the west and east halves, then to the four column centres, then to eight
taps, one beside each partition's ``clk`` pin. The trunk and the H-tree use
BUFx16f buffers, the taps BUFx12f, all on double-width, double-spaced wires.
Every net from the corner pin to the eight partition pins routes on M6 and M7
alone, but for the vias and landings at its pins: the trunk runs north on M7
and along the spine on M6, the H-tree's branches on M6, and each tap reaches
its partition's pin on M7. These are the top's layers of least resistance,
and they leave the spine's M4 tracks to signals. The tree is symmetric, so
the taps agree closely.

Each column centre also feeds a spine tap, behind which a conventional tree
reaches the spine's registers of that column. The spine's clock gates (66 of
the load buffer, one for each lane of each entry and one for each entry's warp
and register, and 9 of the event counters) take a gate tap of their own beside
the spine tap of their nearest column, with a conventional tree to the gates'
clock pins. A gate drives its 9 to 33 registers directly, as a ``ICGx8DC``,
and stands at the centre of its registers.
Delay buffers stand ahead of each spine and gate tap until its latest register
sees the edge 7 ps ahead of the partitions' latest register, which holds the
port-path registers within 5% of the period of the block's mean arrival.
``apb_clk`` has a conventional tree of its own.

10.2 Partition
--------------

The partition's tree is built by script from the ``clk`` pin at the centre of
the inner edge. A root and trunk level stand in the middle of the partition,
so the pin sees one wire and two buffers. Below them, the entry clock gates
stand one level above the leaves, each at the centre of the leaf buffers it
drives, and registers without a gate get a buffer level in their place so
that every register sits equally deep. That level is a ``BUFx6f`` whose delay
follows the clock gate's at both SS and FF, so the ungated port registers see
the edge with the gated cache registers at every corner. A leaf drives 16 registers at most,
within 60 um. The leaves of gated registers are ``BUFx12f``. The leaves of the
ungated registers switch on every cycle and are ``BUFx6f``, which takes about
a third of their power and brings their registers closer to the gated ones'
arrival. The trunk is ``BUFx12f`` and the roots ``BUFx24``. The macro clock
gates drive their macro's clock pin alone. Every wire above the leaves is
double width and double spaced.

10.3 Insertion delay and skew
-----------------------------

The insertion delay from the corner pin is held to 650 ps at SS. It is split
between the partition's tree, from its pin to its registers, and the top's
trunk and H-tree, from the corner pin to a tap. In the 149 um wide partition
the registers of one cache entry span all four lanes, about 145 um, so a
gate's leaf net is long and its gated registers see the edge last. The
partition's tree is therefore given 260 ps, and the 596 um die leaves 390 ps
from the corner pin to a tap, about 64 um of trunk more than the first
outline needed. The budgets and the figures of flat timing across both routed
levels (run release-1.1: extracted wires, SS, both modes) are given below.

=========================================== ========= ===================
Item at SS                                  Budget    Flat timing
=========================================== ========= ===================
corner pin to a partition tap               390 ps    356.0 to 360.6 ps
partition pin to registers, min/max         260 ps    144.9/235.5 ps
insertion from the corner pin, min/max      650 ps    500.9/596.1 ps
skew, all registers and macro clock pins    120 ps    95.2 ps
spread of the eight partition taps          20 ps     4.6 ps
=========================================== ========= ===================

The balanced spine taps set the latest register, so the insertion delay is
that of the spine's latest register. The port budgets of section 11.1 count
from the mean arrival at the block's registers.

11. Budgets
===========

11.1 Top-level ports
--------------------

Port budgets count from the mean clock arrival at the block's registers of the
port's clock, with a minimum of 0 ps. An input budget is the time that the
outside takes after the edge, and an output budget the time that it needs
before the next edge. The specification's limits in the functional mode are
given below.

=============== ============================================= ======== ========
Interface       Ports                                         Input    Output
=============== ============================================= ======== ========
issue           ``iss_valid``, ``iss_instr``, ``iss_ready``   340 ps   340 ps
results         ``res_*``                                     380 ps   380 ps
loads           ``ld_*``                                      465 ps   465 ps
operands        ``opd_*``                                     --       300 ps
APB             ``apb_p*``, in ``apb_clk``                    2,500 ps 2,500 ps
=============== ============================================= ======== ========

The resets are asynchronous, and only their wire is bounded, to 850 ps. In
the functional mode the bound runs from each reset pin to the registers that
it reaches (section 8.2), and any other path from it is left unconstrained,
so that it shows in the checks. In the shift mode the bypass makes each
reset pin the reset of every register of its clock, and the bound covers
them all.
``scan_en`` and ``test_mode`` are held by case analysis, at 0 in the
functional mode and at 1 in the shift mode, and have no budget. In the
functional mode the chain ports ``scan_in`` and ``scan_out`` carry nothing,
but they still have 50 ps in and out in their chain's clock, so that every
endpoint is constrained. The partition's chain ports have the same 50 ps in
``clk``. In the shift mode, at 10 ns, every port of ``clk`` and ``apb_clk``
has 2,000 ps in and out, the scan ports timed in their chain's clock.

11.2 Partition ports
--------------------

The partition's budgets split each period between the spine and the
partition, and follow from the top's budgets and the floorplan. They are given
below.

===================== ====== ======== ===============================================
Ports                 Dir    Budget   Derivation
===================== ====== ======== ===============================================
``dec_*``, ``rst_n``  in     650 ps   the spine's decision and reset registers reach
                                      the farthest partition, up to the die's
                                      596.2 um along the spine, within 650 ps;
                                      each input is registered at the pin in the
                                      remaining 200 ps
``ld_data``,          in     650 ps   the east-end load buffer reaches the west
``ld_mask``                           column within 650 ps
``ld_capture``        in     500 ps   enables the load register's clock gate,
                                      which stands at the centre of the 132
                                      load register bits, so the partition keeps
                                      350 ps for the wire to the gate and its
                                      setup
``res_data``          in     400 ps   the top's 380 ps, since the top's lane pins
                                      stand on the partition's pins, and 20 ps for
                                      the pin and the offset of the partition's
                                      mean arrival from the block's
``opd_src0..2``       out    320 ps   the top's 300 ps and 20 ps, as for
                                      ``res_data``
===================== ====== ======== ===============================================

Every budget counts from the partition's mean clock arrival. The inputs that
spine registers drive (``dec_*``, ``rst_n`` and ``ld_*``) change no sooner
than 10 ps after that edge, the clock-to-output of a spine register at FF,
which the top's hold analysis holds them to. ``res_data`` comes straight from
the top's lane ports, whose budget counts from the top's mean edge, so it may
change up to 25 ps before the partition's mean edge. The clock pin is driven by
the top's ``BUFx12f`` tap. The partition repairs hold with 8 ps to spare for
the flat timing of the top, where a single end cannot have both that and its
setup.

The top on the partition's Liberty views counts its port budgets from the
spine's registers alone, whose mean arrival differs from the block's. The
views therefore carry guard bands, listed below in ps, so that the top on the
views never reads more slack than flat timing, and bands on the same table
add. ``make abstract-vs-flat`` holds each build to them.

================================ ======== ======== ===============================
Tables                           SS       FF       Cause
================================ ======== ======== ===============================
every input, setup               +5       +3       clock wire lumped into the pin
``opd_src0..2``, early arc       -5       -3       clock wire lumped into the pin
``res_data``, hold               +45      +15      spine's mean after the block's
``opd_src0..2``, late arc        +45      +15      spine's mean after the block's
``res_data``, setup              --       +15      spine's mean before the block's
``opd_src0..2``, early arc       --       -15      spine's mean before the block's
================================ ======== ======== ===============================

The spine's mean lay 18.2 ps after the block's at SS and 1.4 ps at FF on the
build first recorded with the bands, and 23.6 ps and 2.7 ps on run
release-1.0-2. With the spine's registers balanced 7 ps ahead of the
partitions' latest (section 10.1) it lies 12.5 ps after the block's at SS and
3.9 ps before it at FF on run release-1.0-3, which the FF bands on the
result input's setup and the operands' early arc cover. There the views read
at least 0.8 ps less slack than flat timing on every row, and 0.9 ps on the
operands' hold at FF; on run release-1.1 at least 0.93 ps on every row. The bands take nothing from the budgets above,
which flat timing meets.

11.3 Static drop
----------------

The static drop is held to 3% of the supply on each rail, counted from the
top's M9 straps. A partition has 1% from its M6 supply straps to its cells,
and the top has 2% from the M9 straps to the partitions' straps and the
spine's cells. The sign-off runs of ``release-1.1`` read 0.37% (VDD) and
0.31% (VSS) in the partition and 1.73% (VDD) and 1.68% (VSS) at the top,
2.10% and 1.99% in all. Each register file macro draws its Liberty power
(1.97 mW on the workload) plus the 3.5 mW assumed for an SRAM macro
(section 12.5), 5.47 mW in all.

12. Power and energy
====================

The block's operand power is taken from the sign-off command's power runs of
run release-1.1 (sign-off command version 1.6d), and ``make energy`` splits
it into four parts. Each level's power is that of its routed netlist with
extracted parasitics at the typical corner (TT), in the functional mode, with
the activity of its own sustained workload (``+test=workload``) at 850 ps. The
activity is simulated without cell delays, so glitch power is not counted.
The top counts each partition copy at the power of the partition's own run,
not at the top's activity.

12.1 Workloads and instruction counts
-------------------------------------

Every issued instruction loads each of its three source operands exactly once
in every partition, including immediate and zero sources. The partition's
instruction count is therefore its operand loads divided by three, because
the partition testbench loads each source of a decision word independently.
The top's count is the number of accepted instructions, which equals the
issued counter (COUNT 0). Both runs are counted over their whole length,
reset included, as the power is. The counts are given below.

============== ============ ========= ========= ============ ==========================================
Level          Testbench    Cycles    Window    Instructions Count taken from
============== ============ ========= ========= ============ ==========================================
``grf_slice``  partition    12,031    10,226 ns 10,790       32,370 operand loads printed by the
                                                             workload run, divided by 3
``galjoen_rf`` top          4,008     3,408 ns  2,008        accepted instructions printed by the
                                                             workload run, equal to COUNT 0
============== ============ ========= ========= ============ ==========================================

The partition's workload issues 0.90 instructions a cycle and the top's 0.50,
because the top's workload includes its warm-up and its mixed traffic with
bank conflicts and load stalls.

12.2 Power classes
------------------

Every instance of the power run belongs to exactly one of the classes below.

=============== ========================================================================
Class           Instances
=============== ========================================================================
SRAM macros     the eight ``fakeregfile_128x64`` instances ``u_mrf_b<b>_h<h>.u_macro``,
                at their Liberty power plus 3.5 mW each (section 12.5)
Cache flops     the 5,120 registers ``u_cache.g_lrf[j].entry_q`` and
                ``u_cache.g_orf[j].entry_q`` of each partition, with their own internal
                power, including the internal power at their clock pins
Clock tree      every cell with an output that carries a clock, as the power run
                groups them: in the partition 458 clock buffers and 62 ``ICGx8DC``
                clock gates (40 of the cache entries, 16 of the macros, 6 of the operand,
                result, load and immediate registers), at the top 101 clock buffers and
                84 ``ICGx8DC`` clock gates (66 of the load buffer, 18 of the counters);
                the switching power of the clock nets, flops' clock pin capacitance
                included, counts here
Rest            all other registers, the operand multiplexers and all other logic
=============== ========================================================================

12.3 Average power
------------------

The average power of each level over its workload is given below, in mW,
for release 1.1 (run release-1.1) with release 1.0's totals (run
release-1.0-3) beside them. Figures marked E are estimates (section 12.5).

=========================== =========== =========== =========== ======= ========= =========
Level                       SRAM macros Cache flops Clock tree  Rest    Total     1.0 total
=========================== =========== =========== =========== ======= ========= =========
one ``grf_slice``           43.74 E     0.68        2.15        7.05    53.62 E   54.19 E
eight ``grf_slice``         349.92 E    5.43        17.18       56.42   428.94 E  433.55 E
``galjoen_rf`` own logic    0           0           1.85        8.18    10.02     15.44
total                       349.92 E    5.43        19.02       64.59   438.96 E  448.99 E
=========================== =========== =========== =========== ======= ========= =========

The total is the sign-off report's power of the top. It adds the partitions
at their workload's issue rate to the top's own logic at the top's, so it is
the power at neither rate. The energy per instruction in section 12.4 is the
figure to scale by an issue rate.

12.4 Energy per issued instruction
----------------------------------

The energy per issued instruction is each level's average power times its
window, divided by its instruction count. The eight partitions serve every
instruction together, so their energy is eight times one partition's, and the
total is theirs plus the top's own logic. The figures are given below, in pJ,
with release 1.0's totals beside them.

=========================== =========== =========== =========== ======= ========= =========
Level                       SRAM macros Cache flops Clock tree  Rest    Total     1.0 total
=========================== =========== =========== =========== ======= ========= =========
one ``grf_slice``           41.45 E     0.64        2.04        6.68    50.82 E   51.36 E
eight ``grf_slice``         331.63 E    5.14        16.28       53.47   406.52 E  410.89 E
``galjoen_rf`` own logic    0           0           3.14        13.88   17.01     26.20
total                       331.63 E    5.14        19.41       67.34   423.53 E  437.09 E
=========================== =========== =========== =========== ======= ========= =========

A chip's power budget should take the total energy per instruction and scale
it by the chip's issue rate. Its partition share comes from the partition's
workload, which serves 43% of its operands from the caches and reads the
main file 1.14 times an instruction, where the top's workload reads it 2.06
times (section 12.5). The macros are about four fifths of the total, so for
traffic like the top's their share should be scaled by the chip's main-file
reads an instruction; the two benches' mixes stay a listed caveat.

The top's report also gives a workload energy of 1,496.0 nJ, which is its
total power times the top's window. Divided by the top's 2,008 instructions
it would give 745.0 pJ, but it counts the partitions at their own workload's
power over the top's window, so it is not used.

12.5 Estimates
--------------

The SRAM macros' figures, and every total that contains them, are estimates
for two reasons. The macro's Liberty has a typical corner only, and the
sign-off run states that the macro's power is only what that Liberty and the
configuration give. The configuration also adds 3.5 mW to every macro, the
figure that the requirements assume for static drop, on top of the Liberty
power. The macro power of one partition splits as given below.

=================================== ========== =========
Item                                Power      Energy
=================================== ========== =========
Liberty, 8 macros of 1.97 mW        15.74 mW   14.92 pJ
added, 8 macros of 3.5 mW           28.00 mW   26.54 pJ
=================================== ========== =========

Without the added 3.5 mW, one partition draws 25.62 mW (24.28 pJ an
instruction) and the block 211.24 pJ an instruction.

The two testbenches also have different operand mixes. The partition's
workload serves 43% of its operands from the LRF and ORF and 1.14 operands an
instruction from the MRF (12,269 MRF operands). The top's workload made 2.06
bank reads an instruction (COUNT 4, 4,129 reads) and served 11% of its
operands from the caches (COUNT 2 and 3, 688 hits), so the MRF share of the
partition figures is likely understated for traffic like the top's.

13. Release 1.2: one load a cycle
=================================

Release 1.1 accepts at most one load every two cycles, because a captured load
holds the partitions' single load register from its capture until its macro
write two edges after its win. One load wins a T cycle, so the protocol
allows one a cycle, and a burst of loads after a memory stall drained at half
rate. Release 1.2 takes one load a cycle. It is an ECO on release 1.1: the
frozen RTL, constraints and layout scripts still build release 1.1's routed
databases, the change is a patch to a copy of the RTL, and a script edits each
level's routed database (section 13.5). No port, partition pin, macro,
outline, clock or target changes.

13.1 Load registers
-------------------

Each partition holds two load registers of 128 data and 4 mask bits, each
behind its own clock gate. Register 0 keeps the names of release 1.1's
single register (``load_data_q``, ``load_mask_q``, ``u_load_gate``), and
register 1 is ``u_load_second``. Two pointers, both cleared by the partition
reset, name the registers. They are listed below.

=================================== ====================================================================
Register                            Function
=================================== ====================================================================
``u_load_second.capture_pointer``   register that the next capture fills; toggles at every edge that
                                    ends a cycle with ``ld_capture`` at 1
``u_load_second.write_pointer``     register that the next load write reads; toggles at every edge
                                    that ends a cycle with the registered ``dec_ld_wr`` at 1, whatever
                                    the load's mask
``u_load_second.second_data_q``,    register 1, loaded through ``u_second_gate`` when ``ld_capture``
``second_mask_q``                   is 1 and the capture pointer is 1; register 0's gate opens when
                                    ``ld_capture`` is 1 and the capture pointer is 0
=================================== ====================================================================

Loads are captured and written in acceptance order, one write for each
capture, so the two pointers name the same register for the same load. In a
stream of loads a register is loaded at the edge of its previous load's macro
write, which takes the register's contents from before that edge, so the path
from a load register to the macro's write data is launched and captured at
one edge and is held to the macro's hold time. This
is a rule of the partition interface that release 1.1 did not have: every
capture must be followed by exactly one load write, in order, before the
partition's next reset. Release 1.1's single register took the last capture,
so a capture could be left unwritten there. The spine never leaves one, but a
partition driven by other logic must keep the rule, and after a scan shift
the pointers hold chain data, so the core is reset (section 8.2) before
functional use.

13.2 Capture and ready
----------------------

The spine registers a capture (``ld_capture``) only while ``register_held``
is 0 and the load buffer holds a load that is not already being popped, as in
release 1.1. ``register_held`` now means that both partition registers hold
loads that have not won. A third register pair, ``capture_parity`` and
``win_parity`` in ``u_load``, follows the parity of the captures and of the
wins (the registered ``dec_ld_wr``) like the partitions' pointers, and tells
one held register from none. A register is therefore refilled no earlier than
one edge after its load's win, and holds the winner's data until the macro
write two edges after the win.

``ld_ready`` is 1 for the next cycle when both conditions below hold after
this edge.

* The load buffer has room: its tail is empty, or the head is popped at the
  next edge because a capture is registered at this one.
* No more than three loads can be pending after the next edge. With room in
  the buffer, ``ld_ready`` is 1 after an edge when the loads pending before
  it, the loads accepted at it and at the edge before, and one that the next
  edge may take, less a sure win of the T cycle that closes at it, number at
  most three. The ready register stands at the east edge, far from the tag stage,
  so only a sure win is counted: the oldest pending load is valid, no result
  takes its bank, and no source of the instruction at the head of the issue
  buffer names its register. A sure win is always a win, so the count never
  passes three.

The pending limit stays three (section 5.2), so the tag stage's pending
record, the loads recorded in an instruction's first T cycle and the
allocation loop are unchanged. Of the three pending loads, at most two are
in the load buffer and at most two in the partitions' registers.

13.3 Rules of section 5.2 restated
----------------------------------

The rules of section 5.2 hold unchanged, as given below for the new load path.

======================== =====================================================================
Rule                     Release 1.2
======================== =====================================================================
order of wins            loads win in acceptance order; captures and writes follow it, so the
                         write pointer names the winner's register
first T cycle record     unchanged: an instruction records the loads pending in its first T
                         cycle, at most three
invalidation             unchanged: every LRF and ORF copy of the register is invalidated in
                         the winning T cycle
reader-wait bound        18 T cycles, since at most three loads are recorded and each wins
                         within six T cycles of becoming the oldest
forced ``res_ready``     unchanged: after four losses in a row, ``res_ready`` is 0 for one
                         cycle; a load loses at most five times in a row, also with both
                         partition registers full
resets                   ``rst_n`` clears the spine's capture flags and parities and, through
                         the partition reset, both pointers; ``ld_ready`` is released one
                         stage after the last partition leaves reset, so no capture reaches a
                         partition in reset; ``apb_rst_n`` touches no load state
scan                     the pointers, register 1 and the parities are on the chains; a
                         functional reset follows a shift (section 13.1)
======================== =====================================================================

The partition field timing of section 6.2 changes in two rows: ``ld_capture``
from the spine at c loads the register named by the capture pointer at c+1,
and ``dec_ld_*`` from the spine at t writes the macro at t+2 from the
register named by the write pointer.

13.4 Rate
---------

With no result or reader holding them back, a load accepted at edge l is
captured at l+2 into the register that its predecessor's predecessor left,
wins at l+2 and is written at l+4, and the next load follows one edge later.
The locked testbench's load-stream run takes 32 loads in 32 cycles
(``load_stream_cycles``, release 1.1: 52). ``ld_ready`` falls when three
loads are pending, when results take the loads' banks, and for one cycle when
the head instruction names the oldest load's register, since that win is not
sure.

13.5 The ECO
------------

The ECO starts from release 1.1's final databases of both levels. The patched
RTL (``eco/load_rate.patch`` on a copy of ``rtl/``) is the design that the
sign-off and equivalence checks compare with. The ECO logic of each level is
written apart (``eco/grf_slice_load_eco.sv``, ``eco/galjoen_rf_load_eco.sv``)
as the logic that the patch adds, cut at registers and ports of the routed
netlist, and synthesized alone with the frozen synthesis settings. A routed
register has an inverted output only, so register values enter and leave the
ECO logic as complements. Two next states at the top, the win and the
capture under the spine's reset, are taken at the logic that drives their
registers in the routed netlist. The equivalence checks of the ECO'd netlists
with the patched RTL prove the cut.

The edit scripts (``flow/grf_slice/load_eco.tcl``, ``flow/galjoen_rf/
load_eco.tcl`` with ``flow/lib/eco_edit.tcl``) work on the routed database
in this order, and are listed below.

===================== =========================================================================
Step                  Action
===================== =========================================================================
cells                 the ECO logic's cells are made under the patched RTL's register and gate
                      names, registers as scan flops
connections           input bits join their nets, and the pins that the patch changes move to
                      the ECO logic's outputs (register 0's gate enable and its 906 loads in the
                      partition; the held register's and the ready register's next states at
                      the top)
scan                  each new register goes on the chain right after its twin in the frozen
                      design (register 0's bit, the held register)
sweep                 cells left without loads are removed, with their names written out
clock                 the partition's second gate is register 0's gate cell and drives 12
                      leaves beside register 0's 12
placement             a new register or gate starts on its twin, other cells at their
                      neighbours' middle (at the top, the room logic at the pending record
                      beside the tag stage and the rest at the register that it drives);
                      legalization moves new cells alone
routing               every net whose pins changed loses its wires, global routing is
                      incremental, and the detailed router lays them again; any violation fails
                      the step
===================== =========================================================================

The frozen flow's timing ECO, fill and final stages then run on the edited
database as they do on the frozen one, and the partition's views are written
from its ECO'd database for the top's ECO. ``make eco`` runs the whole
sequence, and the ECO's databases carry the frozen flow's stage names in
their own folder, so that every check of the project runs on them.

14. Release 1.3: sign-off findings of release 1.2
=================================================

Release 1.3 adds no function and changes no port, pin, macro, outline, clock
or target. The RTL is release 1.2's, and the partition's and the top's ECOs
run again from release 1.1's routed databases.

14.1 First access after an APB reset
------------------------------------

Releases 1.0 to 1.2 stated one wait cycle for every access whose setup cycle
falls while the synchronized APB reset is asserted. The design takes two for
a setup cycle that ends at the first ``apb_clk`` edge after the release, and
cannot take fewer while it keeps the reset rules of section 8.2. The design
stands, and section 8.2 and the interface document (section 8.4) give the
count. The load-rate testbench checks it at eight release phases.

14.2 Partition hold at sign-off
-------------------------------

Release 1.2's ECO'd partition met hold at FF by 0.46 ps at sign-off, where
its timing ECO had read 3.10 ps. The ECO reads the constraints before the
wires, so the port budgets of the ``ld_`` inputs count from a reference
register whose extracted clock is 2.16 ps later than that of the register
that sign-off picks, and the flow's extraction adds up to 1.4 ps more. The
partition's ECO now ends with a hold round that reads the constraints again
on the extracted wires and gives each end under 6.6 ps one delay cell within
the 5 ps setup margin. The aim is the 3 ps floor, the 1.95 ps by which that
reading still exceeds sign-off's at the ends under 10 ps, and the 1.6 ps that
the first round's hold cells lost when routed. The top's ECO runs as in
release 1.2 on the partition's new views.

14.3 Function checks of the shipping partition
----------------------------------------------

The patched partition's design, bench, coverage and mutant checks run in a
configuration of their own (``signoff/grf_slice_load_rate_function.toml``),
with the locked testbench's runs that pass on the patched RTL, the clock-gate
check and the partition's load-rate testbench. The ECO configuration's full
run stays the partition's sign-off, with the locked ``directed`` and
``retention`` runs listed as in release 1.2.

14.4 Counter snapshot
---------------------

The snapshot register of a counter read loads only at an edge at which the
core sees the request through its synchronizer and has not acknowledged it.
A check bound into ``grf_counters`` holds the top's testbench runs to that
rule, which no port shows, since the APB side reads the snapshot only after
the acknowledge. It fails every locked run of the top with the counter read
capture mutant applied to the RTL by hand. The sign-off command's mutant
check simulates a flattened design that keeps neither ``grf_counters`` nor
the snapshot's signal names, so the check binds to nothing there and that
mutant still survives in it.

14.5 Cells added by the ECOs
----------------------------

The bound on the cells that each ECO adds follows one rule at both levels,
and is set before the release run: the ECO logic as synthesized, the clock
tree's leaves that its gates need, the hold cells of each repair round, the
other repair buffers, and a tenth of the repairs for their spread from run
to run. A round that runs as in release 1.2 counts release 1.2's cells, and
the partition's new hold round counts two delay cells for each end under its
aim on release 1.2's layout. The bounds are 1,099 cells in the partition and
352 at the top, and each configuration lists its terms.

15. Release 1.4: clock layers, hold count and reset bypass
==========================================================

Release 1.4 adds no function and changes no port, pin, macro, outline or
target. Three structures of the frozen top change, so the top is built again
from its RTL and its load-rate ECO runs on the new routed database. The
partition and its ECO are unchanged.

* The top's trunk and H-tree route on M6 and M7 alone (section 10.1).
* The test-mode bypass of each reset stage is one cell behind
  ``grf_reset_bypass`` (section 8.2), and the functional reset bounds end at
  the registers that the resets reach (section 11.1). The top's ECO logic
  takes the spine's reset and the ready enable from their bypass cells.
* Every cell that a hold repair or a scripted hold round inserts has a name
  that begins with ``hold``, and the hold share counts every such cell.
* The top's spine clock gates stand at the centres of their registers
  (section 10.1).
* The top's timing ECO repairs hold to a floor above sign-off's 3 ps, which
  covers the flow's reading of the partitions' result inputs against
  sign-off's (section 16), and gives the load ready register 30 ps more
  setup margin for the room wires.
* The top's ECO logic computes three room bits of the pending record alone
  (at most k of its loads pending, less a sure win, for k = 0 to 2) beside
  the tag stage, and the load buffer's arrival register chooses between
  them at the east edge, so that every path to the ready register crosses
  the spine once.

16. Release 1.5: the top's own power
====================================

Release 1.5 adds no function and changes no port, pin, macro, outline,
target, RTL or partition. It takes back the top's own power that release
1.4's rebuild added. Two steps of the top's flow change from the global
route on, and the load-rate ECO runs again on the new routed top.

* The setup repair before detailed routing changes the cells of failing
  paths alone. Sizing every cell for slack and area had put larger buffers
  on the load data buses, where no end failed.
* The top's timing ECO repairs hold to a floor of 8.5 ps. The flow reads the
  worst hold ends, the partitions' result inputs at FF, 3.8 to 7.0 ps more
  optimistic than sign-off, and this floor keeps at least 3 ps at sign-off
  on both the frozen and the ECO'd top.

The top's own logic draws 10.01 mW on the frozen top and 9.93 mW on the
ECO'd top, at most release 1.3's 10.02 and 10.01 mW, and both power goals
stay open (section 12).
