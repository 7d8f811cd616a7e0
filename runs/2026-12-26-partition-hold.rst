.. ============================================================================
.. 2026-12-26-partition-hold.rst
.. The ECO'd partition's hold at FF, flow estimate against sign-off
.. ============================================================================

===================================================================
Run record: the ECO'd partition's hold at FF, flow against sign-off
===================================================================

1. Design and measurement
=========================

Release 1.2's ECO'd partition (``grf_slice`` with the second load register,
850 ps clock) met hold at FF by +0.46 ps at sign-off in both modes, while its
timing ECO had read +3.10 ps on its routed database and had aimed the hold
repair at 8 ps. The 100 worst hold ends of that sign-off run, in each mode,
were timed again in the layout tool as the ECO opens the routed partition,
and the two readings were compared end by end, as the top's record
(``runs/2026-12-26-top-hold.rst``) did. All 100 are data pins of the second
load register (``u_load_second.second_data_q[*]``, ``second_mask_q[*]``),
driven from an ``ld_data`` or ``ld_mask`` port through the port buffer that
it shares with load register 0 and one or two hold cells. The port's hold
budget (10 ps) counts from the clock arrival at a reference register that
the constraints' procedure ``at_mean_arrival`` picks near the clock's mean
arrival when the constraints are read.

Sign-off's own FF session of each mode was run again with 150 paths a group
(``signoff_ff/``); its table of slacks is byte-identical to the release's.
The sessions below split the difference. "Flow" is the ECO's order, in which
the constraints, and so the reference register, are read before the wires.
"Wires first" reads the SPEF before the constraints, as sign-off does.
"Read again" is the flow's order with the constraints read a second time
once the wires are in.

============== ========== ============================ ================= ==========
Session        Corners    Wires                        Constraints       Worst, FF
============== ========== ============================ ================= ==========
flow           SS TT FF   the flow's extraction        before the wires  +3.10 ps
flow_so_spef   SS TT FF   sign-off's ``FF.spef``       before the wires  +3.19 ps
ff             FF         the flow's extraction        before the wires  +3.10 ps
ff_so_spef     FF         sign-off's ``FF.spef``       before the wires  +3.19 ps
ff_order       FF         the flow's extraction        wires first       +0.76 ps
ff_so_order    FF         sign-off's ``FF.spef``       wires first       +0.18 ps
eco            SS TT FF   ``7_2_eco_round1.spef`` on   before the wires  +3.10 ps
                          ``7_2_eco.odb``
reread         SS TT FF   the flow's extraction        read again        +1.33 ps
sign-off       FF         sign-off's ``FF.spef``       wires first       +0.46 ps
============== ========== ============================ ================= ==========

The shift mode gives the same 100 ends with the same slacks in every session,
since its ``ld_`` budgets and clock tree are those of the functional mode at
FF. The tables below are those of the functional mode.

2. Results
==========

The flow reads every one of the 100 ends more optimistic than sign-off, by
2.27 to 3.72 ps (mean 3.13 ps). Sixteen of them are under 3 ps at sign-off
and at or over it in the flow. The table below gives the difference (session
less sign-off, positive where the session is more optimistic) over the 100
ends, in ps.

============== ======= ======= ======= ================
Session        Min     Mean    Max     Worst of the 100
============== ======= ======= ======= ================
flow           +2.27   +3.13   +3.72   +3.10
flow_so_spef   +2.62   +2.72   +2.74   +3.19
ff             +2.27   +3.13   +3.72   +3.10
ff_so_spef     +2.62   +2.72   +2.74   +3.19
ff_order       -0.06   +0.79   +1.39   +0.76
ff_so_order    -0.39   -0.29   -0.27   +0.18
eco            +2.27   +3.13   +3.72   +3.10
reread         +0.50   +1.36   +1.95   +1.33
============== ======= ======= ======= ================

The parts of the flow's difference are taken between pairs of sessions in the
table below, as means over the 100 ends in ps. They add up to the total.

=============================================== =================== ========
Part                                            Sessions            Mean
=============================================== =================== ========
Reference register chosen before the wires      ff, ff_order        +2.34
Extraction                                      ff_order,           +1.08
                                                ff_so_order
Reference register on sign-off's wires, timer   ff_so_order,        -0.29
                                                sign-off
Three corners in one session                    flow, ff            0.00
Total                                           flow, sign-off      +3.13
=============================================== =================== ========

3. Cause
========

Unlike the top, where the extraction of the spine's clock nets made most of
the difference, the partition's difference comes mostly from the order in
which the ECO reads its inputs. With the constraints read before the wires,
``at_mean_arrival`` chooses ``opd_src0_q[0]`` as the reference register,
whose clock the extracted tree brings 2.16 ps later than that of sign-off's
``opd_src2_q[70]``. Every ``ld_`` input then launches 2.16 ps later in the
flow, which reads its hold that much better and its setup that much worse.
The lines below are the largest difference in sign-off's report and in the
flow's (ps, sign-off then flow).

