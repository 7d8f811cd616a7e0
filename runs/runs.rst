.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

=======
Runs
=======

1. Table
========

Each row below is one run of the flow, named as in the run records. Timing is
the flow's own report at the slow corner (SS, 5% OCV, 25 ps setup
uncertainty) unless a column says FF; before the clock tree the clocks are
ideal, and from the clock tree on the wires are estimated from placement until
routing, then extracted. Overflow is the global router's, in tracks; DRC is
the detailed router's violation count. Area is the die.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 12 10 10 14 8 6 12

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Die (um)
   * - w6-place
     - before f72bd44
     - grf_slice
     - placement
     - 0 (+3.3)
     - 0
     - -5.1 (ideal clock)
     - 0
     - --
     - 122.3 x 86.4
   * - w6-place
     - before f72bd44
     - galjoen_rf
     - placement
     - -11.5
     - --
     - --
     - --
     - --
     - 489.0 x 231.1
   * - w8-place
     - 8a6e08f
     - grf_slice
     - placement
     - 0 (+93.7)
     - 0
     - -5.1 (ideal clock)
     - --
     - --
     - 132.2 x 92.9
   * - w8-place
     - 8a6e08f
     - galjoen_rf
     - placement
     - -12.6
     - -64.4
     - -5.4 (ideal clock)
     - --
     - --
     - 528.8 x 244.1
   * - ci-check
     - de453fc
     - grf_slice
     - routed, GDS
     - -12.1
     - -41.1
     - -13.4 (SS), -10.9 (FF)
     - 76
     - 0
     - 132.2 x 92.9
   * - ci-check
     - de453fc
     - galjoen_rf
     - routed, GDS
     - +26.7
     - 0
     - -13.1 (SS), -24.3 (FF)
     - 1
     - 0
     - 528.8 x 244.1
   * - eco-alt1
     - before 0349fd2
     - grf_slice
     - routed, ECO
     - +0.3
     - 0
     - +13.8 (SS), -1.0 (FF)
     - --
     - 0
     - 132.2 x 92.9
   * - eco-final
     - 0349fd2
     - grf_slice
     - routed, ECO, GDS
     - +7.1
     - 0
     - +15.4 (SS), +8.7 (FF)
     - --
     - 0
     - 132.2 x 92.9
   * - eco-final
     - a406058
     - galjoen_rf
     - routed, ECO, GDS
     - +55.2
     - 0
     - +26.7 (SS), +5.4 (FF)
     - --
     - 0
     - 528.8 x 257.0
   * - outline-grt1
     - 6174dd1 (pins under macros)
     - grf_slice
     - global route
     - 0
     - 0
     - +3.6 (SS)
     - 630
     - --
     - 149.0 x 82.1
   * - outline-grt2
     - 6174dd1
     - grf_slice
     - global route
     - 0
     - 0
     - +6.8 (SS)
     - 266
     - --
     - 149.0 x 82.1
   * - outline-a
     - b7fca6a, RTL 7c1199d
     - grf_slice
     - routed, ECO
     - +14.9
     - 0
     - +18.8 (SS), +9.6 (FF)
     - 266
     - 0
     - 149.0 x 82.1
   * - outline-a
     - b7fca6a, RTL 7c1199d
     - galjoen_rf
     - routed, ECO
     - +5.4
     - 0
     - +40.1 (SS), +11.7 (FF)
     - 6
     - 0
     - 596.2 x 235.4
   * - outline-grid1
     - ca522d1 (M5 at 3.24 um)
     - grf_slice
     - routed, ECO, GDS
     - +6.5
     - 0
     - +14.0 (SS), +8.3 (FF)
     - 593
     - 0
     - 149.0 x 82.1
   * - outline-hb4
     - not committed
     - grf_slice
     - routed, ECO
     - -1.2
     - -2.1
     - -39.1 (SS), -30.5 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - outline-skew
     - not committed
     - grf_slice
     - routed, ECO
     - +0.5
     - 0
     - +23.9 (SS), +0.8 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - outline-final
     - 8ecd57d
     - grf_slice
     - routed, ECO, GDS
     - +6.7
     - 0
     - +20.5 (SS), +8.6 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - outline-final
     - 8ecd57d
     - galjoen_rf
     - routed, ECO, GDS
     - +19.4
     - 0
     - +33.9 (SS), +12.0 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - release-1.0
     - f1e6052
     - grf_slice
     - routed, ECO, GDS, views
     - +6.7
     - 0
     - +20.5 (SS), +8.6 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - release-1.0
     - f1e6052
     - galjoen_rf
     - routed, ECO, GDS, views
     - +9.9
     - 0
     - +32.3 (SS), +11.2 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - plates
     - bc34e89
     - grf_slice
     - routed, ECO, GDS
     - +6.1
     - 0
     - +15.6 (SS), +8.1 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - plates
     - bc34e89
     - galjoen_rf
     - routed, ECO, GDS
     - +15.4
     - 0
     - +39.9 (SS), +8.4 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - rail-straps
     - 7d7535f
     - grf_slice
     - routed, ECO, GDS
     - +5.9
     - 0
     - +14.9 (SS), +7.9 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - release-1.0-2
     - 4093e52
     - grf_slice
     - routed, ECO, GDS, views
     - +0.3
     - 0
     - +14.6 (SS), +7.6 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - release-1.0-2
     - 4093e52
     - galjoen_rf
     - routed, ECO, GDS, views
     - +8.7
     - 0
     - +37.3 (SS), +12.2 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - scan-order
     - f5b076d
     - grf_slice
     - routed, ECO, GDS, views
     - +9.5
     - 0
     - +14.0 (SS), +8.3 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - scan-order
     - f5b076d
     - galjoen_rf
     - routed, ECO, GDS, views
     - +28.2
     - 0
     - +42.7 (SS), +10.6 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - release-1.0-3
     - f5b076d
     - grf_slice
     - routed, ECO, GDS, views
     - +9.5
     - 0
     - +14.0 (SS), +8.3 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - release-1.0-3
     - f5b076d
     - galjoen_rf
     - routed, ECO, GDS, views
     - +28.2
     - 0
     - +42.7 (SS), +10.6 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - power-gates
     - 9ee0998
     - grf_slice
     - routed, ECO
     - +19.1
     - 0
     - +13.4 (SS), +8.3 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - power-tree
     - 3934631
     - grf_slice
     - routed, ECO, views
     - +10.2
     - 0
     - +17.5 (SS), +10.3 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - power-top-gates
     - 3934631
     - galjoen_rf
     - routed, ECO
     - +18.4
     - 0
     - +35.5 (SS), +9.2 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - power-hold
     - d2f7581
     - galjoen_rf
     - routed, ECO, views
     - +6.8
     - 0
     - +20.6 (SS), +3.1 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - release-1.1
     - 350f221
     - grf_slice
     - routed, ECO, GDS, views
     - +10.2
     - 0
     - +17.5 (SS), +10.3 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - release-1.1
     - 350f221
     - galjoen_rf
     - routed, ECO, GDS, views
     - +6.8
     - 0
     - +20.6 (SS), +3.1 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - eco-third-entry
     - work tree
     - galjoen_rf
     - ECO edit, global route failed
     - --
     - --
     - --
     - 122,387
     - --
     - 596.2 x 235.4
   * - eco-work
     - work tree
     - grf_slice
     - ECO edit, repair, final, views
     - +2.2
     - 0
     - +17.0 (SS), +3.1 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - eco-work
     - work tree
     - galjoen_rf
     - ECO edit, repair, final
     - +6.8
     - 0
     - +20.6 (SS), +6.6 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - release-1.2
     - c4cff41
     - grf_slice ECO
     - ECO, GDS, views
     - +2.2
     - 0
     - +17.0 (SS), +3.1 (FF)
     - --
     - 0
     - 149.0 x 82.1
   * - release-1.2
     - c4cff41
     - galjoen_rf ECO
     - ECO, GDS, views
     - +6.8
     - 0
     - +20.6 (SS), +6.6 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - release-1.2-repeat
     - e6ffcd0
     - both, and both ECOs
     - sign-off, own checks
     - as release-1.2
     - 0
     - as release-1.2
     - --
     - 0
     - as release-1.2
   * - hold-round
     - bafb7b6
     - grf_slice ECO
     - ECO with the hold round, GDS, views
     - +0.2
     - 0
     - +16.9 (SS), +6.5 (FF); +4.7 (FF) in sign-off's order
     - --
     - 0
     - 149.0 x 82.1
   * - hold-round
     - bafb7b6
     - galjoen_rf ECO
     - ECO on the new views, GDS
     - +6.8
     - 0
     - +30.1 (SS), +6.6 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - release-1.3
     - d1792cb
     - both, and both ECOs
     - sign-off, own checks
     - as hold-round
     - 0
     - as hold-round
     - --
     - 0
     - as hold-round
   * - top-rebuild
     - bba4b25
     - galjoen_rf and its ECO
     - final database of both
     - +10.5 (frozen), +10.5 (ECO)
     - 0
     - +3.3 (frozen, FF), +6.6 (ECO, FF)
     - --
     - 0
     - 596.2 x 235.4
   * - gate-centres
     - cec0c3c
     - galjoen_rf and its ECO
     - final, sign-off slack
     - sign-off: met (frozen), -18.2 (ECO)
     - --
     - sign-off: -3.8 (frozen, FF), -0.9 (ECO, FF)
     - --
     - 0
     - 596.2 x 235.4
   * - hold-floor
     - between cec0c3c and 473c118
     - galjoen_rf ECO
     - final database
     - -124.8
     - -124.8
     - +10.8 (FF)
     - --
     - 0
     - 596.2 x 235.4
   * - room-bits
     - 5b20a53
     - galjoen_rf and its ECO
     - final, sign-off slack
     - +6.1 (frozen), +5.8 (ECO); sign-off +2.0, +5.2
     - 0
     - +10.8 (FF); sign-off +3.8, +4.8
     - --
     - 0
     - 596.2 x 235.4
   * - release-1.4
     - 8771b96
     - both, and both ECOs
     - sign-off, own checks
     - as room-bits
     - 0
     - as room-bits
     - --
     - 0
     - as room-bits
   * - power-1.3
     - d54d022
     - galjoen_rf and its ECO
     - sign-off power
     - as release-1.3
     - 0
     - as release-1.3
     - --
     - 0
     - 596.2 x 235.4
   * - spend-slack
     - 02bfa25 and a setting
     - galjoen_rf and its ECO
     - final, sign-off power and slack
     - +4.8 (frozen), +5.0 (ECO); sign-off +4.3, +1.7
     - 0
     - +10.8, +10.9 (FF); sign-off +4.3, +4.7
     - --
     - 0
     - 596.2 x 235.4
   * - few-cells
     - 02bfa25 and the option
     - galjoen_rf and its ECO
     - final, sign-off power and slack
     - +5.7 (frozen), +5.6 (ECO); sign-off +1.5, +1.6
     - 0
     - +10.8, +10.7 (FF); sign-off +7.0, +6.1
     - --
     - 0
     - 596.2 x 235.4
   * - floor-9.5
     - as few-cells, floor 9.5
     - galjoen_rf and its ECO
     - final, sign-off power and slack
     - +4.9, +6.1; sign-off +4.2, +1.9
     - 0
     - +9.6, +9.4 (FF); sign-off +5.7, +5.0
     - --
     - 0
     - 596.2 x 235.4
   * - floor-9.0
     - as few-cells, floor 9.0
     - galjoen_rf and its ECO
     - final, sign-off power and slack
     - +5.3, +5.2; sign-off +4.6, +1.4
     - 0
     - +9.1, +8.9 (FF); sign-off +5.2, +5.5
     - --
     - 0
     - 596.2 x 235.4
   * - floor-8.75
     - as few-cells, floor 8.75
     - galjoen_rf and its ECO
     - final, sign-off power and slack
     - +4.9, +6.1; sign-off +0.9, +1.9
     - 0
     - +8.8, +8.6 (FF); sign-off +2.7, +5.4
     - --
     - 0
     - 596.2 x 235.4
   * - floor-8.5
     - c8641b6
     - galjoen_rf and its ECO
     - final, sign-off power and slack
     - +4.9, +5.9; sign-off +4.2, +1.7
     - 0
     - +8.6, +8.5 (FF); sign-off +4.7, +5.0
     - --
     - 0
     - 596.2 x 235.4
   * - floor-8.0
     - as few-cells, floor 8.0
     - galjoen_rf and its ECO
     - final, sign-off power and slack
     - +4.9, +5.9; sign-off +3.9, +1.5
     - 0
     - +8.1, +7.9 (FF); sign-off +2.1, +4.4
     - --
     - 0
     - 596.2 x 235.4
   * - release-1.5
     - b992680
     - both, and both ECOs
     - sign-off, own checks of the top
     - as floor-8.5; sign-off +4.2 (frozen), +1.7 (ECO)
     - 0
     - as floor-8.5; sign-off +4.7, +5.0
     - --
     - 0
     - 596.2 x 235.4

