.. ============================================================================
.. 2026-12-26-release-1.3.rst
.. Release run of version 1.3
.. ============================================================================

=====================================
Run record: release 1.3
=====================================

1. Procedure
============

Run ``release-1.3`` was made on a fresh clone of commit d1792cb with an empty
build folder. No copy of the specification's locked files stood beside the
clone, so the lock check of every run was not applicable, as the verdict
lines of section 3 say. ``make signoff THREADS=8`` synthesized
and laid out both levels of release 1.1 to GDS, wrote their hand-off views,
ran ``signoff run --record`` on the frozen partition and top and the project's
own checks on them, then built the load-rate ECO on both levels with the
partition's hold round (``make eco``), wrote the ECO's hand-off views, ran
``signoff run --record`` on the ECO's partition and top configurations, ran
the function configuration of the shipping partition with ``--only
design,bench,coverage,mutants``, and ran the load-rate testbenches and the
project's own checks on the ECO'd levels.

Beside it, the ``.ci/run`` entry point ran on a fresh clone of f0e4cc7 with
its own build folder and an empty home folder; f0e4cc7 differs from d1792cb
in the pending list's text alone. It installed its packages and ended ``make ci THREADS=8`` with ``49 passed,
0 failed`` in 71 minutes. The final DEF of each frozen and each ECO'd level
was the same, byte for byte, in the release run, in the CI run and in the
working folder's build of run ``hold-round``, and so were the ECO'd
partition's Liberty views at SS, TT and FF in the release run and the
working folder. Commits after d1792cb change
documents, records and pictures, which no layout stage or sign-off run
reads.

2. Steps and times
==================

The times are those that each step of ``make signoff`` printed, in seconds.

================================================================== ======= ========
Step                                                               Result  Time (s)
================================================================== ======= ========
layout grf_slice                                                   passed       168
layout galjoen_rf                                                  passed       184
hand-off views                                                     passed        47
signoff grf_slice                                                  passed       782
signoff galjoen_rf                                                 passed     2,373
targets                                                            passed        62
timing exceptions                                                  passed        30
partition views against flat timing                                passed        42
views without guard bands                                          passed        42
top views against flat timing                                      passed        20
operand energy                                                     passed         8
operand energy on bad reports                                      passed        20
clock grf_slice                                                    passed         7
clock galjoen_rf                                                   passed         5
floorplan grf_slice                                                passed         1
floorplan galjoen_rf                                               passed         2
scan shift grf_slice                                               passed         1
scan shift galjoen_rf                                              passed         4
reset check grf_slice                                              passed         0
reset check galjoen_rf                                             passed         1
equivalence grf_slice                                              passed         6
equivalence galjoen_rf                                             passed         7
layout ECO                                                         passed       236
ECO hand-off views                                                 passed        46
signoff grf_slice_load_rate                                        passed       779
signoff galjoen_rf_load_rate                                       passed     4,071
signoff grf_slice_load_rate_function design,bench,coverage,mutants passed       176
load-rate benches                                                  passed         4
load-rate check on the frozen RTL                                  passed         0
ECO targets                                                        passed        77
ECO timing exceptions                                              passed        36
ECO partition views against flat timing                            passed        44
ECO top views against flat timing                                  passed        19
ECO operand energy                                                 passed         9
ECO clock grf_slice                                                passed         5
ECO clock galjoen_rf                                               passed         5
ECO scan shift grf_slice                                           passed         4
ECO scan shift galjoen_rf                                          passed        21
ECO reset check grf_slice                                          passed         0
ECO reset check galjoen_rf                                         passed         0
ECO equivalence grf_slice                                          passed        55
ECO equivalence galjoen_rf                                         passed         5
================================================================== ======= ========

``make signoff`` ran from 10:56:25 UTC to 13:33:09 UTC, 157 minutes, and ended
with ``42 passed, 0 failed``. A step passes when its command ends with
status 0, which ``signoff run`` gives for SIGNOFF OPEN and PARTIAL. The CI
run shared the cores for its first 71 minutes.

3. Verdicts
===========

The verdict lines of the five sign-off runs are given below, in the order in
which they ran.

