.. ============================================================================
.. 2026-12-25-release-3.rst
.. Third release run of version 1.0
.. ============================================================================

=============================================
Run record: release 1.0, third run
=============================================

1. Procedure
============

Run ``release-1.0-3`` was made on a fresh clone of commit f5b076d with an
empty build folder, with the specification's locked limits beside the clone,
so that every run's lock check applied. The steps were:

1. ``make signoff THREADS=8``, which synthesized and laid out both levels to
   GDS, wrote the hand-off views (``make views``), ran ``signoff run
   --record`` on the partition and then on the top, and ran the project's own
   checks.
2. ``signoff run signoff/grf_slice.toml --release -j 6 --out
   build/release/grf_slice``, started once the partition's run had ended and
   run beside the top's run.
3. ``signoff run signoff/galjoen_rf.toml --release -j 8 --out
   build/release/galjoen_rf``, started once the top's run had ended and run
   beside the own checks.

The final DEF of each level and the partition's views at SS and FF, the files
compared, were identical byte for byte to those of run ``scan-order`` in a
working folder on the same layout files.

2. Steps and times
==================

The times are those that each step of ``make signoff`` printed, in seconds.

=================================================== ======= ========
Step                                                Result  Time (s)
=================================================== ======= ========
layout grf_slice                                    passed       135
layout galjoen_rf                                   passed       200
hand-off views                                      passed        39
signoff grf_slice                                   passed       731
signoff galjoen_rf                                  passed     2,457
targets                                             passed        60
timing exceptions                                   passed        33
partition views against flat timing                 passed        38
views without guard bands                           passed        35
operand energy                                      passed         7
operand energy on bad reports                       passed        20
clock grf_slice                                     passed         6
clock galjoen_rf                                    passed         5
floorplan grf_slice                                 passed         1
floorplan galjoen_rf                                passed         2
scan shift grf_slice                                passed         2
scan shift galjoen_rf                               passed         5
reset check grf_slice                               passed         0
reset check galjoen_rf                              passed         0
equivalence grf_slice                               passed         8
equivalence galjoen_rf                              passed         5
``--release`` grf_slice (``-j 6``)                  PASS    863
``--release`` galjoen_rf (``-j 8``)                 PASS    2,661
=================================================== ======= ========

``make signoff`` took 63.2 minutes from 13:21:07 to 14:24:16 UTC and ended
with ``21 passed, 0 failed``. A step passes in ``make signoff`` when its
command ends with status 0.

3. Verdicts
===========

=========== ==================================== ==============================
Level       ``signoff run --record``             ``signoff run --release``
=========== ==================================== ==============================
grf_slice   SIGNOFF PASS, 28 passed              SIGNOFF PASS, 29 passed
galjoen_rf  SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed
=========== ==================================== ==============================

``signoff/pending`` held no row in this run. The top's drc passed on 288 of
the die's 1,440 windows, with 292,359 markers in 17 rules that stock blocks
break too, which are not judged; the partition's drc passed on 36 of its 135
windows with 23,797 such markers in 11 rules.

The lines of the runs follow, with their notes left out.

