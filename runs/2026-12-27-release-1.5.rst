.. ============================================================================
.. 2026-12-27-release-1.5.rst
.. Release runs of version 1.5
.. ============================================================================

=====================================
Run record: release 1.5
=====================================

1. Procedure
============

Release 1.5 changes the top's global route step and its timing ECO, and
nothing that the partition's layout or the top's placement and clock tree
read. The working folder was built at the layout files of commit b992680 with ``make``
(``THREADS=8``) from release 1.4's databases: the top from its global route
on, the load-rate ECO on the new top, and the hand-off views. The partition's
global route and ECO stages ran again, since the routing hook that they list
changed, and wrote the same databases: its final DEFs and views of both
configurations are release 1.4's byte for byte (SHA-256 compared). Its
sign-off runs of run ``release-1.4`` therefore stand, and were not run again.
The top's final DEFs are those of run ``floor-8.5``
(``runs/2026-12-27-top-power.rst``).

``signoff run --record`` ran on the four configurations of the two levels
in that folder, the partition's two and then the top's two side by side,
with the locked files beside it, and the project's own checks of both tops
ran as ``make signoff`` runs them. A first pair of top runs took the
partition's reports of run ``release-1.4``: their levels check failed, since
those reports had judged that run's GDS file, whose bytes differ from the
working folder's (the same layout, written at another time), and with it the
partitions' power was left out of the block's. The partition runs were then
made in the working folder and the top runs again. ``.ci/run`` ran on a
fresh clone of fbcdb22 with an empty home folder, beside the first top
runs.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF OPEN grf_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN grf_slice_load_rate (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN galjoen_rf (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN galjoen_rf_load_rate (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

================================= ================ ================ ===============
Figure                            grf_slice ECO    galjoen_rf ECO   galjoen_rf
================================= ================ ================ ===============
setup slack, ps                   +6.49            +1.68            +4.20
hold slack, ps                    +3.63            +5.00            +4.68
power, mW (goal 53.0 / 437.0)     53.93            441.41           438.95
top's own power, mW               --               9.93             10.01
cells added by the ECO            986 (1,099)      100 (352)        --
load stream, 32 loads             --               32 cycles        52 cycles
mutants caught                    not judged       30/30, 19/20     30/30, 18/20
================================= ================ ================ ===============

The partition's figures are release 1.4's to the last digit. The top's
mutant checks ran with the load-rate testbench's ``test_mode_resets`` as an
extra bench for the first time, and it catches the APB bypass cell's reset
input stuck at 0 in both; the locked testbench alone catches 29 of 30 in
both, and 18 of 20 (frozen) and 17 of 20 (ECO'd) of the control mutants.
The survivors are the counter read capture (both) and the way-order mutant
(frozen), as in release 1.4.

3. Own checks
=============

The top's steps of ``make signoff`` passed on both tops. The figures that
the README's table takes from the ECO'd levels:

.. code-block:: text

   flat timing, SS func     setup +5.43 ps, hold +29.02 ps; FF func hold +10.15 ps
   clock, SS                insertion 597.55 ps, skew 96.34 ps, taps 6.09 ps
   hold share               4.34% partition, 19.01% top alone, 5.52% flat
   SLVT share               1.54% flat (release 1.4: 2.27%)
   static drop, sum         2.108% VDD, 1.999% VSS
   energy                   425.8 pJ an issued instruction, estimate
   views against flat       partition 0.64 ps, top 0.20 ps pessimistic at least
   trunk layers             904.2 um on M6, 351.5 um on M7, none off them

``.ci/run`` on fbcdb22 passed 53 of 54 steps in 103 minutes. The step that
failed was the partition views' bad-input run (``make
abstract-vs-flat-mutant``): the views without guard bands still failed 12
rows, but not the row it looked for, the result inputs' hold at SS, which
reads 1.80 ps pessimistic unbanded on this top. b992680 looks for the
operands' setup at SS, and the step passes in the working folder. The final
DEFs of every level in that run equal the working folder's.

4. Not run
==========

* ``make signoff`` from an empty build folder was not run for this release.
  The partition's sign-off and own checks rest on run ``release-1.4``, whose
  partition databases and views these builds reproduced byte for byte.
* ``.ci/run`` was not run again on b992680 or later; those commits change the
  one make rule above and documents.
* The function configuration of the shipping partition was not run again;
  the partition is release 1.4's.