.. code-block:: text

   SIGNOFF OPEN grf_slice (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN galjoen_rf (not signed off): 26 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN grf_slice_load_rate (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN galjoen_rf_load_rate (not signed off): 27 passed; open: levels, goals; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PARTIAL grf_slice_load_rate_function (not signed off): 4 passed; not run: lock, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The frozen configurations give release 1.1's verdicts again: the partition
is open on its power goal (53.62 mW) and the top on its levels and power goal
(438.96 mW). The ECO's partition is open on the locked testbench's directed
and retention runs, which leave captures unwritten, and on what they hold up
(its gate-level runs, coverage and mutants), and on its power goal (53.93
mW). The ECO's top is open on its levels check, which reads the partition's
OPEN, and on its power goal (441.48 mW). Every open item stands in
``signoff/pending``. The function configuration of the shipping partition
ends PARTIAL, as ``--only`` does, with its design, bench, coverage and mutant
checks passed. The ECO's goals are met: 32 cycles for the load stream
against 34, 986 cells added to the partition against 1,099 and 326 to the
top against 352. ``--release`` runs were not made; they fail on every open
item by definition.

After the run the locked files were placed beside the clone, and each of the
five configurations was run there with ``--only lock``: the lock check passed
in each, and ``signoff lock`` passed in the clone and in the working folder.
The ECO configurations' full runs in the working folder on the same layouts
(run ``hold-round``) had passed their lock checks as well.

The lines below are taken from the run's sign-off output: the partition
ECO's figures, the top ECO's mutant check with its one survivor, and the
function configuration's coverage and mutants.

.. code-block:: text

   grf_slice_load_rate
   PASS  frozen       6 of 6 items passed, 119 s
           note: placement: frozen.except allows 24 changes
   PASS  slack        36 of 36 items passed, 195 s
   figures: ... power_mw=53.935 period_ns=0.85 setup_slack_ns=0.00649 hold_slack_ns=0.003634

   galjoen_rf_load_rate
   PASS  mutants      2 of 2 items passed, 3752 s
           note: survivor 100 (control): ...grf_counters.sv:197: u_counters.cnt_req_sync inverted
                 in 'cnt_req_sync && read_armed', in the logic of u_counters.read_capture

   grf_slice_load_rate_function
   PASS  coverage     3 of 3 items passed, 144 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 175 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

With the extra testbenches the function configuration catches 30 of 30 and
20 of 20 mutants; its design file's four locked runs alone catch 28 and 17.

4. README figures against the run
=================================

Every figure of the README's table was read from this run's reports or from
its own checks' outputs. The project's own checks were also run on the
working folder's build of the same files (run ``hold-round``) before the
release run, and gave the same figures. The table below gives the release
1.3 figures with their source in the run.

========================================== ============================ ==========================================
Figure                                     Value                        Source in the run
========================================== ============================ ==========================================
load stream, 32 loads                      32 cycles                    ``bench_load_stream_cycles``, top ECO run
cells added, partition and top             986, 326                     ``frozen`` figures of the ECO runs
partition setup and hold, sign-off         +6.5 ps, +3.6 ps             ``setup_slack_ns``, ``hold_slack_ns``
top setup and hold, sign-off               +6.2 ps, +4.0 ps             the same, top ECO run
power, partition and block                 53.93 mW, 441.48 mW          ``power_mw``
function checks, shipping partition        30 of 30, 20 of 20 mutants;  ``grf_slice_load_rate_function``
                                           100% lines and branches
energy an issued instruction               426.0 pJ                     ``make eco-energy``
flat setup, hold at SS and FF              +14.4, +31.4, +7.2 ps        ``eco-targets``, flat timing
insertion, skew, taps                      597.1, 95.2, 4.6 ps          flat timing
port-path offsets at SS                    39.7 ps top, 38.9 ps         ``eco-clock-report-LEVEL``
clock-pin slew at TT                       47.6 ps top, 44.9 ps         ``eco-clock-report-LEVEL``
hold cells, SLVT                           5.44%, 2.26% flat            ``eco-targets``, cells
static drop, VDD and VSS                   2.108%, 1.999%               ``eco-targets``, drop
views against flat, least pessimism        0.79 ps partition, 0.20 top  ``eco-abstract-vs-flat``, ``eco-top-view-vs-flat``
endpoints under exceptions, func           4,131                        ``eco-exceptions``
synthesized cells, patched RTL             21,937 partition, 11,296 top ``synth_cells``
placed and routed cells, block             265,398                      ``eco-targets``, cells
========================================== ============================ ==========================================

Release 1.2's column of the README's table is that of run release-1.2. The
top's synthesized cells of the patched RTL rise from 11,265 to 11,296
because its synthesis reads the partition's new views. Flat setup falls from
+15.9 to +14.4 ps and the partition's sign-off setup from +7.9 to +6.5 ps,
since the hold round's delay cells take setup on the second register's
paths. The SLVT share rises from 2.15% to 2.26% with the hold round's
SLVT delay cells.

5. Not checked
==============

* ``--release`` runs, which fail on the open items.
* The counter read capture mutant survives the top's mutant check, whose
  flattened design has no instance for the counter check to bind to.
