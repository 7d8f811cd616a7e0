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

5. GDS merge
============

The top's first sign-off run on this build failed its cell check: the top's
copy of the partition was not drawn as the partition's own GDS. A via of the
partition (``VIA45_1_2_58_58``, the macro grid's M4 to M5 via) bears the name
of a via at the top with other enclosures, and the merge had kept the top's.
The merge now gives a level's via of such a name the level's name as a
prefix, and the top's copy of the partition matches its GDS in all 114 cells.

That exposed 3,564 markers of rule M4.W.3 at the top, all in the macro band
of the partitions. The via's M4 rectangle (0.120 x 0.096 um) lies on a
0.096 um supply pin of the register file macro. The macro has no layout, and
the sign-off command draws its LEF pins in the partition's run, where the via
merges with the pin and passes, but not at the top, where the macro sits
inside the partition. ``make check-blackbox-drc`` shows that every marker
lies on a supply pin of the macro, and fails on a marker moved off the pins.
The item is listed in ``signoff/pending`` with a reason that starts with
``tool:``.

6. Sign-off
===========

Both runs were made on the build of 8ecd57d with the GDS merge of ae556da
and the RTL of 3722b9b, and recorded.

=========== ================= ========================== ===============
Level       Verdict           Slack, worst corner (ps)   Drop VDD / VSS
=========== ================= ========================== ===============
grf_slice   SIGNOFF PASS, 28  setup +21.5, hold +2.2     0.98% / 0.99%
galjoen_rf  SIGNOFF OPEN, 28  setup +17.4, hold +11.0    1.75% / 1.70%
=========== ================= ========================== ===============

The top's one open item is the drc row above. The summed drop is 2.73% (VDD)
and 2.69% (VSS) by ``make check-ir``. Flat timing (``make
check-flat-timing``) reads setup +21.0 ps at SS and hold +33.9 ps at SS and
+12.1 ps at FF in both modes. A fresh clone of 35e7c8c passed CI (29 of 29
steps, 29.5 minutes).

The verdict lines and figures of the two runs are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  macros       7 of 7 items passed, 39 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 137 s
   PASS  crossings    2 of 2 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  parasitics   3 of 3 items passed, 221 s
   PASS  electrical   13 of 13 items passed, 221 s
   PASS  slack        36 of 36 items passed, 222 s
   PASS  corners      11 of 11 items passed, 222 s
   PASS  routing      6 of 6 items passed, 380 s
   PASS  coverage     3 of 3 items passed, 408 s
   PASS  bench        9 of 9 items passed, 453 s
   PASS  rtl          6 of 6 items passed, 482 s
   PASS  gatesim      12 of 12 items passed, 572 s
   PASS  mutants      2 of 2 items passed, 591 s
   PASS  exceptions   3 of 3 items passed, 593 s
   PASS  constrained  19 of 19 items passed, 594 s
   PASS  clocks       10 of 10 items passed, 594 s
   PASS  sdc          20 of 20 items passed, 595 s
   PASS  drc          3 of 3 items passed, 598 s
   PASS  power        3 of 3 items passed, 756 s
   PASS  ir           2 of 2 items passed, 810 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=12031 synth_cells=21932 die_area_um2=12233 core_area_um2=11253 cell_area_u
   m2=5142.6 wire_length_um=3.3255e+05 power_mw=54.19 period_ns=0.85 setup_slack_ns=0.021467 hold_s
   lack_ns=0.002179 timed_endpoints=28860 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS grf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 621 s
   PASS  bench        16 of 16 items passed, 650 s
   PASS  coverage     3 of 3 items passed, 820 s
   PASS  crossings    12 of 12 items passed, 849 s
   PASS  parasitics   3 of 3 items passed, 872 s
   PASS  rtl          6 of 6 items passed, 873 s
   PASS  electrical   13 of 13 items passed, 873 s
   PASS  slack        42 of 42 items passed, 874 s
   PASS  corners      11 of 11 items passed, 874 s
   PASS  grid         7 of 7 items passed, 1004 s
   PASS  power        4 of 4 items passed, 1127 s
   PASS  macros       7 of 7 items passed, 1151 s
   PASS  gatesim      24 of 24 items passed, 1202 s
   PASS  ir           2 of 2 items passed, 1497 s
   PASS  clocks       16 of 16 items passed, 1958 s
   PASS  exceptions   3 of 3 items passed, 1962 s
   PASS  constrained  19 of 19 items passed, 1962 s
   PASS  sdc          21 of 21 items passed, 1968 s
   PASS  mutants      2 of 2 items passed, 2096 s
   OPEN  drc          3 of 4 items passed, 2290 s
   PASS  routing      6 of 6 items passed, 2341 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_conflict_free_issue_pct=100 bench_load_stream_cycles=52 synth_cells=13150 die_are
   a_um2=1.4036e+05 core_area_um2=1.3972e+05 cell_area_um2=4327.8 wire_length_um=5.614e+05 power_mw
   =448.9 period_ns=0.85 setup_slack_ns=0.017363 hold_slack_ns=0.010981 timed_endpoints=25840 excep
   tions=20 excepted_endpoints=2908 max_delays_ns=10.85
   SIGNOFF OPEN galjoen_rf (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

