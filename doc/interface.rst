.. ============================================================================
.. interface.rst
.. Ports, registers and ordering of Galjoen-RF
.. ============================================================================

==============================
Galjoen-RF interface datasheet
==============================

1. Design
=========

Galjoen-RF takes one decoded warp instruction a cycle on ``iss`` and returns
its three source operands on ``opd_src0..2`` four edges later. ALU results
arrive on ``res`` and masked load write-backs on ``ld``, both on valid/ready
handshakes. The block keeps the last result of each active warp (LRF) and
four recently read registers of each active warp (ORF) in front of the main
file (MRF). The copies are write-through and are kept coherent by the tags in
the spine. An APB slave in its own clock holds the configuration and the event
counters.

This datasheet gives everything that is seen at the ports of ``galjoen_rf``
and ``grf_slice`` and in the APB registers. Edges are rising edges of ``clk``,
counted as in the specification, section 4: an instruction is issued at edge
k, a result accepted at edge r and a load accepted at edge l. A decision word
that leaves the tag stage T at edge e reaches the operand pins at edge e+3.

2. Top-level ports
==================

2.1 Port list
-------------

The ports of ``galjoen_rf`` are listed below by interface. Every input and
output of the ``clk`` interfaces is sampled or launched at a rising edge of
``clk``. The port budgets are given in the specification, section 11.

============================ ===== ====== ======= ===================================
Port                         Dir   Width  Clock   Function
============================ ===== ====== ======= ===================================
``clk``                      in    1      --      main clock, 850 ps
``rst_n``                    in    1      async   main reset, low (section 8)
``iss_valid``                in    1      clk     issue word valid
``iss_ready``                out   1      clk     issue word accepted at this edge
``iss_instr``                in    64     clk     issue word (section 2.3)
``res_valid``                in    1      clk     ALU result valid
``res_ready``                out   1      clk     ALU result accepted at this edge
``res_warp``                 in    4      clk     result warp
``res_reg``                  in    5      clk     result register
``res_data``                 in    1024   clk     result, 32 lanes
``ld_valid``                 in    1      clk     load write-back valid
``ld_ready``                 out   1      clk     load accepted at this edge
``ld_warp``                  in    4      clk     load warp
``ld_reg``                   in    5      clk     load register
``ld_mask``                  in    32     clk     lane write mask, bit l for lane l
``ld_data``                  in    1024   clk     load data, 32 lanes
``opd_valid``                out   1      clk     one cycle for each instruction
``opd_tag``                  out   7      clk     tag of the instruction on ``opd_src*``
``opd_src0`` .. ``opd_src2`` out   1024   clk     source operands, 32 lanes
``apb_clk``                  in    1      --      APB clock, 5 ns, asynchronous to ``clk``
``apb_rst_n``                in    1      async   APB reset, low (section 8)
``apb_psel``                 in    1      apb     APB select
``apb_penable``              in    1      apb     APB enable
``apb_pwrite``               in    1      apb     APB write
``apb_paddr``                in    12     apb     APB byte address
``apb_pwdata``               in    32     apb     APB write data
``apb_prdata``               out   32     apb     APB read data
``apb_pready``               out   1      apb     APB ready
``apb_pslverr``              out   1      apb     APB error
``scan_en``                  in    1      --      scan shift enable, 0 in function
``test_mode``                in    1      --      test mode, 0 in function
``scan_in``                  in    36     --      scan chain inputs (section 9)
``scan_out``                 out   36     --      scan chain outputs (section 9)
============================ ===== ====== ======= ===================================

Lane l of a 1,024-bit bus is bits 32l+31 to 32l. The MRF contents are not
initialized, so a register that was never written after power-up reads as an
unknown value.

2.2 Transfers
-------------

A transfer on ``iss``, ``res`` or ``ld`` completes at a rising edge of ``clk``
at which its valid and ready are both 1. A valid may fall before its ready
rises, and then no transfer takes place. The other inputs of ``iss``, ``res``
and ``ld`` are ignored in a cycle whose valid is 0, the APB inputs while
``apb_psel`` is 0, and ``scan_in`` while ``scan_en`` is 0. Every ready output
comes from a register, so it does not depend on the valid input in the same
cycle. The conditions under which each ready is 0 are listed below.