.. code-block:: text

   -- grf_slice, signoff run --record
   signoff 1.6d: grf_slice (block, asap7); logs in build/signoff/grf_slice
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  macros       7 of 7 items passed, 36 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  lvs          7 of 7 items passed, 151 s
   PASS  crossings    2 of 2 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 194 s
   PASS  rtl          6 of 6 items passed, 194 s
   PASS  electrical   13 of 13 items passed, 195 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  corners      11 of 11 items passed, 195 s
   PASS  bench        9 of 9 items passed, 232 s
   PASS  gatesim      12 of 12 items passed, 448 s
   PASS  drc          3 of 3 items passed, 497 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  mutants      2 of 2 items passed, 513 s
   PASS  constrained  19 of 19 items passed, 516 s
   PASS  exceptions   3 of 3 items passed, 516 s
   PASS  clocks       10 of 10 items passed, 516 s
   PASS  sdc          20 of 20 items passed, 516 s
   PASS  power        3 of 3 items passed, 689 s
   PASS  ir           2 of 2 items passed, 726 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=12031 synth_cells=21932 die_area_um2=12233 core_area_um2=11253 cell_area_um2=5020.3 wire_length_um=3.3063e+05 power_mw=54.194 period_ns=0.85 setup_slack_ns=0.015211 hold_slack_ns=0.006212 timed_endpoints=28860 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS grf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   -- galjoen_rf, signoff run --record
   signoff 1.6d: galjoen_rf (block, asap7); logs in build/signoff/galjoen_rf
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 457 s
   PASS  rtl          6 of 6 items passed, 568 s
   PASS  bench        16 of 16 items passed, 570 s
   PASS  placement    4 of 4 items passed, 631 s
   PASS  coverage     3 of 3 items passed, 892 s
   PASS  crossings    12 of 12 items passed, 944 s
   PASS  gatesim      24 of 24 items passed, 986 s
   PASS  parasitics   3 of 3 items passed, 994 s
   PASS  electrical   13 of 13 items passed, 994 s
   PASS  slack        42 of 42 items passed, 994 s
   PASS  corners      11 of 11 items passed, 994 s
   PASS  grid         7 of 7 items passed, 1019 s
   PASS  power        4 of 4 items passed, 1054 s
   PASS  macros       7 of 7 items passed, 1169 s
   PASS  ir           2 of 2 items passed, 1479 s
   PASS  mutants      2 of 2 items passed, 2016 s
   PASS  clocks       16 of 16 items passed, 2064 s
   PASS  constrained  19 of 19 items passed, 2065 s
   PASS  exceptions   3 of 3 items passed, 2065 s
   PASS  sdc          21 of 21 items passed, 2074 s
   PASS  routing      6 of 6 items passed, 2320 s
   PASS  drc          3 of 3 items passed, 2448 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_conflict_free_issue_pct=100 bench_load_stream_cycles=52 synth_cells=13141 die_area_um2=1.4036e+05 core_area_um2=1.3972e+05 cell_area_um2=4115.8 wire_length_um=5.6447e+05 power_mw=448.99 period_ns=0.85 setup_slack_ns=0.02646 hold_slack_ns=0.00891 timed_endpoints=25840 exceptions=20 excepted_endpoints=2908 max_delays_ns=10.85
   SIGNOFF PASS galjoen_rf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   -- grf_slice, signoff run --release
   signoff 1.6d: grf_slice (block, asap7); logs in build/release/grf_slice
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  lvs          7 of 7 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  rtl          6 of 6 items passed, 313 s
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  macros       7 of 7 items passed, 324 s
   PASS  crossings    2 of 2 items passed, 356 s
   PASS  parasitics   3 of 3 items passed, 377 s
   PASS  electrical   13 of 13 items passed, 377 s
   PASS  slack        36 of 36 items passed, 377 s
   PASS  corners      11 of 11 items passed, 377 s
   PASS  bench        9 of 9 items passed, 381 s
   PASS  routing      6 of 6 items passed, 477 s
   PASS  gatesim      12 of 12 items passed, 603 s
   PASS  drc          3 of 3 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 625 s
   PASS  constrained  19 of 19 items passed, 756 s
   PASS  exceptions   3 of 3 items passed, 756 s
   PASS  clocks       10 of 10 items passed, 756 s
   PASS  sdc          20 of 20 items passed, 757 s
   PASS  power        3 of 3 items passed, 820 s
   PASS  ir           2 of 2 items passed, 857 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles=12031 synth_cells=21932 die_area_um2=12233 core_area_um2=11253 cell_area_um2=5020.3 wire_length_um=3.3063e+05 power_mw=54.194 period_ns=0.85 setup_slack_ns=0.015211 hold_slack_ns=0.006212 timed_endpoints=28860 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS grf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   -- galjoen_rf, signoff run --release
   signoff 1.6d: galjoen_rf (block, asap7); logs in build/release/galjoen_rf
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 55 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 496 s
   PASS  bench        16 of 16 items passed, 658 s
   PASS  crossings    12 of 12 items passed, 892 s
   PASS  coverage     3 of 3 items passed, 927 s
   PASS  parasitics   3 of 3 items passed, 942 s
   PASS  electrical   13 of 13 items passed, 943 s
   PASS  slack        42 of 42 items passed, 943 s
   PASS  corners      11 of 11 items passed, 943 s
   PASS  rtl          6 of 6 items passed, 1010 s
   PASS  placement    4 of 4 items passed, 1013 s
   PASS  power        4 of 4 items passed, 1137 s
   PASS  gatesim      24 of 24 items passed, 1294 s
   PASS  grid         7 of 7 items passed, 1338 s
   PASS  macros       7 of 7 items passed, 1616 s
   PASS  ir           2 of 2 items passed, 1771 s
   PASS  exceptions   3 of 3 items passed, 2267 s
   PASS  clocks       16 of 16 items passed, 2267 s
   PASS  constrained  19 of 19 items passed, 2268 s
   PASS  sdc          21 of 21 items passed, 2272 s
   PASS  routing      6 of 6 items passed, 2470 s
   PASS  mutants      2 of 2 items passed, 2510 s
   PASS  drc          3 of 3 items passed, 2650 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_conflict_free_issue_pct=100 bench_load_stream_cycles=52 synth_cells=13141 die_area_um2=1.4036e+05 core_area_um2=1.3972e+05 cell_area_um2=4115.8 wire_length_um=5.6447e+05 power_mw=448.99 period_ns=0.85 setup_slack_ns=0.02646 hold_slack_ns=0.00891 timed_endpoints=25840 exceptions=20 excepted_endpoints=2908 max_delays_ns=10.85
   SIGNOFF PASS galjoen_rf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off figures, worst corner, in ps:

