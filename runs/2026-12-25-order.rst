.. ============================================================================
.. 2026-12-25-order.rst
.. Scan order, spine balance and the views' bands
.. ============================================================================

=====================================================
Run record: scan order, spine balance and view bands
=====================================================

1. The three misses
===================

Run ``release-1.0-2`` (commit 4093e52) signed off both levels but missed
three of the specification's own targets: the hold cells took 7.17% of the
flat cell area against 7%, one of the top's port-path registers stood 46.0 ps
from the block's mean clock arrival at SS at the clock tree stage against
42.5 ps, and at FF the partition's views read 4.64 ps more hold slack than
flat timing on the operand outputs.

Most of the hold cells were in the partitions. Of a partition's 3,654 hold
buffers, 2,904 drove a scan input. The chains were stitched by location at
placement, before the tree, so a shift step often joined two registers on
different leaves, and where the capturing leaf saw the edge later than the
launching one the step needed delay. The steps of one partition on that run
are counted below by how much later their capture register's clock arrives
than their launch register's at FF (earliest arrival, placement wires), and
by how many drove their scan input through a hold buffer in the final
layout.

=================== ======== =================
Capture later by    Steps    With hold buffers
=================== ======== =================
-0.5 ps or less     2,398    174 (7%)
-0.5 to 0.5 ps      1,578    69 (4%)
0.5 to 1.5 ps       504      88 (17%)
1.5 to 2.5 ps       292      57 (20%)
2.5 to 3.5 ps       236      123 (52%)
3.5 to 9.5 ps       986      846 (86%)
9.5 ps or more      417      407 (98%)
=================== ======== =================

2. Scan order after the tree (commit 387db47)
=============================================

The partition's clock stage now reorders each chain once the tree is built
and timed with placement wires (``flow/lib/scan_reorder.tcl``). It traces
the chains as stitched, through the buffer and inverter pairs of placement
repair, and hands each chain's flops, places and earliest FF arrivals to
``flow/lib/scan_order.py``. That search starts at the flop nearest the
chain's input port and ends at the one nearest its output port, takes the
cheapest next flop each time and then moves single flops to the cheapest
place in the path until no move gains. A step costs its length, and 50 um
more where its capture arrives more than 1.5 ps after its launch, the point
above which the table shows the share of buffered steps rising. Each chain
keeps its flops and its ports, the output port's buffer moves beside the new
last flop, and the chain reports are written again. An unlinked buffer or
inverter left by the new stitch is removed (one in this run).

A first version that kept each leaf's flops together and visited the leaves
from the latest to the earliest took 32.7 mm of chain wire by flop centres
against 9.2 mm, because a leaf's flops span up to 60 um. Its top then missed
setup on a partition's ``scan_out`` path by 10.6 ps, since the chain ended
far from its port. The search above took 15.3 mm.

=================================== ================= =================
Partition (run ``scan-order``)       Before            After
=================================== ================= =================
hold buffers at the clock stage     1,843             716
hold cells in the final layout      3,654             1,678
of which on scan inputs             2,904             998
hold cells, share of cell area      5.77%             2.67%
chain wire by flop centres          9.2 mm            15.3 mm
routed wire                         340.9 mm          330.1 mm
flow setup / hold (SS / FF)         +0.3 / +7.6 ps    +9.5 / +8.3 ps
router DRC                          0                 0
=================================== ================= =================

The scan shift simulation passed every chain of both routed netlists, and
its broken-chain run failed as it must. The message of commit 387db47 gives
1,718 hold cells, 1,014 on scan inputs and 331.2 mm of routed wire, from a
build made before the chain's last flop was taken nearest its output port;
the committed files give the figures above.

3. Spine balance and the views' bands (commit f5b076d)
======================================================

With the partition reordered and its tree unchanged, the top's port-path
registers still stood 45.7 ps from the block's mean arrival at SS. The top
balances each spine tap until its latest register sees the edge with the
partitions' latest register, and the partitions' registers, which set the
block's mean, lie up to 100 ps apart. The spine's registers are now balanced
7 ps ahead of the partitions' latest, which took the offset to 36.2 ps.

The partition's views had been guarded against the spine's mean arrival
lying after the block's, by which the top on the views counts its port
budgets from a later edge than flat timing. Balanced ahead, the spine's mean
lies 3.9 ps before the block's at FF, and the views then read 11.6 ps more
hold slack than flat timing on the operand outputs and 3.1 ps more setup
slack on the result inputs. The FF views now carry a bound of 15 ps on that
offset too, on the operands' early arc and the result inputs' setup
(specification, section 11.2). The top then added about 840 hold cells on
the operand outputs.

=========================================== ========== ========== ==========
Top and flat (run ``scan-order``)           Before     Reordered  Balanced
=========================================== ========== ========== ==========
port-path offset at SS, clock tree stage    46.0 ps    45.7 ps    36.2 ps
views less flat, FF operand hold            +4.64 ps   -1.81 ps   -0.90 ps
views less flat, FF result setup            -3.95 ps   -2.00 ps   -10.32 ps
top's own hold cells                        10,040     10,904     10,838
hold cells, flat                            7.17%      4.58%      4.55%
flat setup at SS                            +20.0 ps   +19.0 ps   +37.7 ps
flat hold at SS / FF                        +26.3 /    +28.4 /    +32.6 /
                                            +8.2 ps    +6.4 ps    +11.6 ps
insertion delay at SS, max                  607.7 ps   602.7 ps   602.4 ps
skew at SS (flat)                           109.7 ps   103.1 ps   102.6 ps
=========================================== ========== ========== ==========

The "Before" column is run ``release-1.0-2``. The "Reordered" column is the
reordered partition under the top as it was, and the "Balanced" column the
commit, with the FF bands. Between the two, a spine balanced ahead with the
old bands read the 11.6 ps of optimism above, which ``make
abstract-vs-flat`` failed as it should.

4. Stamps (commit 2499ddf)
==========================

Raising the FF bands changed only the partition's FF view, and synthesis of
the top wrote the same netlist, so the top's layout was not redone: only its
synthesis stamp hashed the partition's views, though every layout stage reads
them. Every layout stage's stamp now hashes the views of the hardened blocks
in its level.

5. Open
=======

The views are 0.9 ps pessimistic on the operands' hold at FF, near the
least of any row (0.8 ps on the inputs' setup at SS), so a change to the
spine's tree or the partition's can turn the row optimistic; ``make abstract-vs-flat`` fails where it does. The top's own
chains are not reordered (217 of its hold cells drive scan inputs). The
window of 1.5 ps and the detour of 50 um were set from the table above, and
no other values were tried apart from the first, grouped version. The
reorder judges steps by placement-wire arrivals at the clock stage, and the
routed tree moves them by a few picoseconds, which is why 998 scan inputs
still have hold buffers.