============== ================================================================
Output         Is 0
============== ================================================================
``iss_ready``  while the two-entry issue skid buffer is full, and in reset
``res_ready``  for one cycle after a load has lost its bank's write port in
               four consecutive T cycles (section 3.4), and in reset
``ld_ready``   while the two-entry load buffer stays full, while three loads
               can be pending after the next edge (the specification, section
               13.2), and in reset
============== ================================================================

``opd_valid`` is 1 for exactly one cycle for each accepted instruction, in
issue order. ``opd_tag`` and ``opd_src0..2`` are meaningful only in that
cycle. In other cycles the operand outputs may show sources that earlier
decision words served, and a testbench must not check them there. From the
third edge of a core reset to its end they hold.

2.3 Issue word
--------------

The fields of ``iss_instr`` are listed below. Source s occupies bits 7s+10 to
7s+4.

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

The source modes are listed below. The register field of a source in mode 0
or 2 is ignored.

==== ================ =========================================================
Code Mode             Operand
==== ================ =========================================================
0    unused           zero in every lane
1    register         the register, a main-file read allocates an ORF entry
2    immediate        the immediate field in every lane
3    register, no ORF the register, a main-file read allocates no ORF entry
==== ================ =========================================================

With the ORF allocation enable in CTRL at 0, mode 1 behaves as mode 3.

3. Operand timing
=================

3.1 Latency
-----------

Warp w, register r lives in bank (r + w) mod 4. Each main-file read uses one
bank for one T cycle. The operand latencies are listed below for an
instruction issued at edge k that is at the head of the skid buffer at k.

==================================================== ==============================
Instruction                                          ``opd_valid`` at edge
==================================================== ==============================
every source an LRF or ORF hit, immediate or unused  k+4
main-file reads in distinct banks                    k+4
n main-file reads of one bank (distinct registers)   k+3+n
a source that waits for a load (section 3.3)         the fourth edge after the T
                                                     cycle that serves it
a warp without a slot, whose row a result in the     k+5
same T cycle writes
==================================================== ==============================

Each T cycle serves every source that is immediate or unused or hits the LRF
or ORF, and the first main-file read of each bank in source order, among the
sources that do not wait for a load or for a result's row. An
instruction waiting in T holds the instructions behind it in the skid buffer.
The operands of the sources served by earlier words stay in the partitions'
operand registers until the last word's O edge, at which ``opd_valid`` rises.

A result accepted at edge r reaches the operand pins at edge r+3 for an
instruction whose word leaves T at edge r (issued at r-1), through the late
bypass select.

3.2 Visibility of results
-------------------------

A source served by a decision word that leaves T at edge e sees every result
accepted at or before edge e. Results accepted at e-1 or earlier are found
through the tags, compared after the install of this T cycle. A result
accepted at e itself is taken from the partition's last result register in the
word's O cycle. For a result accepted after e, the operand is the old or the
new value, whole for each operand, and the scheduler must not rely on which.

An instruction issued at edge k leaves its first word at k+1 or later, so it
sees every result accepted at or before k+1.

3.3 Visibility of loads
-----------------------

A load accepted at edge l is pending from the T cycle that starts at l+1 to
the end of the T cycle in which it wins its bank's write port. In its first T
cycle an instruction records the loads that are pending. A source waits in T
while a recorded load to its register has not won its port, the winning T
cycle included. A load that becomes pending later holds no source of the
instruction. A source that waits for a load claims no bank read port. The
load's macro rows are written with ``ld_mask`` two edges after the winning T
cycle. A source that waited for the load then reads the merged row, or the LRF
if a result accepted after the win has installed it. A load is never forwarded
to an operand, and the lanes of ``ld_data`` outside ``ld_mask`` never reach
the main file. A load with ``ld_mask`` at 0 is pending and written like any
other and changes no lane.

An instruction issued at l+1 or later sees the load. An instruction issued at
l or earlier does not see it, except that a source still waiting in T or in
the issue skid buffer at edge l+1 may see either value, whole for each
operand.

3.4 Order of writes
-------------------

Writes to one register take effect in the order in which they win a write
port. A result wins its bank's port in the T cycle that closes at r+1 and is
never held. The oldest pending load wins its bank's port in a T cycle in which
no result writes that bank and the decision word serves no source that names
its register. A T cycle in which either happens counts as a loss for the
starvation rule (section 4.3). While no result takes the loads' banks and no
source names a pending load's register, the load path takes one load a cycle
(release 1.1: at least one every two cycles). Loads win in the order in which
they were accepted.