=========== ============ ============ ================= =====================
Level       Setup        Hold         Drop VDD / VSS    Power at TT
=========== ============ ============ ================= =====================
grf_slice   +15.2 (SS)   +6.2 (FF)    0.34% / 0.33%     54.19 mW (estimate)
galjoen_rf  +26.5 (SS)   +8.9 (FF)    1.75% / 1.70%     448.99 mW (estimate)
=========== ============ ============ ================= =====================

The partition's worst setup path runs from ``ld_data[103]`` into
``load_data_q[103]``, and its worst hold path at FF from
``dec_src_bank[2]``; the top's worst setup path from ``ld_data[925]`` into
``u_load.head[925]``, and its worst hold path at FF from ``ld_data[578]``
into ``u_load.tail[578]``.

4. Own checks
=============

Flat timing, the cell mix and the summed drop (``make targets``):

.. code-block:: text

   Flat timing figures, ps
   figure                     ss_func    ss_shift     ff_func    ff_shift
   setup_wns                    37.67     7266.67      185.74     7632.91
   setup_tns                     0.00        0.00        0.00        0.00
   hold_wns                     32.63       32.63       11.62       11.62
   hold_tns                      0.00        0.00        0.00        0.00
   register_setup_wns           61.43     9211.43      356.08     9506.08
   register_hold_wns            41.22       41.22       11.62       11.62
   unconstrained                 0.00        0.00        0.00        0.00
   unloaded_inputs              30.00       30.00       30.00       30.00
   registers                 54579.00    54579.00    54579.00    54579.00
   macro_clock_pins            128.00      128.00      128.00      128.00
   insertion_max               602.36      602.36      383.77      383.77
   insertion_min               499.80      499.80      315.27      315.27
   skew                        102.57      102.57       68.50       68.50
   register_skew                77.90       77.90       58.17       58.17
   tap_min                     354.60      354.60      220.87      220.87
   tap_max                     356.00      356.00      222.17      222.17
   tap_spread                    1.40        1.40        1.30        1.30
   partition_tree_min          145.15      145.15       94.35       94.35
   partition_tree_max          246.55      246.55      161.75      161.75

   target                   session       value       limit  result
   setup_wns                ss_func       37.67  >=    0.00  met
   setup_wns               ss_shift     7266.67  >=    0.00  met
   hold_wns                 ss_func       32.63  >=    0.00  met
   hold_wns                ss_shift       32.63  >=    0.00  met
   hold_wns                 ff_func       11.62  >=    0.00  met
   hold_wns                ff_shift       11.62  >=    0.00  met
   unconstrained            ss_func        0.00  <=    0.00  met
   unconstrained           ss_shift        0.00  <=    0.00  met
   unconstrained            ff_func        0.00  <=    0.00  met
   unconstrained           ff_shift        0.00  <=    0.00  met
   insertion_max            ss_func      602.36  <=  650.00  met
   skew                     ss_func      102.57  <=  120.00  met
   tap_spread               ss_func        1.40  <=   20.00  met
   tap_max                  ss_func      356.00  <=  390.00  met
   partition_tree_max       ss_func      246.55  <=  260.00  met

   Flat timing targets: met
   Standard cells with a signal pin, 8 copies of grf_slice in galjoen_rf
   level             cells      RVT      LVT     SLVT  other   SLVT %    area um2   hold  hold um2  hold %
   grf_slice         27538    26781      690       67      0     0.24      5020.3   1678     134.1    2.67
   galjoen_rf own    36181    27394     2377     6410      0    17.72      4115.8  10838     940.8   22.86
   flat             256485   241642     7897     6946      0     2.71     44278.4  24262    2013.8    4.55

   Left out of grf_slice: 8 block, 96778 supply pins alone
   Left out of galjoen_rf own: 8 block, 1122546 supply pins alone
   Left out of flat: 72 block, 1896770 supply pins alone

   target            value    limit  result
   slvt_share        2.71%   35.00%  met
   hold_share        4.55%    7.00%  met

   Cell targets: met
   Worst static drop of each rail, in percent of the supply
   rail  level         drop %       mV  limit %  result  place
   VDD   partition      0.340     2.38     1.00  met     clock_leaf_14 (104.814, 62.37)
   VDD   top            1.748    12.20     2.00  met     u_slice1 (223.56, 188.624)
   VDD   sum            2.089              3.00  met
   VSS   partition      0.326     2.28     1.00  met     clock_trunk_12 (77.706, 58.32)
   VSS   top            1.695    11.90     2.00  met     u_slice1 (223.56, 188.176)
   VSS   sum            2.021              3.00  met
   Supply implied by each report: partition 0.699 V, top 0.698 V


