.. ============================================================================
.. 2026-12-25-release-1.1.rst
.. Release run of version 1.1
.. ============================================================================

=====================================
Run record: release 1.1
=====================================

1. Procedure
============

Run ``release-1.1`` was made on a fresh clone of commit 350f221 with an empty
build folder, with the specification's locked limits beside the clone, so
that every run's lock check applied. The steps were:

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

Beside it, ``make ci THREADS=4`` ran on another fresh clone of 350f221 with
its own build folder and an empty home folder. The final DEF of each level was
identical, byte for byte, in the release run, in the CI run (layout at 4
threads) and in the working folder's build of the same files (8 threads).

2. Steps and times
==================

The times are those that each step of ``make signoff`` printed, in seconds.

=================================================== ======= ========
Step                                                Result  Time (s)
=================================================== ======= ========
layout grf_slice                                    passed       120
layout galjoen_rf                                   passed       153
hand-off views                                      passed        37
signoff grf_slice                                   passed       616
signoff galjoen_rf                                  passed     2,127
targets                                             passed        48
timing exceptions                                   passed        25
partition views against flat timing                 passed        33
views without guard bands                           passed        31
top views against flat timing                       passed        15
operand energy                                      passed         8
operand energy on bad reports                       passed        15
clock grf_slice                                     passed         5
clock galjoen_rf                                    passed         5
floorplan grf_slice                                 passed         1
floorplan galjoen_rf                                passed         1
scan shift grf_slice                                passed         1
scan shift galjoen_rf                               passed         4
reset check grf_slice                               passed         0
reset check galjoen_rf                              passed         0
equivalence grf_slice                               passed         5
equivalence galjoen_rf                              passed         6
``--release`` grf_slice (``-j 6``)                  FAIL         679
``--release`` galjoen_rf (``-j 8``)                 FAIL       2,074
``make ci`` on a fresh clone (``THREADS=4``)        passed     2,028
=================================================== ======= ========

``make signoff`` took 54.3 minutes from 21:26:21 to 22:20:37 UTC and ended
with ``22 passed, 0 failed``; a step passes when its command ends with status
0, which ``signoff run`` gives for SIGNOFF OPEN. ``make ci`` ended with ``35
passed, 0 failed`` in 33.8 minutes.

3. Verdicts
===========

=========== ==================================== ==============================
Level       ``signoff run --record``             ``signoff run --release``
=========== ==================================== ==============================
grf_slice   SIGNOFF OPEN, 27 passed, open: goals SIGNOFF FAIL, 28 passed,
                                                 failed: goals
galjoen_rf  SIGNOFF OPEN, 27 passed, open:       SIGNOFF FAIL, 28 passed,
            levels, goals                        failed: levels, goals
=========== ==================================== ==============================

The open and failed items are the power goals of the specification's limits,
which ``signoff/pending`` lists, and at the top the partition's OPEN verdict
that its ``levels`` check reads. The sign-off report's lines were:

.. code-block:: text

   OPEN  goals        1 of 2 items passed, 0 s
           fail power_mw: 53.617 (at most 53) [open: ...]
   SIGNOFF OPEN grf_slice (not signed off): 27 passed; open: goals
   OPEN  levels       0 of 1 items passed, 0 s
           fail grf_slice: build/signoff/grf_slice/report.json says OPEN
   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 438.96 (at most 437) [open: ...]
   SIGNOFF OPEN galjoen_rf (not signed off): 27 passed; open: levels, goals

Every other check passed at both levels: slack in both modes at every corner
(partition setup +16.9 ps, hold +7.1 ps; top setup +6.4 ps, hold +0.4 ps),
mutants (control mutants caught: 95% partition, 90% top), coverage, gate-level
runs, equivalence, crossings, placement, grid, routing, power, drop, DRC (the
top on 288 of 1,440 windows, with 293,173 markers in 16 rules that stock
blocks break too) and LVS.

4. Figures against the README
=============================

Every figure of the README's table for release 1.1 was read from this run's
reports: the sign-off figures from the two reports, the drop from ``make
check-ir`` (``build/targets/ir.txt``), flat timing, the clock figures, the
cells, the views against flat timing, the exceptions and the energy table
from the own checks of ``make signoff``. The power figures are those of the
table below.

=========================== =========== =========== =========== ======= =========
Level (mW)                  SRAM macros Cache flops Clock tree  Rest    Total
=========================== =========== =========== =========== ======= =========
one ``grf_slice``           43.740      0.678       2.147       7.052   53.617
``galjoen_rf`` own logic    0           0           1.847       8.175   10.022
total                       349.920     5.426       19.021      64.593  438.961
=========================== =========== =========== =========== ======= =========

5. Not checked
==============

The power figures rest on the macro's typical-only Liberty and the 3.5 mW a
macro that the configuration adds, so they are estimates. The top's DRC ran
on a fifth of its windows, as the command draws them. The top's own Liberty
views were compared with flat timing at SS and FF in the functional mode only.