4. Meetings of requests
=======================

The outcome of every case in which requests meet on one register or one
resource is given below. Where the outcome says that the order is free, a
testbench must accept either result and the scheduler must not depend on it.

4.1 A read and a result
-----------------------

The table below is for an instruction issued at edge k whose source names the
register of a result accepted at edge r.

==================================== ==========================================
Result accepted                      Operand
==================================== ==========================================
r = k-1 or earlier                   the result, through the tags
r = k                                the result, installed in the same T cycle
                                     and found on the next-state tags
r = k+1                              the result, through the late bypass for
                                     sources of the first word, through the
                                     tags for sources of later words
k+2 <= r <= e, the source's word     the result, through the late bypass or
leaving T at e                       the tags
r > e                                order free, old or new value, whole for
                                     each operand
==================================== ==========================================

When the result's warp holds no slot and the first instruction of that warp
meets the result in the same T cycle, the result cannot install in the LRF.
The source then waits in T for one cycle and reads the written row from the
macro. The tag stage never schedules a main-file read and a result write of
one row in one T cycle.

4.2 A read and a load
---------------------

The table below is for an instruction issued at edge k whose source names the
register of a load accepted at edge l.

==================================== ==========================================
Load accepted                        Operand
==================================== ==========================================
l <= k-1                             the merged row, after the source has
                                     waited in T for the load's port win
l >= k, source served by a word      the old value
leaving T at or before l+1
l >= k, source still waiting in T or order free, the old value or the merged
in the skid buffer at edge l+1       row, whole for each operand
==================================== ==========================================

No source is served in the T cycle in which a load to its register wins its
port. A source that recorded the load waits in that cycle and reads the row at
the next T cycle or later, after the macro write. A source that did not record
the load is served first, and the load is held back for that cycle, so the
macro read falls before the write.

A source waits for a load only if the load was pending in its instruction's
first T cycle. At most three loads are pending at once, and each of them wins
its port within six T cycles of becoming the oldest. The specification,
section 5.2, derives from this the longest stay of an instruction in T.

4.3 A result and a load
-----------------------

The outcomes for a result and a load that are in flight together are listed
below.

==================================== ==========================================
Case                                 Outcome
==================================== ==========================================
one register                         both are written in the order of their
                                     port wins, and the later winner is the
                                     final value. The order is free for the
                                     scheduler, which must not depend on it.
                                     A result accepted at r wins at the T
                                     cycle that closes at r+1, so a result
                                     accepted while the load is pending wins
                                     first unless the load has already won.
one bank, different registers        the result takes the port and the load
                                     waits. After four consecutive losses,
                                     ``res_ready`` is 0 for one cycle, and the
                                     load wins in the next T cycle that begins
                                     without a result. A T cycle in which a
                                     source of its register is served also
                                     counts as a loss. A load loses at most
                                     five consecutive T cycles.
different banks                      both are written in the same T cycle
a result installed while its         the load's port win invalidates the LRF
register is pending                  and ORF copies with priority over any
                                     install. A source that waits for the load
                                     reads the merged row. A source that does
                                     not wait for it may read the result before
                                     the load wins, which is the old value of
                                     section 3.3.
==================================== ==========================================

4.4 Results, sources and slots
------------------------------

The remaining meetings on one register or resource are listed below.

==================================== ==========================================
Case                                 Outcome
==================================== ==========================================
two results to one warp, different   each installs the warp's one LRF entry in
registers                            its T cycle, so the later replaces the
                                     earlier. Both are written to the main
                                     file, and both invalidate every ORF copy
                                     of their register.
two results to one register          written in acceptance order, the later is
                                     the final value
two loads to one register            written in acceptance order, the later is
                                     the final value
a result and an ORF fill in flight   the result invalidates the entry although
to one register                      its fill is still in flight. The fill
                                     still lands and is never read.
a result and an ORF allocation of    the source hits the LRF on the next-state
its register in one T cycle          tags, so no ORF entry is allocated
three sources in one bank            one main-file read for each distinct
                                     register, one T cycle for each read,
                                     operands together at the last word's O
                                     edge