The top's clock figures at its clock tree stage (``make
clock-report-galjoen_rf``); the partition's clock targets were met too (its
latest register at 229.9 ps against 260 ps, port-path offset 28.3 ps):

.. code-block:: text

   Clock figures of galjoen_rf
   figure                      SS        TT        FF
   period                  850.00    850.00    850.00
   registers              3259.00   3259.00   3259.00
   register_mean           577.78    426.29    341.44
   spine_latency_min       613.84    451.59    360.86
   spine_latency_mean      617.79    455.13    364.16
   spine_latency_max       624.15    460.77    369.07
   tap_min                 395.33    291.56    234.46
   tap_max                 396.49    292.48    235.23
   tap_spread                1.16      0.92      0.77
   insertion               628.72    471.23    386.17
   flat_register_mean      547.96    408.30    331.11
   skew                    105.75     81.15     69.94
   port_registers         2813.00   2813.00   2813.00
   port_offset              36.15     23.49     14.99
   clock_slew               37.53     27.55     23.01
   clock_slew_limit        320.00    320.00    320.00
   hold_buffers           4372.00   4372.00   4372.00
   level_hold_share         10.54     10.54     10.54
   cell_area             43596.42  43596.42  43596.42
   hold_area               828.49    828.49    828.49
   hold_share                1.90      1.90      1.90

   target                corner     value     limit  result
   insertion                 SS    628.72    650.00  met
   tap_spread                SS      1.16     20.00  met
   skew                      SS    105.75    120.00  met
   port_offset               SS     36.15     42.50  met
   port_offset               TT     23.49     42.50  met
   port_offset               FF     14.99     42.50  met
   hold_share                SS      1.90      7.00  met
   clock_slew                TT     27.55     60.00  met
   clock_slew                SS     37.53    320.00  met
   clock_slew                TT     27.55    320.00  met
   clock_slew                FF     23.01    320.00  met

   Clock targets of galjoen_rf: met