The commit of a row is the one whose files the run built. The ``w6-place``
runs built the flow files before their first commit, and the ``w8-place``
runs built the top's RTL as it was later committed in 8851cd5. Run
``ci-check`` is ``make ci`` on a fresh clone, with its own build folder; a
rebuild in the working folder at the same files gave the same figures to the
last digit. Run ``release-1.0`` is ``make signoff`` on a fresh clone with an empty
build folder; its top is built on the partition's views with their guard
bands, and a rebuild of the top in the working folder on the same files had
given the same figures. Run ``plates`` was built in the working folder and
again in a fresh clone of 03fbcc8, with the same layout files; its top was
built on the partition of that run. Run ``release-1.0-2`` is ``make
signoff`` on a fresh clone of 4093e52 with an empty build folder; a rebuild
of both levels in the working folder on the same files (run
``scan-buffers``) wrote the same final DEF of each level and the same
partition view at SS (the files compared). Run ``scan-order`` built both
levels in the working folder on the layout files of f5b076d, and run
``release-1.0-3`` is ``make signoff`` on a fresh clone of f5b076d with an
empty build folder; the two wrote the same final DEF of each level and the
same partition views at SS and FF.

The ``power-*`` runs built the operand power changes in the working folder at
8 threads (``power-gates`` at 6): ``power-top-gates`` built the top with the
load buffer's gates on the partition views of release 1.0 and the counters
ungated, and ``power-hold`` the top of the kept hold repair on the partition
of ``power-tree``.