.. code-block:: text

   launch                                              sign-off           flow
     ^ opd_src2_q[70]$_DFF_P_/CLK      (sign-off)        111.60
     ^ opd_src0_q[0]$_DFF_P_/CLK       (flow)                           113.76
     v input external delay                       10.00  121.60   10.00  123.76
     v u_load_second.second_data_q[108]$_DFF_P_/D        166.20          169.15
   capture
     ^ u_load_second.u_second_gate.u_icg/GCLK     20.00   92.40   20.33   92.27
     ^ eco_leaf_clock_leaf_43/Y                   53.20  145.60   52.63  144.91
     library hold time                             2.70  160.30    2.52  159.49

The rest is the extraction (up to 1.39 ps at an end), in the same direction
as at the top, and the register that the procedure picks on sign-off's wires in
the layout tool (``u_cache.g_orf[30].entry_q[40]``), 0.32 ps earlier than
sign-off's. The capture clock of the second register comes through its own
gate and a slow leaf (53 ps at FF), 37 ps after the reference register, so
these ends have the least hold in the partition and the repair's every
picosecond counts there.

The first hold repair of the ECO could not reach its 8 ps aim on these ends
(RSZ-0064 at 4.72 ps), because the port buffer also drives load register 0,
whose setup is the partition's shortest, and the delay cells behind the
split cost about 2.5 times their FF delay at SS. Routing its 632 hold cells
then took the worst end from 4.72 to 3.10 ps. The second round runs only on
a miss, so nothing took those ends further.

4. Fix
======

The partition's ECO (``flow/grf_slice/load_eco_repair.tcl``) runs the frozen
timing ECO unchanged and then one hold round in sign-off's order. It reads
the constraints again on the extracted wires, so that the procedure picks the
reference register on them, and gives each end under the aim one delay cell
at its data pin: the first of ``BUFx2`` in SLVT, LVT and RVT that reaches the
aim and keeps the 5 ps setup margin, else the one that gains the most within
it. A second pass takes the ends still under the aim. The changed cells are
then routed, and the database is extracted and saved. The aim is derived
below.

==================================================== ==========
Item                                                 Value
==================================================== ==========
Floor at sign-off                                    3.0 ps
Largest difference in the read-again session, ends
the flow reads under 10 ps                           1.95 ps
Hold lost when the first round's cells were routed   1.6 ps
Aim of the partition's hold round                    6.6 ps
==================================================== ==========

No uncertainty, budget or view band was changed.

5. Figures before and after
===========================

The ECO was run again from release 1.1's routed partition with the hold
round, and the partition's ECO configuration was run on the result
ahead of the release run. The hold round read
1.33 ps at its start, found 37 ends under the aim, gave 35 of them a delay
cell (none of the three candidates kept the setup margin at the other two)
and read 5.85 ps before and 4.74 ps after routing its cells. The table below
compares the two layouts.

=========================================== ============= =============
Figure                                      Release 1.2   This ECO
=========================================== ============= =============
Sign-off hold at FF, func and shift         +0.46 ps      +3.63 ps
Sign-off hold at SS, TT                     +13.2, +7.4   +13.1, +7.4
Sign-off setup, worst (SS)                  +7.9 ps       +6.5 ps
Flow's reading in its own order             +3.10 ps      +6.51 ps
Reading in the hold round's order           +1.33 ps      +4.74 ps
Hold cells                                  632           667
Cells added by the ECO                      951           986
Partition power on the workload run, TT     53.93 mW      53.93 mW
=========================================== ============= =============

The worst end at sign-off is ``second_data_q[104]`` (+3.63 ps), one of the
two that got no cell. The flow's difference to sign-off measured again on the
new layout is the same as before (read-again session +0.50 to +1.94 ps over
the 100 worst ends, both modes), and with sign-off's SPEF in sign-off's order
it is now +0.10 ps, since both sessions pick the same reference register
again.

6. Not checked
==============

* SS and TT were not compared end by end; sign-off reads hold at SS and TT
  far from the floor (+13.2 and +7.4 ps in release 1.2).
* Whether the layout tool's extraction can be set to cut the wires as
  sign-off's does, which would remove the remaining difference at its cause.
* The frozen partition of release 1.1 keeps its own order and aims; its
  sign-off hold was +7.1 ps.

7. Reproduction
===============

Each mode takes about four minutes on four threads, and writes below
``build/hold_estimate/grf_slice_MODE/``. The measurement above was made on
release 1.2's ECO'd partition and its sign-off folder.

.. code-block:: text

   make hold-estimate-grf_slice-func hold-estimate-grf_slice-shift