The partition's views against flat timing (``make abstract-vs-flat``), at FF
and then at SS; every row reads less slack on the views than flat:

.. code-block:: text

   Top netlist on the partition's Liberty view (view) against flat timing (flat).
   Difference: the view's slack less the flat slack, optimistic where the view shows more.
   Per copy: the smallest and largest difference over u_slice0..7.

   === FF
   class       side       view      flat difference          per copy  direction
   dec         setup    382.38    383.38      -1.00    -1.05..  -1.00  pessimistic
   dec         hold      61.02     63.34      -2.32    -2.32..  -2.23  pessimistic
   ld_data     setup    401.71    402.71      -1.00    -1.03..  -0.99  pessimistic
   ld_data     hold      47.30     49.54      -2.24    -2.30..  -2.24  pessimistic
   ld_capture  setup    456.73    457.72      -0.99    -1.08..  -0.99  pessimistic
   ld_capture  hold      82.41     84.71      -2.30    -2.33..  -2.26  pessimistic
   rst_n       setup    503.93    505.01      -1.08    -1.09..  -1.05  pessimistic
   rst_n       hold      71.49     73.73      -2.24    -2.26..  -2.23  pessimistic
   res_data    setup    247.24    257.56     -10.32   -10.36.. -10.32  pessimistic
   res_data    hold      23.58     42.99     -19.41   -19.47.. -19.40  pessimistic
   opd_src     setup    323.07    342.01     -18.94   -36.61.. -11.64  pessimistic
   opd_src     hold      48.62     49.62      -1.00   -25.88..  -0.90  pessimistic

   clock (ps)                          view            flat  view less flat
   tap, early                195.80..196.96  193.24..194.38      2.54..2.60
   tap, late                 223.89..225.23  220.87..222.17      3.00..3.07
   tree from tap, early        83.66..83.82    80.16..80.30      3.50..3.52
   tree from tap, late       153.24..153.42  161.58..161.75    -8.34..-8.33
   earliest sink             279.52..280.64  273.44..274.55      6.06..6.10
   latest sink               377.21..378.50  382.50..383.77    -5.33..-5.26

   reference, view u_load.tail[40]$_DFFE_PP_/CLK            early  305.28 late  350.76 mean  328.03
   reference, flat u_slice4/opd_src0_q[1]$_DFF_P_/CLK       early  307.44 late  356.48 mean  331.96
   reference, view less flat                                early   -2.16 late   -5.72 mean   -3.93
   flat mean of each copy's flops 331.56..332.75, -0.40..0.79 from the block's mean

   === SS
   class       side       view      flat difference          per copy  direction
   dec         setup    139.61    140.44      -0.83    -0.93..  -0.81  pessimistic
   dec         hold     144.21    149.15      -4.94    -4.94..  -4.90  pessimistic
   ld_data     setup    132.43    133.22      -0.79    -0.85..  -0.79  pessimistic
   ld_data     hold     132.51    137.42      -4.91    -4.96..  -4.90  pessimistic
   ld_capture  setup    178.83    179.65      -0.82    -0.86..  -0.82  pessimistic
   ld_capture  hold     177.74    182.70      -4.96    -4.97..  -4.92  pessimistic
   rst_n       setup    233.39    234.27      -0.88    -0.89..  -0.86  pessimistic
   rst_n       hold     165.65    170.56      -4.91    -4.92..  -4.89  pessimistic
   res_data    setup     61.84     73.72     -11.88   -11.92.. -11.88  pessimistic
   res_data    hold      65.11    101.47     -36.36   -36.37.. -36.33  pessimistic
   opd_src     setup    108.15    147.48     -39.33   -55.70.. -34.16  pessimistic
   opd_src     hold     124.63    131.11      -6.48   -28.00..  -6.48  pessimistic

   clock (ps)                          view            flat  view less flat
   tap, early                314.64..315.90  310.36..311.64      4.25..4.29
   tap, late                 359.74..361.14  354.60..356.00      5.12..5.16
   tree from tap, early      129.30..129.48  123.00..123.18      6.30..6.32
   tree from tap, late       234.52..234.72  246.34..246.55  -11.83..-11.81
   earliest sink             443.98..445.24  433.41..434.66    10.54..10.59
   latest sink               594.32..595.70  600.99..602.36    -6.71..-6.65

   reference, view u_load.tail[16]$_DFFE_PP_/CLK            early  499.65 late  577.77 mean  538.89
   reference, flat u_slice2/u_cache.g_orf[14].entry_q[99]$_DFF_P_/CLK early  486.07 late  566.72 mean  526.40
   reference, view less flat                                early  +13.58 late  +11.05 mean  +12.49
   flat mean of each copy's flops 525.01..526.32, -1.39..-0.08 from the block's mean
   ok   SS dec setup: at most -0.81 ps against flat
   ok   SS dec hold: at most -4.90 ps against flat
   ok   SS ld_data setup: at most -0.79 ps against flat
   ok   SS ld_data hold: at most -4.90 ps against flat
   ok   SS ld_capture setup: at most -0.82 ps against flat
   ok   SS ld_capture hold: at most -4.92 ps against flat
   ok   SS rst_n setup: at most -0.86 ps against flat
   ok   SS rst_n hold: at most -4.89 ps against flat
   ok   SS res_data setup: at most -11.88 ps against flat
   ok   SS res_data hold: at most -36.33 ps against flat
   ok   SS opd_src setup: at most -34.16 ps against flat
   ok   SS opd_src hold: at most -6.48 ps against flat
   ok   FF dec setup: at most -1.00 ps against flat
   ok   FF dec hold: at most -2.23 ps against flat
   ok   FF ld_data setup: at most -0.99 ps against flat
   ok   FF ld_data hold: at most -2.24 ps against flat
   ok   FF ld_capture setup: at most -0.99 ps against flat
   ok   FF ld_capture hold: at most -2.26 ps against flat
   ok   FF rst_n setup: at most -1.05 ps against flat
   ok   FF rst_n hold: at most -2.23 ps against flat
   ok   FF res_data setup: at most -10.32 ps against flat
   ok   FF res_data hold: at most -19.40 ps against flat
   ok   FF opd_src setup: at most -11.64 ps against flat
   ok   FF opd_src hold: at most -0.90 ps against flat