Run ``release-1.1`` is ``make signoff`` on a fresh clone of 350f221 with an
empty build folder; its final DEFs equal those of ``power-hold`` and
``power-tree`` in the working folder and of a ``make ci`` run at 4 threads on
another fresh clone.

Run ``hold-round`` built the partition's ECO with its hold round, and the
top's ECO on the new partition views, in the working folder at 8 and 6
threads; its flow slack is read in the flow's own order, in which the
constraints come before the wires. Run ``release-1.3`` is ``make signoff`` on
a fresh clone of d1792cb with an empty build folder; its final DEFs of every
frozen and ECO'd level and the ECO'd partition's views equal those of
``hold-round``, and its DEFs those of a ``make ci`` run on a fresh clone.

The release 1.4 runs built the top again from its RTL in the working folder
at 8 threads, on the partition of release 1.3, whose final DEFs and views
every one of them left byte-identical (``runs/2026-12-27-top-closure.rst``).
``top-rebuild`` held the trunk to M6 and M7 with the reset bypass cells, and
missed the 60 ps clock-pin slew at TT (61.9 ps); ``gate-centres`` moved the
spine's clock gates and was judged by ``signoff run --only slack``;
``hold-floor`` raised the top ECO's hold floor and added the ready
register's setup margin on files that were not committed, and its repair
set the ready register apart; ``room-bits`` split the room bits by the
arrival. Built again at 8771b96 (view guard bands and a constraint comment
since 5b20a53), the working folder's top gave the same flow slack and passed
sign-off's slack, electrical and frozen checks. Run ``release-1.4`` is ``make
signoff`` on a fresh clone of 8771b96 with an empty build folder and a copy
of the locked files beside it, beside a ``make ci`` run on another fresh
clone.

