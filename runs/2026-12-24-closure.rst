.. ============================================================================
.. 2026-12-24-closure.rst
.. First closure pass from placement to GDS
.. ============================================================================

=====================================
Run record: placement to routed GDS
=====================================

1. Tag loop
===========

At 8 active warps the placed top missed setup by 12.6 ps, all in the tag
loop. The worst path ran from an ORF tag register through the hit compare, a
full adder that counted the earlier allocating sources to rank each
allocation, the victim choice and the way-order update (22 cells). Aiming
synthesis at speed changed nothing: it rated the speed build worse at this
period and kept the balanced one.

The unit was restructured with one-hot allocation ranks, bank reads decided
from the sources' read needs alone, and the fills and the way-use update
written one cycle late behind a bypass fed by registers only. A lockstep bench
drove the old and the new unit with the same random inputs for 1,000,000
cycles at each of 3, 6 and 8 active warps and compared all 166 output bits
every cycle, with no difference.

The table below gives the loop registers' worst slack after placement.

========================= ================= =================
Tree                      Original unit     Restructured unit
========================= ================= =================
same files, run at 08:20  -27.7 ps          +83.8 ps
files of de453fc          +50.0 ps          +55.4 ps
========================= ================= =================

Placement repair resizes the whole design to its worst path, so the loop's
margin moves with the rest of the top. The routed top met setup at the slow
corner with +26.7 ps.

2. Load register enable
=======================

The partition's load register was clocked through a clock gate enabled
straight from ``ld_capture``. After the clock tree the gate's enable missed
by 27 ps, because the gate's setup (86 ps) and its early clock left nothing of
the port's 650 ps budget. As a data enable of the 132 flops the port then
missed by 97 ps, since its fan-out tree came on top of the same budget. The
specification now gives ``ld_capture`` its own budget of 500 ps, which the
spine meets by driving that one wire on strong buffers, and the partition
then met setup after its clock tree (WNS -0.3 ps, TNS -0.6 ps).

3. Scan ports
=============

After stitching, the functional constraints timed the partitions' chains to
the top's west pins at a 425 ps share and the top failed by 278 ps. False
paths on the scan ports then matched no path in the early check, because
case analysis on ``scan_en`` already removes the scan inputs' paths, and left
the ports without delays. The ports now carry a 50 ps outside share in the
functional mode, which the early check passed at both levels.

4. Routed result
================

Run ``ci-check`` built both levels from a fresh clone through detailed
routing and GDS. The figures below come from the final stage's report on
extracted wires.

=========== ========== =========== =========== =========== ======== =====
Level       SS setup   SS hold     FF setup    FF hold     Overflow DRC
=========== ========== =========== =========== =========== ======== =====
grf_slice   -12.1 ps   -13.4 ps    +76.2 ps    -10.9 ps    76       0
galjoen_rf  +26.7 ps   -13.1 ps    +194.5 ps   -24.3 ps    1        0
=========== ========== =========== =========== =========== ======== =====

The partition's setup miss is on the ``ld_data`` inputs, whose 650 ps budget
leaves a window of a few picoseconds between setup at SS and hold at FF once
hold buffers are added. The top's hold misses are on input ports and on the
partitions' pins. No timing ECO has run on either routed database yet, so both
stand in the pending list.

The clock figures measured on the clock-tree databases of the same run are
given below (scripts under ``make clock-report-LEVEL``).

============================== ========== ========
Figure                         Measured   Target
============================== ========== ========
top insertion from corner pin  584 ps     650 ps
top skew                       92 ps      120 ps
partition tap spread           1.1 ps     20 ps
partition tree latency (max)   210 ps     230 ps
partition skew                 83 ps      120 ps
hold buffers, top              4.4%       7%
hold buffers, partition        3.7%       7%
============================== ========== ========

Not run: the whole sign-off command at either level, flat timing across the
two levels, static IR drop and power, and coverage.