The views without their guard bands failed the check, as the mutant step
asks.

The operand energy (``make energy``), whose macro figures are estimates:

.. code-block:: text

   Operand power and energy, sign-off command 1.6d, mode func, corner TT
   Verdicts: grf_slice PASS, galjoen_rf PASS

   Workloads
   Level                 Run               Window ns  Instructions  Count
   grf_slice             test=workload     10226.010       10790.0  32370 operand loads / 3
   galjoen_rf own logic  test=workload      3408.025          2008  issued, from the bench and counter 0

   Average power (mW)
   Level                 SRAM macros Cache flops  Clock tree        Rest       Total
   One grf_slice              43.873*      0.682       2.404       7.235      54.194*
   8 x grf_slice             350.987*      5.455      19.229      57.879     433.549*
   galjoen_rf own logic        0.000       0.000       2.337      13.100      15.437
   Total                     350.987*      5.455      21.566      70.979     448.986*

   Energy per issued instruction (pJ)
   Level                 SRAM macros Cache flops  Clock tree        Rest       Total
   One grf_slice              41.580*      0.646       2.278       6.857      51.361*
   8 x grf_slice             332.641*      5.169      18.224      54.854     410.888*
   galjoen_rf own logic        0.000       0.000       3.967      22.233      26.200
   Total                     332.641*      5.169      22.191      77.087     437.088*

   * Estimate: each fakeregfile_128x64 counts its typical-only Liberty power plus the 3.500 mW
     that the sign-off configuration adds to every macro for static drop.
   grf_slice macros: 8 x, Liberty 15.873 mW, added 28.000 mW; cache flops 5120; clock cells 502
   galjoen_rf clock cells 125; 8 copies of grf_slice at 54.194 mW each, from the partition's own run
   Without the added macro power: one grf_slice 26.194 mW, 24.824 pJ; total 224.796 pJ
   Report totals: grf_slice 54.194 mW, galjoen_rf 448.986 mW; the parts match within 0.001 mW

