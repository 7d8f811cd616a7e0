.. ============================================================================
.. 2026-12-26-release-1.2.rst
.. Release run of version 1.2
.. ============================================================================

=====================================
Run record: release 1.2
=====================================

1. Procedure
============

Run ``release-1.2`` was made on a fresh clone of commit c4cff41 with an empty
build folder, with the specification's locked limits beside the clone, so
that every run's lock check applied. ``make signoff THREADS=8`` synthesized
and laid out both levels of release 1.1 to GDS, wrote their hand-off views,
ran ``signoff run --record`` on the frozen partition and top and the project's
own checks on them, then built the load-rate ECO on both levels (``make
eco``), wrote the ECO's hand-off views, ran ``signoff run --record`` on the
ECO's partition and top configurations, and ran the load-rate testbenches and
the project's own checks on the ECO'd levels.

Beside it, ``make ci THREADS=6`` ran on another fresh clone of c4cff41 with
its own build folder and an empty home folder. The final DEF of each ECO'd
level was identical, byte for byte, in the release run (8 threads), in the CI
run (6 threads) and in the working folder's build of the same files (8
threads). Commits after c4cff41 change documents, records, pictures, the
ECO's picture script and the Murphi models, which no layout stage or sign-off
run reads, and add the load-rate testbench's ``model_cases`` run (3fed570),
which this run did not have.

2. Steps and times
==================

The times are those that each step of ``make signoff`` printed, in seconds.

======================================= ======= ========
Step                                    Result  Time (s)
======================================= ======= ========
layout grf_slice                        passed        96
layout galjoen_rf                       passed       136
hand-off views                          passed        34
signoff grf_slice                       passed       545
signoff galjoen_rf                      passed     2,123
targets                                 passed        51
timing exceptions                       passed        24
partition views against flat timing     passed        31
views without guard bands               passed        33
top views against flat timing           passed        15
operand energy                          passed         6
operand energy on bad reports           passed        15
clock grf_slice                         passed         4
clock galjoen_rf                        passed         4
floorplan grf_slice                     passed         1
floorplan galjoen_rf                    passed         1
scan shift grf_slice                    passed         2
scan shift galjoen_rf                   passed         3
reset check grf_slice                   passed         0
reset check galjoen_rf                  passed         0
equivalence grf_slice                   passed         6
equivalence galjoen_rf                  passed         5
layout ECO                              passed       187
ECO hand-off views                      passed        36
signoff grf_slice_load_rate             passed       614
signoff galjoen_rf_load_rate            passed     2,373
load-rate benches                       passed         3
load-rate check on the frozen RTL       passed         0
ECO targets                             passed        52
ECO timing exceptions                   passed        25
ECO partition views against flat timing passed        31
ECO top views against flat timing       passed        15
ECO operand energy                      passed         6
ECO clock grf_slice                     passed         4
ECO clock galjoen_rf                    passed         5
ECO scan shift grf_slice                passed         2
ECO scan shift galjoen_rf               passed        17
ECO reset check grf_slice               passed         0
ECO reset check galjoen_rf              passed         0
ECO equivalence grf_slice               passed        44
ECO equivalence galjoen_rf              passed         4
======================================= ======= ========

``make signoff`` ran from 01:55:17 UTC to 03:44:30 UTC, 109 minutes, and ended with ``41 passed, 0 failed``. A step passes when its
command ends with status 0, which ``signoff run`` gives for SIGNOFF OPEN.
``make ci`` ended with ``48 passed, 0 failed`` in 51 minutes.

3. Verdicts
===========

The verdict lines of the four sign-off runs are given below.

