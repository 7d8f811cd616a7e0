.. ============================================================================
.. 2026-12-27-top-power.rst
.. The top's own power after its rebuild, cause and repair
.. ============================================================================

===============================================
Run record: the top's own power in release 1.4
===============================================

1. Figures and runs
===================

Release 1.4 rebuilt the top, and its own logic drew more on the workload run
than release 1.3's, while the partitions stayed the same. Sign-off's power
check, top's own share (block power less eight partitions at their own
run's power), mW:

=================================== ============ ============
Top                                 Release 1.3  Release 1.4
=================================== ============ ============
frozen (``galjoen_rf``)             10.022       10.305
ECO'd (``galjoen_rf_load_rate``)    10.005       10.226
=================================== ============ ============

Release 1.4's figures are run ``release-1.4``'s. Release 1.3's report files
were not kept, so its layouts were built again from d54d022 and sign-off's
power check (``--only power``) was run on them. It gave 10.022 and 10.005 mW,
the figures that run ``release-1.3`` recorded (438.96 and 441.48 mW for the
block). ``scripts/power_record.py`` split both reports by part and by the net
that each inserted cell serves.

2. Where the rise lies
======================

Of the frozen top's +0.283 mW, +0.255 mW is in inserted buffers, +0.021 mW
in the clock tree (the trunk on M6 and M7 at double width, and the gates at
their registers' centres) and the rest is within 0.01 mW. Two groups of
buffers carry it:

=================================================== ============= =============
Buffers, frozen top, cells / mW                     Release 1.3   Release 1.4
=================================================== ============= =============
repair and slew buffers on the load data, from      4,090 / 1.461 4,014 / 1.558
``u_load.head_lane[].lane_q`` to the partitions
hold cells on ``res_data`` into the partitions      166 / 0.042   777 / 0.216
every other hold cell                               7,834 / 0.688 7,639 / 0.660
=================================================== ============= =============

The load data buses were the cause of the first group. The top's global
route step repairs setup before detailed routing. Release 1.4's repair found
no failing end, and still resized 3,097 cells for slack and area (1,349 up),
because the router's repair sizes every cell together unless it is told to
change only failing paths (tool notes, ``routing``). The BUFx6f_SL repair
buffers went from 59 to 805 there, 581 of them on the load data buses. In
release 1.3 the same step had three failing ends and sized 1,165 cells down.
The step now passes the option that limits the repair to failing paths
(110d9cd, 2ef9bce).

The hold floor was the cause of the second group. The top's ECO repaired
every end to 10.7 ps, which release 1.4 had sized from one trial layout: the
flow's extraction read the worst hold ends (the partitions' result inputs at
FF) up to 7.2 ps more optimistic than sign-off there. ``make hold-estimate``
on run ``few-cells`` (the top repaired path by path, with the 10.7 ps floor)
read the difference again over the 100 worst ends at FF, in ps (excerpt of
its tables 2 and 3):

.. code-block:: text

   session            min    mean     max  above    worst  under 3
   flow              0.30    3.13    4.50    100    10.80        0
   ff_so_order      -0.14    0.04    0.06     97     7.02        0

   session                  reference_at                   data             capture_at
   flow            -11.54 (-11.67, 0.98)     0.15 (-0.25, 5.04)  -14.47 (-15.43, 0.73)

Sign-off read +6.97 ps there, so 10.7 ps kept about 4 ps of hold more than
the 3 ps aim. Each ECO run below starts from the same routed database and
changes only the floor. Sign-off's hold did not follow the floor in order,
because the end that sign-off reads worst changes with each repair, and the
flow read it 3.8 to 7.0 ps more optimistic in these runs. 8.5 ps is the
lowest floor that kept 3 ps at both tops (c8641b6).

3. Runs
=======

Each run below is sign-off's ``--only power,slack`` on the final databases.
Power is the top's own share in mW, slack in ps (setup at SS, hold at FF).

=============== ========= ======== ======== ======== ======== ======== ========
Run             Floor, ps Frozen   Setup    Hold     ECO'd    Setup    Hold
=============== ========= ======== ======== ======== ======== ======== ========
release-1.4     10.7      10.305   +2.02    +3.84    10.226   +5.25    +4.83
spend-slack     10.7      10.291   +4.27    +4.30    10.218   +1.66    +4.72
few-cells       10.7      10.056   +1.46    +6.97    9.976    +1.57    +6.12
floor-9.5       9.5       10.031   +4.21    +5.72    9.958    +1.90    +5.02
floor-9.0       9.0       10.022   +4.63    +5.21    9.946    +1.38    +5.49
floor-8.75      8.75      10.017   +0.92    +2.73    9.939    +1.88    +5.41
floor-8.5       8.5       10.011   +4.20    +4.68    9.934    +1.68    +5.00
floor-8.0       8.0       10.003   +3.85    +2.10    9.925    +1.51    +4.41
=============== ========= ======== ======== ======== ======== ======== ========

``spend-slack`` kept the full repair and set the router's option that gives
slack beyond the target to area and power: it saved 0.01 mW and was
dropped. Every run from ``few-cells`` on limits the repair to failing paths.

4. Result
=========

With both changes the frozen block draws 438.95 mW against 438.96 mW
(release 1.3) and the ECO'd block 441.41 mW against 441.48 mW, on run
``floor-8.5``:

==================================================== ============= ============= =============
Figure, frozen top                                   1.3           1.4           floor-8.5
==================================================== ============= ============= =============
top's own power, mW                                  10.022        10.305        10.011
load data repair and slew buffers, cells / mW        4,090 / 1.461 4,014 / 1.558 4,014 / 1.419
hold cells on ``res_data``, cells / mW               166 / 0.042   777 / 0.216   638 / 0.172
clock tree, mW                                       1.838         1.859         1.859
==================================================== ============= ============= =============

The load data's buffers now draw less than in release 1.3. The hold cells
on the result inputs stay above release 1.3's, since sign-off reads those
ends more pessimistically against the flow on the rebuilt top than on
release 1.3's (3.8 to 7.0 ps, against 1.2 to 3.0 ps), and the clock tree
keeps its 0.021 mW for the trunk's layers and the gates' places. The final
databases of the built commit are those of run ``floor-8.5``, byte for byte.
The release record of version 1.5 gives the sign-off runs of the built
commit.

5. Not checked
==============

* The floor rests on the runs above, on one routed top. A change to the
  top's layout before its ECO needs the floor checked again against
  sign-off's hold.
* Which wires make the flow's extraction read the clock at the partitions'
  pins 14.5 ps earlier than sign-off's was not traced further.
