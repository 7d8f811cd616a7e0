.. ============================================================================
.. 2026-12-24-outline.rst
.. Outline of about 2.5:1 and its closure
.. ============================================================================

=====================================
Outline of about 2.5:1 and closure
=====================================

1. Outline
==========

The first full pass had a die of 528.8 x 257.0 um, 2.06:1, against an
outline of about 2.5:1. The partition was reshaped at unchanged 63%
utilization from width 1.45 to 1.86 times its height, which gives a die of
149.040 x 82.080 um. Four partitions side by side, the 58.32 um spine and two
6.48 um lane strips make the top 596.160 x 235.440 um, 2.53:1 and
140,360 um2, under the 143,000 um2 goal. The partition's die is 12,233 um2,
under its 12,700 um2 goal. The floorplan check now holds the die's aspect
within 2.4 to 2.6, and ``make check-floorplan-aspect-mutant`` sees it fail on
a DEF with the first die (``FAIL die aspect 2.057 within 2.4 to 2.6``).

The first global route of the new partition overflowed by 630 tracks, 552 of
them horizontal on M6, along the inner edge under the macros: the inner pins
were spread along the whole edge, and the pins under a macro had to run along
the 2.16 um margin to reach a channel. The inner pins now stand only on the
1,517 tracks that no macro covers, and the overflow fell to 266, which the
router cleared (0 violations).

At the top, the lane strips first came out 8.64 um, because the spine's M6
straps (8.96 um pitch from 2.208 um) left no supply pair inside a 6.48 um
north strip. Moving their offset to 5.376 um puts one pair in each strip, and
the strips are back to 6.48 um.

===================== ============== ================
Figure                First pass     This outline
===================== ============== ================
partition die         132.2 x 92.9   149.0 x 82.1 um
top die               528.8 x 257.0  596.2 x 235.4 um
aspect                2.06           2.53
top die area          135,911 um2    140,360 um2
===================== ============== ================

2. Clock
========

The wider partition spreads a cache entry's registers over about 145 um, so
a gate's leaf net is long and the gated registers see the edge last. Flat
timing of run ``outline-a`` read the partition's tree at 244.3 ps against its
230 ps budget, while the corner pin reached a tap in 364.5 ps against 420 ps.
The split was derived again (the specification, section 10.3): 260 ps in the
partition and 390 ps to a tap, 650 ps in all. In run ``outline-final`` they
are 242.3 ps and 356.6 ps, the insertion delay 598.8 ps and the skew
105.5 ps.

3. Hold at the top's inputs
===========================

Flat timing of the first routed top read hold at FF -1.05 ps at the load
buffer's ``ld_data`` inputs, where the top's own analysis read +9.6 ps. The
port budgets count from the mean clock arrival, which flat timing takes over
the partitions' registers too. The top's ECO now repairs hold to 12 ps, and
flat hold at FF is +12.1 ps in run ``outline-final``.

4. Drop and slew in the partition
=================================

The partition's first sign-off run on the new outline failed drop (1.08% VDD
and 1.01% VSS against 1%), at cells between the first two macro pairs, and
slew (four pins at 321.5 ps against 320 ps). The GDS of that run was stale,
which also failed its GDS and DRC checks, and was rebuilt.

The failing slews were on the scan enable's buffer tree. The flow's analysis
holds ``scan_en`` at 0 by case analysis, so it saw 73 ps there, while the
sign-off command read the tree's slew in both modes. The timing ECO now frees
the scan enable while it repairs slew, and repeats the repair on the routed
wires when less than a tenth of the limit is left. The next electrical check
passed.

For the drop, M5 straps at 3.24 um took the drop to 0.34%, but crowded M5
(global-route overflow 593) and the partition then took 3,687 hold buffers in
place of 2,974, which put the flat hold-cell share at 7.33%. Three attempts
at the hold cells followed, each missed, and are not committed:

================ ============================================ ===================
Run              Change                                       Result
================ ============================================ ===================
(baseline)       M5 at 3.24 um                                5.85% partition, 7.33% flat
outline-hb4      hold repair with HB4xp67 alone, which gives  hold -39 ps left at
                 1.75 times a BUFx2's delay for its area      200 ends
(no name)        HB4xp67 freed beside the buffers             5.82% partition
outline-skew     the fill and last-result registers' leaves   6.88% partition,
                 delayed, since 2,419 of the hold buffers     the paths from the
                 sit before cache entries that they feed      macros into them
                                                              got worse
================ ============================================ ===================

The cause was in the grid: the straps at 3.24 um moved the placement and
crowded M5. Straps 0.216 um wide at 6.48 um gave the same help to the drop
without the crowding: 0.98% (VDD) and 0.99% (VSS), 3,180 hold buffers in the
partition and a flat share of 6.15%.

================= ========= ========= ========= =========
Partition         Drop VDD  Drop VSS  Hold      Flat hold
================= ========= ========= ========= =========
0.120 at 6.48 um  1.08%     1.01%     2,974     6.01% (old top)
0.120 at 3.24 um  0.34%     0.39%     3,687     7.33%
0.216 at 6.48 um  0.98%     0.99%     3,180     6.15%
================= ========= ========= ========= =========

The drop of 0.98% stands close to the partition's 1%, so a change to the
partition's grid or placement needs a new drop run.

5. Sign-off
===========

Section 6 gives the sign-off runs of both levels on the build of 8ecd57d
with the RTL of 3722b9b.