.. code-block:: text

   SIGNOFF OPEN grf_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN galjoen_rf (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN grf_slice_load_rate (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN galjoen_rf_load_rate (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

The frozen configurations give release 1.1's verdicts again: the partition
is open on its power goal (53.62 mW) and the top on its levels and power goal
(438.96 mW). The ECO's partition is open on the locked testbench's directed
and retention runs, which leave captures unwritten, and on what they hold up
(its gate-level runs, coverage and mutants), and on its power goal (53.93
mW). The ECO's top is open on its levels check, which reads the partition's
OPEN, and on its power goal (441.45 mW). Every open item stands in
``signoff/pending``. The ECO's goals are met: 32 cycles for the load stream
against 34, 951 cells added to the partition against 1,104 and 326 to the
top against 350. ``--release`` runs were not made; they fail on every open
item by definition.

4. README figures against the run
=================================

Every figure of the README's table was read from this run's reports or from
its own checks' outputs, or, where the README says so, from the working
folder's build of the same files, whose final DEFs were identical. The table
below gives the release 1.2 figures with their source in the run.

========================================== ============================ ==========================================
Figure                                     Value                        Source in the run
========================================== ============================ ==========================================
load stream, 32 loads                      32 cycles                    ``bench_load_stream_cycles``, top ECO run
cells added, partition and top             951, 326                     ``frozen`` figures of the ECO runs
partition setup and hold, sign-off         +7.9 ps, +0.5 ps             ``setup_slack_ns``, ``hold_slack_ns``
top setup and hold, sign-off               +6.2 ps, +4.0 ps             the same, top ECO run
power, partition and block                 53.93 mW, 441.45 mW          ``power_mw``
energy an issued instruction               425.9 pJ                     ``make eco-energy``
flat setup, hold at SS and FF              +15.9, +31.4, +7.2 ps        ``eco-targets``, flat timing
insertion, skew, taps                      597.1, 95.2, 4.6 ps          flat timing
port-path offsets at SS                    39.7 ps top, 38.9 ps         ``eco-clock-report-LEVEL``
clock-pin slew at TT                       47.6 ps top, 44.9 ps         ``eco-clock-report-LEVEL``
hold cells, SLVT                           5.45%, 2.15% flat            ``eco-targets``, cells
static drop, VDD and VSS                   2.108%, 1.998%               ``eco-targets``, drop
views against flat, least pessimism        0.07 ps partition, 0.20 top  ``eco-abstract-vs-flat``, ``eco-top-view-vs-flat``
endpoints under exceptions, func           4,131                        ``eco-exceptions``
synthesized cells, patched RTL             21,937 partition, 11,265 top ``synth_cells``
========================================== ============================ ==========================================

Release 1.1's rows of the README's table are those of run release-1.1, and
this run's frozen configurations gave the same figures (setup +16.9 ps and
hold +7.1 ps at the partition, +6.4 ps and +0.4 ps at the top, 53.62 mW and
438.96 mW).

5. Repeat on a new machine
==========================

Run ``release-1.2-repeat`` was made on a machine that replaced the first one,
in a new checkout of e6ffcd0 with an empty build folder and the locked limits
beside it. ``make signoff THREADS=6`` ran from 04:47 UTC to 08:15 UTC, 208
minutes, and ended with ``41 passed, 0 failed``. The ``.ci/run`` entry point
ran beside it on a fresh clone of e6ffcd0 with an empty home folder, installed
its packages and ended ``make ci THREADS=8`` with ``48 passed, 0 failed`` in
77 minutes. Both runs shared the cores, so their times are longer than those
of section 2.

The four verdict lines were those of section 3, word for word. ``signoff run
--record`` left ``signoff.csv`` unchanged, and the final DEF of each frozen
and each ECO'd level was the same, byte for byte, in both runs. The project's
own checks on the ECO'd levels gave the figures of section 4 (flat setup
+15.94 ps at SS and hold +31.37 ps at SS and +7.17 ps at FF, insertion 597.07
ps, skew 95.16 ps, taps 4.61 ps, hold cells 5.45%, SLVT 2.15%, drop 2.108% and
1.998%, 425.9 pJ an issued instruction, 4,131 endpoints under exceptions in
``func``). The cell check counts 265,118 standard cells in the ECO'd block
(29,197 a partition and 31,542 in the top's own logic), where the README had
given 265,120; the README now gives this run's count.