The release 1.5 runs rebuilt only the top's global route and later stages
in the working folder, at 4 threads, on release 1.4's placed and clocked top
(``runs/2026-12-27-top-power.rst``). ``power-1.3`` is sign-off's power check
alone on release 1.3's layouts built again from d54d022, and reads release
1.3's recorded figures. ``spend-slack`` and ``few-cells`` changed only the
global route step's setup repair, and the ``floor-`` runs also the top ECO's
hold floor, each judged by ``signoff run --only power,slack`` on both tops.
The working folder's build of c8641b6 at 8 threads wrote the same final DEFs
of both tops as ``floor-8.5``, and the partition's DEFs and views of release
1.4. Run ``release-1.5`` is ``signoff run --record`` on the four
configurations of that folder and the project's own checks of both tops,
beside ``make ci`` on a fresh clone of fbcdb22.

Run ``release-1.2-repeat`` is ``make signoff`` at 6 threads on a new machine,
in a checkout of e6ffcd0 with an empty build folder, beside a ``make ci`` run
on a fresh clone. Both wrote the same final DEF of each frozen and each ECO'd
level, and ``signoff run --record`` left ``signoff.csv`` unchanged.

2. Records
==========

The runs that decided something have a record of their own:

* ``2026-12-24-sizing.rst``: the active-warp count from the first synthesis.
* ``2026-12-24-closure.rst``: the tag loop, the load-register enable, the
  scan-port constraints and the routed result.
* ``2026-12-24-eco.rst``: the routed timing ECO, the partition's drive level
  and port budgets, the top's lane strips and grid, and the first whole
  sign-off runs.