one register named by two or three   one main-file read and one ORF
sources                              allocation, and every such source gets the
                                     same value
slot reassignment with older         older words read the old entries, because
instructions in flight               every array write that follows the
                                     reassignment lands after their O edge
slot reassignment and a result to    the reassignment invalidates every tag of
the old warp in one T cycle          the slot and has priority over the
                                     install, so the result reaches only the
                                     main file
slot reassignment and a result to    the install uses the slot map at the
the new warp in one T cycle          start of the T cycle, so it does not
                                     install and the source waits one cycle
                                     (section 4.1)
a CTRL change and an instruction in  the ORF allocation enable takes effect at
T                                    a T cycle after it arrives in ``clk``, so
                                     instructions around the change may
                                     allocate or not, order free
==================================== ==========================================

5. Cached copies
================

5.1 Tag rules
-------------

The spine applies the rules below in every T cycle. A testbench sees their
effect only through operand values, the latency of section 3.1 and the
counters.

* A result installs its register in the LRF entry of the slot that its warp
  holds at the start of the T cycle and invalidates every ORF copy of the
  register in that slot, an entry whose fill is still in flight included.
* A source is taken from the LRF if the LRF tag matches, else from the ORF if
  an ORF tag matches, else from the MRF.
* A load's LRF and ORF copies are invalidated in the T cycle in which it wins
  its port, an entry whose fill is still in flight included, with priority over
  any install. A source that did not record the load may read or create a copy
  while the load is pending, and the invalidation removes that copy before any
  source that must see the load reads the register.
* An instruction whose warp holds no slot takes, in its first T cycle, the
  slot whose warp was least recently in T. A slot unused since reset counts as
  less recent than any used slot. All the slot's tags are invalidated at once
  and nothing is written back.
* An ORF allocation takes the least recently used of the warp's four entries
  among those that the same word neither reads nor allocates. An entry becomes
  most recently used when a word reads or allocates it, in source order within
  one word. Where several sources name one register, the first of them in
  source order decides whether its main-file read allocates an entry. An
  invalid entry has no priority in this choice.

5.2 Model checks
----------------

The rules of sections 3 to 5.1 are checked in two Murphi models of the
protocol, one of its messages and one of the pipeline cycle by cycle, at the
smallest size at which requests collide. Their coverage, their limits and
their results are described with the models in ``model/murphi``. Both check
the record of pending loads and the reader's hold of the specification,
section 5.2: the message model in every order of events, with a load held
back by one decision word at most, and the pipeline model cycle by cycle with
the reader-wait bound, at its own size. Their last runs found no violation of
ownership, data or write order, no deadlock and no wait beyond the bound.

6. Partition interface
======================

6.1 Ports
---------

``grf_slice`` serves lanes 4p to 4p+3 as partition p. Every ``dec_`` input
comes from a spine register and is registered in the partition at the next
edge (B). Source s occupies bits [3s+2:3s] of ``dec_src_sel``, [5s+4:5s] of
``dec_src_index``, [2s+1:2s] of ``dec_src_bank`` and bit s of the
one-bit-a-source fields. The ports are listed below.

===================== ===== ===== ============================================
Port                  Dir   Width Function
===================== ===== ===== ============================================
``clk``               in    1     main clock
``rst_n``             in    1     synchronous reset, low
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
``dec_res_take``      in    1     a result was accepted two edges ago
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

Warp w, register r is row 8w + r/4 (integer division) of bank (r + w) mod 4.
Bank b of the partition is the macros ``u_mrf_b<b>_h0`` (lanes 4p and 4p+1)
and ``u_mrf_b<b>_h1`` (lanes 4p+2 and 4p+3), with lane 4p+2h+i of a macro row
in bits 32i+31 to 32i.

6.2 Field timing
----------------

The edge at which each field acts is listed below, for a decision word that
leaves T at edge e, a result accepted at edge r, a load that wins its port in
the T cycle that closes at edge t, and a load capture driven at edge c.

============================== ==================================================
Field                          Acts at
============================== ==================================================
``dec_rd_en``, ``dec_rd_row``  macro read at e+2
``dec_src_*``, ``dec_imm``     operand register and ORF fill at e+3
``dec_late``                   from the spine at r+1, operand register of the word
                               that left T at r, at r+3
``res_data``                   result input register at r (every edge)
``dec_res_take``               from the spine at r, last result register loaded
                               at r+2
