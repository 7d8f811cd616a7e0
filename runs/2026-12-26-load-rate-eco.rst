.. ============================================================================
.. 2026-12-26-load-rate-eco.rst
.. Load-rate ECO on release 1.1's routed levels
.. ============================================================================

==================================================
Run record: the load-rate ECO on both routed levels
==================================================

1. Starting point
=================

Release 1.1 (commit 350f221) takes 32 loads in 52 cycles in the locked top
testbench's load-stream run, because a captured load holds the partitions'
single load register until its macro write two edges after its win. The
ECO makes it one load a cycle on release 1.1's final databases
(``build/grf_slice/6_final.odb``, ``build/galjoen_rf/6_final.odb``), which
``make`` still builds from the frozen sources. The figures below come from
``make eco`` in the work tree at 8 threads and from the ECO's sign-off runs
``grf_slice_load_rate`` and ``galjoen_rf_load_rate`` on it; the release run
repeats them from a clean clone (``runs/2026-12-26-release-1.2.rst``).

2. Structures tried
===================

A top-only change was tried first, which would have left the partition and
its locked testbench as they were. The partitions load their register at the
edge after a load's win and write it at the next, and the load buffer at the
east edge keeps a load from its acceptance to that edge, three cycles at the
least, so it needs a third entry of 1,065 bits. The patched RTL passed all
twelve locked top runs (``load_stream_cycles`` 32). Its ECO added 3,306 cells,
1,066 of them registers, beside the buffer, whose box at the east end is 87%
full (37 x 54 um). Legalization moved 2,338 cells by up to 58 um, and the
incremental global route failed:

.. code-block:: text

   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 619% near (558.6, 147.1) um.
   Total          6613106        391786            5.92%            47 / 10 / 122387
   [ERROR GRT-0232] Routing congestion too high.

The change was then made as planned, with a second load register in each
partition. Its cost is that the partition's load capture is no longer a
register that the last capture fills: a capture must be written once and in
order (specification, section 13.1). The locked partition testbench's
directed and retention runs capture loads that they never write, and fail on
the patched RTL. No partition with two registers can serve them and the
spine: a capture and write in one cycle for the captured load, and the same
pins for an older load, differ only in history. These runs stay in the
partition's ECO configuration as listed misses (``signoff/pending``).

3. ECO logic
============

Each level's ECO logic is the patch's logic cut at registers and ports of the
routed netlist, synthesized alone with the frozen synthesis script. Its size
is given in the table below.

============= ======= ========= ==========================================================
Level         Cells   Registers Contents
============= ======= ========= ==========================================================
``grf_slice`` 276     134       register 1 (132 bits), its clock gate, two pointers, the
                                write select on register 0's complements
``galjoen_rf`` 70     2         capture and win parities, the held register's next state,
                                the ready's next state with the pending count and sure win
============= ======= ========= ==========================================================

The first top ECO missed setup at the ready register by 486 ps. The ready's
logic had been placed at the middle of its pins, between the tag stage's
registers at the west end and the ready register at the east end, so every
gate drove a long wire. Placing the cells that drive a register at that
register still left 200 to 260 ps, with 5 levels of logic from the registers
(555 ps from the clock) ahead of the wire. The ECO logic now keeps the two
room bits as nets, synthesis is told that the tag stage's registers arrive
450 ps into the cycle and ``ld_valid`` 560 ps, and the cells behind the room
bits stand at their drivers. The room bits are then the only long wires, and
the routed top met setup by 6.78 ps in the flow.

The first partition edit placed its new cells by their drivers as well, and
its route kept one cut-spacing violation on V5 through two rounds of
rerouting the named net; placement at the middle of each cell's pins routed
clean. Its first sign-off run failed the parasitics check on 422 nets: the
new cells' names carried bare brackets, so the written netlist and the
parasitics named them differently. The names now carry the reader's escapes.

4. Edits and repair
===================

The edit and repair figures of each level are given below. The timing figures
of the edit are the flow's, on its own extraction; the cell figures are the
sign-off command's ``frozen`` check.

