.. ============================================================================
.. 2026-12-27-top-closure.rst
.. Closing the rebuilt top: clock-pin slew, hold at FF, the ready path
.. ============================================================================

==========================================================
Run record: closing the rebuilt top of release 1.4
==========================================================

1. Design and runs
==================

Release 1.4 builds the top again from its RTL, with the reset bypass cells
and the trunk and H-tree held to M6 and M7, and runs the load-rate ECO on
the new routed database. The partition and its ECO are unchanged (their
final DEFs and views were byte-identical in every build below). The first
build met every flow step, but three checks failed on it. Each was traced
to its cause on the layout and mended, and the figures below come from the
trial builds of 2026-12-27 in the working build folder.

2. Clock-pin slew of the load buffer's lanes
============================================

``make clock-report-galjoen_rf`` read 61.9 ps of clock-pin slew at TT
against the 60 ps target, at ``u_load.head_lane[31].lane_q[30]``. Each lane
gate (``ICGx8DC``) drives its 33 registers with no buffer. The new netlist
placed differently, and the placer left the gates near their enable logic:
24.5 um from their registers' centre at worst, with the registers of one
gate spread over 24 um (release 1.3: 13 um). The clock script now moves each
spine gate to the centre of its registers before the tree is built (25.7 um
at most), and legalization follows.

================================== ========= =========
Figure, top at placement           Before    After
================================== ========= =========
clock-pin slew, TT                 61.91 ps  30.60 ps
clock-pin slew, SS                 67.48 ps  40.98 ps
insertion, SS                      607.57    607.57
skew, SS                           96.83     96.83
port-path registers from the mean  34.29     34.32
================================== ========= =========

3. Hold at FF on the partitions' result inputs
==============================================

Sign-off read hold at FF at -3.82 ps on the frozen top (197 ends, all
``u_sliceN/res_data`` inputs behind one port buffer) and -0.86 ps on the
ECO'd top, where the timing ECO had repaired to 3 ps and 6.5 ps. ``make
hold-estimate HOLD_RELEASE=...`` compared the 100 worst ends one by one:

.. code-block:: text

   session            min    mean     max  above    worst  under 3
   flow              4.22    6.28    7.17    100     3.14      100
   ff_so_spef        3.90    3.91    3.91    100     0.08        0
   ff_so_order      -0.17   -0.17   -0.16      0    -4.00        0

   parts, flow          reference_at     capture_at
   flow              -9.86            -16.01

The flow's extraction brings the clock to the partitions' pins 16.0 ps
earlier than sign-off's and to the port budgets' reference register 9.9 ps
earlier, where release 1.3's layout gave 14.3 to 15.8 and 13.2 ps, so the
flow is 4.2 to 7.2 ps optimistic on these ends (release 1.3: 1.2 to 3.0 ps).
Most of the change is at the reference register, which sign-off now finds
among the load buffer's lane registers behind their gates. Which wires carry
the difference was not split further. Reading the constraints after the
wires changes the flow's own reading by 0.06 ps here, so the cure is the
floor. The top's ECO now repairs every end to 10.7 ps (3 ps at sign-off, the
7.2 ps difference, and 0.5 ps for the repair's own cells), in the frozen
ECO and the load-rate ECO alike.

4. Setup at the ready register
==============================

With the floor raised, sign-off read setup at SS at -18.19 ps on the ECO'd
top, from the pending record's ``u_load.entry_valid[1]`` to
``u_load.ld_ready``, where the flow read +10.12 ps on the same path. The
difference lies on the two room wires of about 200 um each and the gate at
their end (the repeater 14.7 ps and the final gate 19.2 ps slower at
sign-off). A setup margin of 30 ps on the ready register was added to the
ECO's repairs, and the next build then left the path at -124.83 ps: the
repair set the one failing end apart as too far behind the others (-161.67
ps after slew repair) and gave up on it.

The path itself was the cause. The pending record stands at the west end
and the load buffer's arrival register at the east end, and the room bits
counted both. The ECO placed a cell with one input from each end at the
middle of its drivers, so the record's path crossed 265 um east and came
back before the room wire took it east again. Moving the room logic to the
record moved the crossing to the arrival's path (-167.63 ps in the flow).
The ECO logic now computes three room bits of the record alone (at most
k loads pending, less a sure win, for k = 0 to 2) beside the tag stage and
carries them east on single wires, where the arrival chooses between them.
Every path to the ready register then crosses the spine once.

========================================= ========== ==========
Figure (sign-off, func)                   Before     After
========================================= ========== ==========
frozen top, hold at FF                    -3.82 ps   +3.84 ps
frozen top, setup at SS                   met        +2.02 ps
ECO'd top, hold at FF                     -0.86 ps   +4.83 ps
ECO'd top, setup at SS                    -18.19 ps  +5.25 ps
ECO'd top, cells added (at most 352)      311        94
========================================= ========== ==========

The "after" column is from ``signoff run --only slack,electrical`` on the
final databases of the last trial build. Most of the hold cells now stand in
the frozen top, whose floor is the ECO's too, so the load-rate ECO adds
fewer.

5. Not checked
==============

* The 10.7 ps floor rests on the 100 worst hold ends of one trial layout.
  The release run judges the layout that it builds, and the difference was
  not measured again on it.
* The 30 ps setup margin at the ready register was sized on the path of
  the old room logic. The new structure meets setup at sign-off with it,
  and was not tried without it.