The scan shift simulations shifted through every chain (4 of 4 in the
partition, 36 of 36 at the top), and the four-state reset checks found no
control output unknown after reset at either level. The equivalence checks
proved both routed netlists equal to the RTL, with ``scan_en`` held at 0. The
floorplan checks were met (partition utilization 62.8%, top 596.160 x
235.440 um, no channel). The exception record found 4,024 endpoints under
exceptions in ``func`` and 4,020 in ``shift`` at SS, with no clk-to-clk path
removed in ``func``.
5. Hand-off views
=================

The views written by ``make views`` in this run, with the first 16 digits of
each file's SHA-256. The three SPEF files of a level are one extraction.

.. code-block:: text

   fd5b3f983af0ef58  grf_slice/handoff/grf_slice.gds
   28eea84e9c9fa060  grf_slice/handoff/grf_slice.lef
   d8b8ba90196308c3  grf_slice/handoff/grf_slice_ff.lib
   57524ca2d67fea0d  grf_slice/handoff/grf_slice_ss.lib
   b58815af10a4a1b5  grf_slice/handoff/grf_slice_tt.lib
   e907805b8a568241  grf_slice/handoff/grf_slice.v
   b318ed374e556ba7  grf_slice/handoff/grf_slice_ff.spef
   b318ed374e556ba7  grf_slice/handoff/grf_slice_ss.spef
   b318ed374e556ba7  grf_slice/handoff/grf_slice_tt.spef
   92b465246a718e71  grf_slice/handoff/grf_slice.func.sdc
   ecce488f9c28bdb9  grf_slice/handoff/grf_slice.shift.sdc
   2229dc57484b8f37  galjoen_rf/handoff/galjoen_rf.gds
   46948da860495bdc  galjoen_rf/handoff/galjoen_rf.lef
   369ce210cc996d1d  galjoen_rf/handoff/galjoen_rf_ff.lib
   7869290336940d5e  galjoen_rf/handoff/galjoen_rf_ss.lib
   7d7d4ae580839fd7  galjoen_rf/handoff/galjoen_rf_tt.lib
   9e2968937b783379  galjoen_rf/handoff/galjoen_rf.v
   bb50d08afbe85c93  galjoen_rf/handoff/galjoen_rf_ff.spef
   bb50d08afbe85c93  galjoen_rf/handoff/galjoen_rf_ss.spef
   bb50d08afbe85c93  galjoen_rf/handoff/galjoen_rf_tt.spef
   08e3ed8ca8357bdb  galjoen_rf/handoff/galjoen_rf.func.sdc
   945b57bea5922f5c  galjoen_rf/handoff/galjoen_rf.shift.sdc

