.. ============================================================================
.. 2026-12-27-release-1.4.rst
.. Release run of version 1.4
.. ============================================================================

=====================================
Run record: release 1.4
=====================================

1. Procedure
============

Run ``release-1.4`` was made on a fresh clone of commit 8771b96 with an empty
build folder, and with a copy of the specification's locked files beside the
clone, so that every configuration's lock check compared them. ``make
signoff THREADS=8`` synthesized and laid out both levels to GDS, wrote their
hand-off views, ran ``signoff run --record`` on the frozen partition and top
and the project's own checks on them, then built the load-rate ECO on both
levels, wrote the ECO's hand-off views, ran ``signoff run --record`` on the
ECO's partition and top configurations, ran the function configuration of
the shipping partition with ``--only design,bench,coverage,mutants``, and ran
the load-rate testbenches and the project's own checks on the ECO'd levels.

Beside it, the ``.ci/run`` entry point ran on a fresh clone of 8771b96 with
its own build folder and an empty home folder. It installed its packages and
ended ``make ci THREADS=8`` with ``54 passed, 0 failed`` in 100.5 minutes,
sharing the machine with the release run. The final DEF of each frozen and
each ECO'd level was the same, byte for byte, in the release run and in the
working folder's build of 8771b96. An earlier ``.ci/run`` on eb5f24e had
failed three steps, which 8771b96 mends: the early constraint check (four
reset exceptions without an adjacent reason, once the register lists stood
between), and the partition's and the top's views against flat timing (the
west column's operand outputs read 2.72 ps optimistic at SS on the
partition's views, and ``apb_paddr[8]`` 1.15 ps on the top's, which the
guard files' bands now cover, with their reasons).

2. Steps and times
==================

The times are those that each step of ``make signoff`` printed, in seconds,
with the ``make ci`` run sharing the machine for the first 100 minutes.

================================================================== ======= ========
Step                                                               Result  Time (s)
================================================================== ======= ========
layout grf_slice                                                   passed       198
layout galjoen_rf                                                  passed       257
hand-off views                                                     passed        54
signoff grf_slice                                                  passed     1,060
signoff galjoen_rf                                                 passed     3,481
targets                                                            passed        86
timing exceptions                                                  passed        42
partition views against flat timing                                passed        51
views without guard bands                                          passed        55
top views against flat timing                                      passed        30
operand energy                                                     passed        12
operand energy on bad reports                                      passed        29
clock grf_slice                                                    passed         8
clock galjoen_rf                                                   passed         9
clock trunk layers galjoen_rf                                      passed        12
floorplan grf_slice                                                passed         1
floorplan galjoen_rf                                               passed         2
scan shift grf_slice                                               passed         3
scan shift galjoen_rf                                              passed         6
reset check grf_slice                                              passed         0
reset check galjoen_rf                                             passed         0
equivalence grf_slice                                              passed        11
equivalence galjoen_rf                                             passed        10
layout ECO                                                         passed       398
ECO hand-off views                                                 passed        62
signoff grf_slice_load_rate                                        passed     1,307
signoff galjoen_rf_load_rate                                       passed     5,043
signoff grf_slice_load_rate_function design,bench,coverage,mutants passed       204
load-rate benches                                                  passed         5
load-rate check on the frozen RTL                                  passed         0
ECO targets                                                        passed        83
ECO timing exceptions                                              passed        46
ECO partition views against flat timing                            passed        48
ECO top views against flat timing                                  passed        25
ECO operand energy                                                 passed        10
ECO clock grf_slice                                                passed         6
ECO clock galjoen_rf                                               passed        10
ECO clock trunk layers galjoen_rf                                  passed        10
ECO scan shift grf_slice                                           passed         4
ECO scan shift galjoen_rf                                          passed        30
ECO reset check grf_slice                                          passed         0
ECO reset check galjoen_rf                                         passed         0
ECO equivalence grf_slice                                          passed        57
ECO equivalence galjoen_rf                                         passed         6
================================================================== ======= ========

All 44 steps passed, in 212.8 minutes of wall time.

3. Verdicts
===========

The verdict lines of the five runs, as the command printed them:

.. code-block:: text

   SIGNOFF OPEN grf_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN galjoen_rf (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN grf_slice_load_rate (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN galjoen_rf_load_rate (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PARTIAL grf_slice_load_rate_function (not signed off): 4 passed

The figures that the README's table takes from them:

================================= ================ ================ ===============
Figure                            grf_slice ECO    galjoen_rf ECO   galjoen_rf
================================= ================ ================ ===============
setup slack, ps                   +6.49            +5.25            +2.02
hold slack, ps                    +3.63            +4.83            +3.84
power, mW (goal 53.0 / 437.0)     53.93            441.71           439.24
synthesized cells                 21,937           11,110           11,073
cells added by the ECO            986 (1,099)      94 (352)         --
load stream, 32 loads             --               32 cycles        52 cycles
mutants caught                    not judged       29/30, 19/20     29/30, 18/20
================================= ================ ================ ===============

The lock check passed in every run. The top's mutant check passed its bars
with survivors that the README lists: in the ECO configuration the counter
read capture and the APB bypass cell's reset input stuck at 0, and in the
frozen one also the way-order mutant of release 1.0's record. The load-rate
testbench's run ``test_mode_resets`` (13d401c), added after this run, fails
on the bypass mutant in RTL simulation; no sign-off run has judged it yet.

4. Clock trunk and H-tree layers
================================

``make clock-layers-galjoen_rf`` on release 1.3's routed top (a build of
d1792cb) and on release 1.4's, wire length in um by layer over the 20 nets
from the corner pin to the eight partition taps. Wire within 1 um of a pin
shape of its net counts as pin access.

============================= ========== ==========
Layer                         1.3        1.4
============================= ========== ==========
M2                            1.0        0.7
M3                            1.3        0.5
M4                            15.1       0.5
M5                            20.2       2.1
M6                            887.3      904.2
M7                            332.7      351.1
wires off M6 and M7 beyond    13         0
pin access
============================= ========== ==========

On release 1.3's top the faults were three M4 runs of 1.7 to 3.3 um at the
west half's and the columns' buffers, an M5 jog of 0.2 um beside one of them,
and the eight tap nets' drops of 2.3 um onto the partitions' M5 pins. On release 1.4's top every tap reaches its
partition's pin on M7 and lands on M5 within the pin. ``make
clock-layers-mutant`` moves a 74.6 um M6 run of the root's net to M4 and the
check names it. The clock figures of flat timing on the ECO'd layouts:

============================= ========== ==========
Figure, SS                    1.3        1.4
============================= ========== ==========
insertion from the corner pin 597.1 ps   598.2 ps
skew                          95.2 ps    96.7 ps
partition taps within         4.6 ps     6.4 ps
corner pin to a tap, latest   360.7 ps   361.3 ps
partition tree, latest        236.4 ps   237.2 ps
clock-pin slew, TT (top)      47.6 ps    30.5 ps
============================= ========== ==========

5. Hold shares
==============

``scripts/check_cells.py`` counted hold cells by two names and left out the
partition ECO's hold round (``hold_aim_3_*`` and ``hold_aim_3b_*``). It now
counts every instance whose name begins with ``hold`` and stops on any other
instance with ``hold`` in its name. On the ECO'd layouts:

====================================== ============ ============ ============
Layout and count                       Partition    Top alone    Flat
====================================== ============ ============ ============
release 1.3, old count                 4.29%        18.66%       5.44%
release 1.3, new count                 4.34%        18.66%       5.49%
release 1.4, new count                 4.34%        19.03%       5.54%
====================================== ============ ============ ============

``make check-cells-round-mutant`` renames the partition's setup repair
buffers as the cells of a round named with a letter. The new count misses
the 7% target on it (10.49%), the old count passed it (4.68%).
``make check-cells-name-mutant`` renames them against the rule, and the count
stops.

6. Reset crossings and bounds
=============================

The top's configurations now list these crossings from the raw resets, all
in the functional mode:

========= ============================================== ========================================
Scheme    From, to                                       Reason
========= ============================================== ========================================
reset     ``apb_rst_n`` to ``u_apb_rst_sync.sync_q``     APB reset synchronizer
other     ``apb_rst_n`` to ``u_apb.apb_pready``          cleared ready flop, D held at 0
reset     ``rst_n`` to ``u_rst_sync.sync_q``             core reset synchronizer
other     ``rst_n`` to ``slice_rst_q``, ``ready_en_q``   release stages and ready flops, D held
          and the three ready flops                      at 0 until the synchronized reset ends
========= ============================================== ========================================

The entry that took every other crossing from ``rst_n`` is gone. With it,
release 1.3's top fails the crossing check (637 unlisted crossings from
``rst_n``, through the bypass gates that synthesis merged), and release
1.4's passes with 11 of 11. In the functional constraints the bounds on the
resets end at the registers of the table (``-to``), and ``make exceptions``
lists under them:

================================================ ============ ============
Exception, func, frozen top                      1.3          1.4
================================================ ============ ============
``rst_n`` bound and hold false path, endpoints   651          7
``apb_rst_n`` bound and hold false path          4            3
endpoints under an exception, ECO'd top          4,131        4,110
unconstrained endpoints                          0            0
================================================ ============ ============

The seven are the reset pins of the two synchronizer stages, of
``slice_rst_q`` and ``ready_en_q``, and of the three ready flops; the three
are those of the APB synchronizer's stages and of ``apb_pready``.

7. Not run or open
==================

* Both power goals, at 53.93 mW and 441.71 mW.
* The locked partition runs ``directed`` and ``retention`` on the ECO'd
  partition, with its gate-level runs, coverage and mutants, as in release
  1.3.
* The old APB reset run, the counter read capture survivor, and the ready's
  one-cycle conservatism, as in release 1.3.
* The APB bypass cell's mutant, caught by a run that the sign-off has not yet
  run with.
* The top's 10.7 ps hold floor was set from the flow's optimism on one trial
  layout and not measured again on this run's layout.
* The cells-added bound of the top's ECO (352) was derived for release 1.3's
  rounds; with the hold floor raised in the frozen top, the ECO added 94.
