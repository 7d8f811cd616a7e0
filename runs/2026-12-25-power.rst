.. ============================================================================
.. 2026-12-25-power.rst
.. Operand power changes of release 1.1
.. ============================================================================

============================================
Run record: operand power changes
============================================

1. Method
=========

The power record of release 1.0 (``runs/2026-12-25-power-record.rst``) named
the consumers that the design can change. Each candidate below was built
from RTL to a routed, extracted layout, since the flow reaches the final
database of the partition in about 1.5 minutes and of the top in about 2, and
was judged by a sign-off power run on that database (``signoff run ...
--only power``, TT, ``func``, workload run, the whole run as the window), with
the power table compared group by group against release 1.0's. Clock-tree
variants of the partition were first compared at the clock stage with a
power estimate from release 1.0's activity on placement wires, and by their
clock figures (``scripts/clock_figures.tcl``) at SS and TT. A change was kept
only where the layout met timing, the clock figures and the hold-cell share,
and both benches passed. The figures below come from those runs, on the
partition and top layouts of commit d2f7581 unless a row says otherwise.

2. Partition
============

The partition's power on the workload run moved as below, in mW. Each row
adds its change to the one above.

====================================================== ======= ===========
Change                                                 Power   Hold cells
====================================================== ======= ===========
release 1.0                                            54.194  1,678
load register behind a gate on ``ld_capture``, the     54.147  2,365
immediate register behind a gate on an immediate
select of a loaded source
BUFx6f leaves for the ungated registers, BUFx12f trunk, 53.617  2,212
and a macro write clock that stays off for a load that
leaves both of its lanes out
====================================================== ======= ===========

The gates took 0.076 mW from the immediate register and 0.068 mW from the
load register, but the gated load register sees the edge one gate later than
its ungated version did, which added about 160 hold chains on the ``ld_data``
inputs (0.084 mW of hold cells), and the extra gates added two trunk buffers
and a root (0.06 mW). The smaller leaves took 0.23 mW from the leaf level and
0.05 mW from the drive level, and the half-macro write clocks 0.13 mW from
the macros' Liberty power. The partition then draws 53.62 mW against the goal
of 53.0 mW.

The leaf cell was chosen from these variants of the clock stage, with the
clock figures at SS (placement wires) and the estimated power:

================================================ ========= ====== ========= ==========
Variant                                          Latency   Skew   TT slew   Estimate
================================================ ========= ====== ========= ==========
BUFx12f leaves of 16 (release 1.0's tree)        230.9 ps  104.5  --        26.53 mW
leaves of 32 within 60 um                        219.1 ps  91.4   110.2 ps  --
leaves of 32 within 30 um                        301.4 ps  175.7  42.2 ps   --
leaves of 24 within 40 um                        241.6 ps  120.1  43.1 ps   26.49 mW
BUFx6f on the ungated leaves                     228.3 ps  101.9  46.3 ps   26.01 mW
and a BUFx12f trunk (kept)                       224.5 ps  94.1   56.4 ps   25.80 mW
and BUFx6f on the operand and result leaves      224.5 ps  94.1   67.3 ps   --
================================================ ========= ====== ========= ==========

Larger clusters failed on the cache entries, whose 128 registers span the
partition's width: a leaf of 32 over 60 um reached 110 ps of clock-pin slew
at TT against the specification's 60 ps, and a span of 30 um split the
entries into so many leaves that the gates slowed the tree by 70 ps.
Smaller leaves on the operand and result registers, which switch on 90% to
100% of the cycles, also broke the slew limit.

Three further attempts were built, measured and dropped:

* The LRF entries' D pins follow ``last_result_q`` on every cycle though an
  entry is written on 8.8% of them, so its write data was ANDed with the
  entry's write. The review found that test mode, where every gate is open,
  then loads 0 where the specification loads the last result, and the
  partition bench's ``+test=retention`` run failed. With the write data
  passed in test mode the bench passed, but its 1,024 gates moved the
  derived outline, and with the outline held it measured 53.68 mW together
  with the next change.
* A fill bank select of its own, so that the 32 ORF entries' fill inputs
  see the read data only when their source fills, added 2,650 cells and
  moved the outline to 153.4 x 86.4 um; it was not routed. A single AND with
  a fill register in its place measured 53.68 mW with the LRF gate, no gain.
* Hold repair that pads only the ends that miss their aim took the
  partition's hold cells from 2,212 to 949 and its power to 53.54 mW, and
  with the LRF gate to 503 cells and 53.41 mW. The partition's latest
  register then saw the edge 11 ps later, and the top's spine, balanced to
  it, stood 51.1 ps from the block's mean arrival at SS against 42.5 ps; the
  top's synthesis also missed its estimate on an operand output and buffered
  the lane port, which stopped the top's floorplan. It was not kept in the
  time that the release left.

The goal stays listed in ``signoff/pending`` with the best figure that meets
every other target, 53.62 mW.

3. Top
======

The top's own power on the workload run moved as below, in mW (the eight
partitions add their own run's figure).

====================================================== ======= =========== ===========
Change                                                 Own     Block       Hold cells
====================================================== ======= =========== ===========
release 1.0                                            15.437  448.99      10,838
load buffer entries behind 66 gates (release 1.0's     12.062  445.61      13,543
partition views)
and the event counters behind 18 gates, the new        --      --          14,870
partition
and hold repair at its cause (section 4)               10.021  438.96      8,000
====================================================== ======= =========== ===========

The load buffer's gates took 2.49 mW from its 2,130 registers and 1.21 mW
from the spine's stock-tree leaves, which no longer clock them, and cost
0.28 mW of gates and 0.39 mW of the gate tap's tree. The first version of the
counter gates, a gate a counter, left a clock pin at 64.7 ps of slew at TT
against 60 ps, so each counter's low half takes a gate that opens when it
counts and its high half one that opens when the low half carries.

4. Hold cells of the top
========================

The top carried 13,543 hold cells with the load buffer's gates, 6,809 of
them from the routed ECO for about 1,900 ends. At the start of the ECO only
98 ends missed hold at FF, by 3.03 ps at most, and 1,937 were under its
12 ps margin: 997 inputs of the load buffer, 739 ``res_data`` inputs of the
partitions, 197 paths from the tail to the head, and 4 others. Flat timing
reads only the load buffer's inputs worse than the top does with the views,
as the ECO's settings say, so only they need the margin. The tool's hold
repair also padded ends that already met their aim: with no margin it put
3,733 buffers on the 98 misses, 2,321 of them on the operand outputs, where
13 buffers mended them with the option that stops at the aim, and in the
ECO 3,715 of the 6,809 went onto operand outputs with 15 to 43 ps of hold
slack at FF. The global route stage did the same with 6,399 buffers for 592
ends on the layout with the new partition.

The ECO now puts the 12 ps margin on the clock pins of the load buffer's
input registers alone, as hold uncertainty during the repair, repairs every
other end to a floor of 3 ps, and repairs setup back to its 5 ps margin
afterwards; the global route's and the ECO's hold repairs stop at their aim.
The clock stage's hold repair, whose 5,614 cells mend inputs that miss by 22
to 72 ps (the timer gives input paths no reconvergence credit against the
reference register), was left as it was.

The hold cells that each stage added are given below for the runs of this
change: the first top with the load buffer's gates (on release 1.0's
partition views), then the top of commit d2f7581's partition with the ECO's
margin confined and a 3 ps floor, then with the global route's repair also
stopping at its aim (kept). The run with both gate sets before the change
ended with 14,870 cells; its split by stage was not kept.

========================================= ========= ========= =========
Hold cells added                          First     Floor     Kept
========================================= ========= ========= =========
clock stage                               5,676     5,614     5,614
global route                              1,058     6,400     1,753
routed ECO                                6,809     98        633
in all                                    13,543    12,112    8,000
top flow setup / hold, SS / FF (ps)       18.4/9.2  11.2/6.1  6.8/3.1
========================================= ========= ========= =========

On the kept layout flat timing reads setup +15.71 ps at SS and hold +3.69 ps
at FF, and the hold cells take 4.66% of the flat cell area.

5. Not checked
==============

The power figures rest on the macro's typical-only Liberty and the 3.5 mW a
macro that the sign-off adds, so they are estimates. The partition variants
of section 2 were compared once each; a layout at another thread count was
not compared. The top's crosstalk, which the tool's dropped hold padding
allowed for, is measured by no check of the project.