``dec_res_*``                  from the spine at r+1, LRF and macro write at r+3
``dec_ld_*``                   from the spine at t, macro write at t+2 from the
                               load register that the write pointer names
``ld_capture``                 from the spine at c, load register that the
                               capture pointer names loaded at c+1, not
                               registered at B
============================== ==================================================

The partition holds two load registers, filled in turn by the captures and
read in turn by the load writes (the specification, section 13.1). Every
capture must be followed by exactly one load write, in order, before the
partition's next reset. The spine keeps this rule, and captures the next load
no earlier than one edge after the win of the load that last used the same
register.

A macro row is never read and written at one edge. The partition's operand
registers keep their value at every edge at which ``dec_src_load`` and the
late select of their source are 0.

7. Configuration and counters
=============================

7.1 Registers
-------------

The APB slave is APB3 in ``apb_clk``. The registers are listed below.
Addresses are byte addresses.

========== ========= ====== ====== ============================================
Address    Name      Access Reset  Contents
========== ========= ====== ====== ============================================
0x000      ID        RO     --     {8'h47, 8'h52, 8'h01, ``ACTIVE_WARPS``}
0x004      CTRL      RW     0x3    bit 0 ORF allocation enable, bit 1 counter
                                   enable, other bits read 0
0x008      STATUS    RO     --     bit 0 core in reset, bit 1 CTRL transfer in
                                   flight, other bits read 0
0x100+4i   COUNT i   RO     0      event counter i, i = 0 to 8
========== ========= ====== ====== ============================================

7.2 Accesses
------------

The outcome of each kind of access is listed below.

============================================ =================================
Access                                       Outcome
============================================ =================================
read of ID, CTRL or STATUS, or write of CTRL completes in its first access
                                             cycle with ``apb_pslverr`` at 0
read of COUNT i                              completes after the crossing
                                             (section 7.4), ``apb_pready`` is
                                             0 until then
write to ID, STATUS or COUNT i               completes in its first access
                                             cycle with ``apb_pslverr`` at 1,
                                             nothing changes
address not in section 7.1, or               completes in its first access
``apb_paddr[1:0]`` not 0                     cycle with ``apb_pslverr`` at 1,
                                             nothing changes
============================================ =================================

Every access ends with ``apb_pready`` at 1. A write to CTRL writes bits 1:0
and ignores the other bits.

7.3 CTRL
--------

CTRL crosses into ``clk`` by a four-phase request and acknowledge handshake
and is held stable in ``apb_clk`` while the request is up. STATUS bit 1 is 1
while a transfer is in flight. A write to CTRL completes at once. A write
that leaves bits 1:0 at the value last sent to the core starts no transfer. If
a transfer is in flight, the newest value is sent when it ends, so values
written in between may never reach the core. With the counter enable at 0, the
counters hold.

7.4 Counters
------------

The counters are 32 bits, wrap, are cleared by the core reset and count in
``clk``. The events are listed below.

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
                   the edge s at which the spine leaves reset (section 8.1), so
                   cycles before the readies rise count too
8   reassignments  each slot given to a new warp
=== ============== ===============================================================

A counter read raises a request with the counter number. The core copies the
counter into a snapshot register and acknowledges, and the APB side returns the
snapshot. The snapshot holds the counter's value at one edge between the
request and the acknowledge, and which edge is free. A source that waits for a
load (section 3.3) does not count as a conflict. The snapshot register is not
cleared by the core reset, so an acknowledged read stays stable.

8. Resets
=========

8.1 Behaviour
-------------

Each reset is asserted asynchronously and released through a synchronizer in
its own clock. Both clocks must run during a reset. Outside a reset either
clock may stop, and a CTRL transfer or counter read in flight completes once
both run. A reset of one domain alone leaves the other running. The effect of each reset is listed below.

=============== ===============================================================
Reset           Effect
=============== ===============================================================
``rst_n``       clears the spine, the partitions, the counters and the core's
                copy of CTRL, and discards every instruction, result and load
                in flight. The MRF contents are kept, except that a write in
                flight when ``rst_n`` is asserted may or may not land.
                ``iss_ready``, ``res_ready`` and ``ld_ready`` fall as soon as
                ``rst_n`` is low, so no transfer completes at an edge at which
                ``rst_n`` is low. If the spine's synchronized reset rises at
                edge s, the partitions' pins rise at s+1, their registered
                reset at s+2 and the ready outputs at s+3, so the first
                transfer can complete at s+4. After this reset the core uses
                the CTRL reset value until the resent configuration arrives.
``apb_rst_n``   returns CTRL to 0x3 in ``apb_clk``, ends any APB access and
                holds ``apb_pready`` at 0. The core keeps its last CTRL value
                during the reset and until the resent configuration arrives.
                The first accesses after it take the wait cycles of
                section 8.4.
=============== ===============================================================

When either reset ends, the APB side sends the whole configuration again, so
both domains agree after every reset. A testbench must wait for the ready
outputs after ``rst_n`` rather than count edges.

8.2 Minimum lengths
-------------------

The minimum assertion of each reset is listed below. It covers the reset
pipeline to the partitions and the crossing of the core's reset state into
``apb_clk``.

=============== ===============================================================
Reset           Minimum assertion
=============== ===============================================================
``rst_n``       18 cycles of ``clk`` and 3 cycles of ``apb_clk`` (15 ns)
``apb_rst_n``   3 cycles of ``apb_clk`` and 3 cycles of ``clk``
=============== ===============================================================

8.3 APB during a reset
----------------------

The outcome of an APB access during each reset is listed below.

==================================== ==========================================
Access                               Outcome
==================================== ==========================================
any access during ``apb_rst_n``      does not complete, ``apb_pready`` is 0
access in progress when              ends without completing, and the master
``apb_rst_n`` is asserted            must start it again after the reset
ID, CTRL or STATUS during ``rst_n``  completes normally, STATUS bit 0 reads 1
                                     once the core's reset state has crossed,
                                     and STATUS bit 1 reads 1 because a resend
                                     of CTRL is due
CTRL write during ``rst_n``          completes at once, the core receives the
                                     whole configuration when its reset ends
counter read started or pending      ends with ``apb_pslverr`` at 1
during ``rst_n``
==================================== ==========================================

The core's ready state crosses into ``apb_clk`` through two flops, so STATUS
bit 0 falls only after the ready outputs rise. It reads 0 in an access whose
setup cycle ends at the third ``apb_clk`` edge after the ready outputs rise,
or later.

8.4 First access after an APB reset
-----------------------------------

The edges below are rising edges of ``apb_clk``. E0 is the first edge at
which the first stage of the APB reset synchronizer samples ``apb_rst_n`` at
1. For a release that comes at least that flop's recovery time before an
edge, E0 is that edge. A release closer to the edge is taken there or one
edge later, so the counts below then hold from either edge. The synchronized
reset rises at E1, and E2 is the first edge at which the APB logic is out of
reset. ``apb_pready`` is 0 at every edge up to and including E2, and no
transfer completes before E3.

An access whose setup cycle ends at E0 or E1 is taken at E2, as if its setup
cycle had ended there. The wait cycles of an ID, CTRL or STATUS access, or of
an access to an unmapped address (which ends with ``apb_pslverr`` at 1), are
listed below. A counter read takes the same extra cycles before its
handshake starts.

===================== =========== =========================
Setup cycle ends at   Wait cycles Transfer completes at
===================== =========== =========================
E0                    2           E3
E1                    1           E3
Es, s of 2 or more    0           Es+1
===================== =========== =========================

Fewer wait cycles are not possible. For an access set up at E0 to complete at
E2, ``apb_pready`` would have to rise at E1. At E1 only the synchronizer's
first stage has seen the release, and the registers behind the port are
still held in reset at that edge, so the port would accept a transfer on a
reset state that has not been synchronized.

9. Test mode
============

The block has two modes. In the functional mode ``scan_en`` and
``test_mode`` are 0. In the shift mode both are 1 and both clocks run at 10 ns.
``test_mode`` bypasses the reset synchronizers and turns on every clock gate.
The scan chains are listed below. Chains stay inside one clock domain, and
every flop is on a chain except the synchronizers and the asynchronously
cleared ready flops.

=============== ===============================================================
Chain           Contents
=============== ===============================================================
0 to 2          spine flops in ``clk``
3               spine flops in ``apb_clk``
4p+c+4          chain c (0 to 3) of partition p, passed through the top
=============== ===============================================================