The partition's and the top's LEF and the partition's SDC are the same as on
run ``release-1.0-2``. The top's SDC differ, since they resolve the mean
clock arrival of the spine's registers, which moved with the balance.

After the run, commit 58af503 gave the top's Liberty views guard bands
(``runs/2026-12-25-top-view.rst``). ``make views`` on a working build whose
final DEF, netlist and partition views are this run's byte for byte wrote the
top's views again; their unbanded copies equal the views above, and the
banded ones begin as below.

.. code-block:: text

   1e505944e6314bde  galjoen_rf/handoff/galjoen_rf_ss.lib
   eaadf5f8713af83a  galjoen_rf/handoff/galjoen_rf_tt.lib
   565a38f389e26900  galjoen_rf/handoff/galjoen_rf_ff.lib

``make ci`` on a fresh clone of f5b076d (its own build folder, an empty home
folder and a bare environment) passed 33 of 33 steps in 33.2 minutes, beside
the top's ``--release`` run. Its final DEF of each level was identical, byte
for byte, to this run's. ``make ci`` on a fresh clone of 9a7ab82, which adds
the top's view bands and their check, passed 35 of 35 steps in 33.7 minutes
in the same way, again with this run's final DEFs.

6. The README's figures against the run
=======================================

Each figure of the README's table was compared with this run, and the README
was set to it. The figures that moved from run ``release-1.0-2``:

========================================= ======================== ========================
Figure                                    ``release-1.0-2``        ``release-1.0-3``
========================================= ======================== ========================
partition sign-off setup / hold           +5.0 / +6.1 ps           +15.2 / +6.2 ps
top sign-off setup / hold                 +10.6 / +9.9 ps          +26.5 / +8.9 ps
flat setup at SS                          +20.0 ps                 +37.7 ps
flat hold at SS / FF                      +26.3 / +8.2 ps          +32.6 / +11.6 ps
insertion delay at SS, max                607.7 ps                 602.4 ps
skew at SS                                109.7 ps                 102.6 ps
spread of the partition taps              4.5 ps                   1.4 ps
corner pin to a tap, max                  357.7 ps                 356.0 ps
partition tree, max                       250.0 ps                 246.6 ps
port-path register offset, top, SS        46.0 ps (missed)         36.2 ps
port-path register offset, partition, SS  37.7 ps                  28.3 ps
hold cells, flat (partition, top alone)   7.17% (5.77%, 21.8%),    4.55% (2.67%, 22.9%)
                                          missed
SLVT share, flat                          1.98%                    2.71%
drop VDD / VSS, partition                 0.29% / 0.25%            0.34% / 0.33%
drop VDD / VSS, sum                       2.04% / 1.95%            2.09% / 2.02%
views against flat, least pessimistic     FF operand hold +4.6 ps  0.8 ps (0.9 ps on the FF
                                          optimistic, missed       operand hold)
synthesized cells (top)                   188,021 (12,565)         188,597 (13,141)
placed and routed cells, flat             271,064                  256,485
top power at TT                           449.31 mW                448.99 mW
operand energy, total                     436.92 pJ                437.09 pJ
========================================= ======================== ========================

The die areas, outline, bench figures and exception count are unchanged.
The figures of the specification's sections 9.1, 9.3, 10.3, 11.2, 11.3 and
12 and of the integration notes were set to this run. The top synthesized
576 cells more than on run ``release-1.0-2``, on the partition's new views.

7. Open
=======

Both levels end in SIGNOFF PASS, with and without ``--release``, and every
own target is met, so ``signoff/pending`` is empty. The closest figures are
the views' input setup at SS and operand hold at FF, 0.8 and 0.9 ps
pessimistic against flat timing. The other
open items and weaknesses are those of the README's status section.