* ``2026-12-24-reader-wait.rst``: the bounded reader wait and the tag unit's
  change.
* ``2026-12-24-exceptions.rst``: the endpoints under the top's timing
  exceptions.
* ``2026-12-24-mutants.rst``: the top's two mutant survivors, equivalent at
  the ports.
* ``2026-12-24-outline.rst``: the outline of about 2.5:1, its grid, hold
  cells and slew, and the sign-off runs of both levels on it.
* ``2026-12-24-abstract.rst``: the top's timing on the partition's Liberty
  views against flat timing on the same paths.
* ``2026-12-25-guard.rst``: guard bands on the partition's Liberty views, so
  that the top on the views never reads more slack than flat timing.
* ``2026-12-25-energy.rst``: the operand power and energy per issued
  instruction from the sign-off power runs.
* ``2026-12-25-release.rst``: the first release run of version 1.0, on
  f1e6052: steps and times, the verdicts of both levels with and without
  ``--release`` (the top open on rule M4.W.3), the own checks, flat timing and
  the README's figures against the run.
* ``2026-12-25-grid.rst``: the fitted plates of the vias onto the macros'
  pins, which closed the top's M4.W.3 markers, the straps added over the rows
  between the macros for the partition's drop, and the buffers of the scan
  chains' output ports.
* ``2026-12-25-release-2.rst``: the second release run of version 1.0, on
  4093e52, which missed three of the own targets.
* ``2026-12-25-order.rst``: the partition's scan chains put in clock order
  after the tree, the spine balanced ahead of the partitions' latest
  register, and the views' FF bands, which met the three targets.
* ``2026-12-25-release-3.rst``: the third release run of version 1.0, on
  f5b076d, from which the README's figures come.
* ``2026-12-25-top-view.rst``: the top's own Liberty views against flat
  timing in a harness of registers, and the guard bands that they then took.
* ``2026-12-25-power-record.rst``: the power of both levels of release 1.0
  by function and cause, and the five largest consumers that the design can
  change.
* ``2026-12-25-power.rst``: the operand power changes, those kept and those
  dropped with their measured gains, and the top's hold repair at its cause.
* ``2026-12-25-release-1.1.rst``: the release run of version 1.1, on
  350f221: steps and times, the verdicts of both levels, open on the power
  goals, and the README's figures against the run.
* ``2026-12-26-top-hold.rst``: the top's hold at FF, the flow's estimate
  against sign-off's end by end, and the hold aim of the load-rate ECO.
* ``2026-12-26-load-rate-eco.rst``: the load-rate ECO on both routed levels,
  the top-only third buffer entry that overflowed, the ready's timing, and the
  figures before and after.
* ``2026-12-26-release-1.2.rst``: the release run of version 1.2, on
  c4cff41: steps and times, the verdicts of the frozen and the ECO's
  configurations, and the README's figures against the run.
* ``2026-12-26-partition-hold.rst``: the ECO'd partition's hold at FF, the
  flow's estimate against sign-off's end by end in both modes, its cause
  (the port budgets' reference register chosen before the wires), and the
  hold round that took sign-off's hold from +0.46 to +3.63 ps.
* ``2026-12-26-release-1.3.rst``: the release run of version 1.3, on
  d1792cb: steps and times, the verdicts of the frozen, the ECO's and the
  function configurations, and the README's figures against the run.
* ``2026-12-27-top-closure.rst``: closing the top rebuilt with its trunk on
  M6 and M7 and the reset bypass cells: the clock-pin slew of the load
  buffer's lanes, the flow's hold optimism at the partitions' result inputs
  and the 10.7 ps floor, and the room bits' single crossing.
* ``2026-12-27-release-1.4.rst``: the release run of version 1.4, on
  8771b96: steps and times, the verdicts, the layers of the trunk, the hold
  shares and the reset exceptions before and after.
* ``2026-12-27-release-1.5.rst``: the sign-off runs of version 1.5 on
  b992680, the verdicts of the four configurations and the own checks'
  figures.
* ``2026-12-27-top-power.rst``: the top's own power after its rebuild, the
  setup repair that sized every cell before routing and the hold floor that
  exceeded sign-off's need, and the runs that set the floor at 8.5 ps.

The sign-off runs that decide a verdict are recorded by ``signoff run
--record`` in ``signoff.csv``. The RTL was frozen at the files of 3722b9b, whose change the reader-wait record gives; release 1.1 changes it in 9ee0998 for operand power, with the power record as its reason and the review of the design review record, section 6.