=========================== =============== ===============
Item                        ``grf_slice``   ``galjoen_rf``
=========================== =============== ===============
ECO logic cells made        276             70
pins moved to the ECO logic 907             2
registers stitched          134             2
cells without loads removed 1               15
clock leaves added          12              0
nets routed again (edit)    282             62
setup after the edit        -430.3 ps       -1197.6 ps
hold after the edit         -4.49 ps        -36.89 ps
hold cells of the repair    632             221            
setup, flow, final          +2.17 ps        +6.78 ps
hold, flow, final           +3.10 ps        +6.61 ps
cells added                 951             328
cells removed               1               15
cells resized               139             69
cells moved                 23              61
nets rerouted               2,527           763
=========================== =============== ===============

The top's hold repair aims at 6.5 ps in place of the frozen flow's 3 ps
(``flow/galjoen_rf/load_eco_repair.tcl``), since the flow's extraction reads
the top's worst hold ends 1.2 to 3.0 ps more optimistic than sign-off's
(``runs/2026-12-26-top-hold.rst``). The repair resized and moved 61 buffers
on the partitions' result inputs for it, each by at most 2.3 um, which the
top's ``[frozen]`` table lists. The partition's repair resized and moved 23
port and hold buffers on the load register's paths, by at most 1.6 um.

5. Sign-off
===========

The ECO's sign-off runs on the work tree gave the lines below, the top's
before its room-bit repeaters (after them, ``--only frozen,electrical,slack``
passed with setup +6.2 ps and hold +4.0 ps).

.. code-block:: text

   FAIL  bench        7 of 9 items passed
           fail run/test=directed: BENCH FAIL: stopped after 10 errors, after: ERROR cycle 755: opd_src0 lane 0 ...
           fail run/test=retention: BENCH FAIL: stopped after 10 errors, after: ERROR cycle 1231: opd_src2 lane 0 ...
   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   FAIL  goals        2 of 3 items passed
           fail power_mw: 53.93 (at most 53)
   SIGNOFF FAIL grf_slice_load_rate (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals, record

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst eco_load__114_/A 0.3246 ns (at most 0.32), ...
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        4 of 5 items passed
           fail power_mw: 441.45 (at most 437)
   SIGNOFF FAIL galjoen_rf_load_rate (not signed off): 27 passed; failed: electrical, levels, goals, record

The two slew misses were the room bits' long wires at their east ends, 4.6
ps over the limit; a repeater at the middle of each cleared them. The record
check wants a run with ``--record``, which the release run makes. The
figures before and after the ECO are given below, from the sign-off runs of
release 1.1 and of the ECO.

============================= ============== ============== ============== ==============
Figure                        ``grf_slice``  ECO            ``galjoen_rf`` ECO
============================= ============== ============== ============== ==============
setup slack, sign-off         +16.9 ps       +7.9 ps        +6.4 ps        +6.2 ps
hold slack, sign-off          +7.1 ps        +0.5 ps        +0.4 ps        +4.0 ps
power at TT, workload         53.62 mW       53.93 mW       438.96 mW      441.45 mW
synthesized cells             22,026         21,937         11,222         11,265
hold cells, own level         3.45%          4.30%          18.4%          18.7%
============================= ============== ============== ============== ==============

The patched RTL's whole synthesis, which only the equivalence checks use,
gives 21,937 cells a partition against release 1.1's 22,026; why it comes
out smaller was not looked into. The layout's cells are those of the frozen
database and of the ECO's own logic and repair.
Flat timing across the ECO'd levels reads setup +15.9 ps at SS and hold +31.4
ps at SS and +7.2 ps at FF (release 1.1: +15.7, +21.1, +3.7 ps).

6. Not checked
==============

* The locked partition testbench's directed and retention runs, and with
  them the ECO'd partition's gate-level runs, coverage and mutants in its
  configuration, as above.
* The top's ECO was not repeated at the frozen flow's hold floor of 3 ps, so
  the hold cells and power that the raised aim costs are not split out.
* The partition's ECO paths read hold +0.5 ps at sign-off against +3.1 ps in
  the flow; the top's extraction difference was measured
  (``runs/2026-12-26-top-hold.rst``) but the partition's was not.
* The ECO's clock figures come from the final databases, where release 1.1's
  came from the clock stage's; the top's port-path offset reads 39.7 ps there
  against 34.6 ps.
