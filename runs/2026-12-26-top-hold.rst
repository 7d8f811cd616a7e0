.. ============================================================================
.. 2026-12-26-top-hold.rst
.. The top's hold at FF, flow estimate against sign-off
.. ============================================================================

==========================================================
Run record: the top's hold at FF, flow against sign-off
==========================================================

1. Design and measurement
=========================

The top of release 1.1 (``galjoen_rf``, 850 ps clock, eight ``grf_slice``
partitions read as their Liberty views) met hold in the functional mode at FF
by +0.445 ps at sign-off, while its routed ECO repairs hold to a floor of
3 ps, and to 12 ps at the registers behind the load ports. The 100 worst hold
ends of that sign-off run were timed again in the layout tool as the ECO opens the
routed top, and the two readings were compared end by end. Every one of the
100 is a partition input ``u_sliceN/res_data[i]``, driven from the top's
``res_data`` port through one input buffer. Its check is the hold constraint
of the partition's FF view against the clock at the partition's ``clk`` pin,
and the port's budget counts from the clock arrival at a reference register
of the load buffer, which ``at_mean_arrival`` picks near the mean arrival.

Sign-off's own session for func/FF was run again in a scratch folder with 150
paths a group and a full report for each listed end. Its table of slacks
(``sta.tsv``) is byte-identical to the release's. The flow's sessions read
``6_final.odb`` with ``open_stage {SS TT FF}``, the functional constraints
and the partition's views, and extract the wires as ``read_extracted`` in
``flow/lib/eco.tcl`` does. That extraction is byte-identical to
``6_final.spef``.

The sessions below split the difference. "Before the wires" is the flow's
order, in which ``apply_settings`` reads the constraints, and so chooses the
reference register, ahead of the SPEF.

============== ========== ================================ ================= ==========
Session        Corners    Wires                            Constraints read  Worst, FF
============== ========== ================================ ================= ==========
flow           SS TT FF   the flow's extraction            before the wires  +3.14 ps
flow_so_spef   SS TT FF   sign-off's ``FF.spef``           before the wires  +0.02 ps
ff             FF         the flow's extraction            before the wires  +3.14 ps
ff_so_spef     FF         sign-off's ``FF.spef``           before the wires  +0.02 ps
ff_order       FF         the flow's extraction            after the wires   +3.30 ps
ff_so_order    FF         sign-off's ``FF.spef``           after the wires   +0.42 ps
eco            SS TT FF   ``5_3_eco_round1.spef``          before the wires  +3.14 ps
                          on ``5_3_eco.odb``
sign-off       FF         sign-off's ``FF.spef``           after the wires   +0.445 ps
============== ========== ================================ ================= ==========

The ``eco`` session reads the ECO's own last database and SPEF, and gives the
same slack as ``flow`` at every one of the 100 ends, so the final database
shows what the ECO saw when it stopped at ``ECO round 1: hold 3.14 ps``.

2. Results
==========

The flow reads every one of the 100 ends more optimistic than sign-off, by
1.21 to 3.00 ps (mean 2.24 ps). All 100 are under the 3 ps floor at sign-off
(+0.44 to +2.68 ps) and at or over it in the flow (+3.14 to +5.12 ps). The
largest difference is at ``u_slice5/res_data[98]``, +1.32 ps at sign-off and
+4.32 ps in the flow. The table below gives the difference (session less
sign-off, positive where the session is more optimistic) over the 100 ends,
in ps. Section 8 lists the ends one by one.

============== ======= ======= ======= ================ ================
Session        Min     Mean    Max     Ends optimistic  Worst of the 100
============== ======= ======= ======= ================ ================
flow           +1.21   +2.24   +3.00   100              +3.14
flow_so_spef   -0.42   -0.42   -0.41   0                +0.02
ff             +1.21   +2.24   +3.00   100              +3.14
ff_so_spef     -0.42   -0.42   -0.41   0                +0.02
ff_order       +1.36   +2.39   +3.15   100              +3.30
ff_so_order    -0.02   -0.02   -0.01   0                +0.42
eco            +1.21   +2.24   +3.00   100              +3.14
============== ======= ======= ======= ================ ================

The parts of the flow's difference are taken between pairs of sessions in the
table below, in ps over the 100 ends. They add up to the total.

=============================================== ================== ======== =================
Part                                            Sessions           Mean     Range
=============================================== ================== ======== =================
Extraction                                      flow, flow_so_spef +2.65    +1.62 to +3.42
Reference register chosen before the wires      ff_so_spef,        -0.40    -0.40
                                                ff_so_order
Three corners in one session                    flow, ff           0.00     0.00
Timer, layout tool against sign-off's openroad       ff_so_order,       -0.02    -0.02 to -0.01
                                                sign-off
Total                                           flow, sign-off     +2.24    +1.21 to +3.00
=============================================== ================== ======== =================

On the flow's own wires the early choice of the reference register costs
0.15 ps (``ff`` against ``ff_order``). The difference depends on the
partition's clock branch, as the table below shows.

========== ===== ======= ======= ======= ==================================
Partition  Ends  Min     Mean    Max     Clock at ``clk``
========== ===== ======= ======= ======= ==================================
u_slice1   30    +2.65   +2.72   +2.95   half west, column 1, tap 1 north
u_slice5   30    +2.68   +2.78   +3.00   half west, column 1, tap 1 south
u_slice2   7     +1.82   +1.84   +1.89   half east, column 2, tap 2 north
u_slice6   7     +1.68   +1.71   +1.74   half east, column 2, tap 2 south
u_slice0   5     +1.22   +1.33   +1.50   half west, column 0, tap 0 north
u_slice4   5     +1.23   +1.33   +1.50   half west, column 0, tap 0 south
u_slice3   7     +1.22   +1.27   +1.39   half east, column 3, tap 3 north
u_slice7   9     +1.21   +1.27   +1.39   half east, column 3, tap 3 south
========== ===== ======= ======= ======= ==================================

Over every end under 100 ps at sign-off (11,073), the flow is optimistic at
the partition inputs (1,371 of 1,394, at most +5.31 ps, at
``u_slice5/scan_in[1]`` with 76.9 ps at sign-off), at the registers behind the
load ports (2,177 of 2,181, at most +4.65 ps) and at most other registers
(4,242 of 4,472, at most +3.55 ps). Of the 546 ends that the flow reads under
10 ps, the 537 ``res_data`` partition inputs differ by at most +3.00 ps and
the nine registers by at most +1.76 ps.

3. Cause
========

The flow's own extraction makes the spine's long clock nets faster than
sign-off's. The clock of the reference register arrives 13.20 ps earlier in
the flow than at sign-off, and the clock at the partitions' ``clk`` pins 14.28
to 15.81 ps earlier. The capture side loses more, so the flow reads 1.2 to
3.0 ps more hold slack. The data path (+0.10 ps on average), the partition's
hold constraint (-0.06 ps), the clock uncertainty (8 ps in both) and CRPR
(none in both, since the launch is a port budget) add almost nothing. The
lines below are the largest difference in sign-off's report (ns) and in the
flow's (ps).

.. code-block:: text

   sign-off, FF.spef
     0.0184  0.0026    0.3162 ^ u_load.head_lane[9].lane_q[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             0.0000    0.3162 v input external delay
     0.0067  0.0003    0.3295 v u_slice5/res_data[98] (grf_slice)
     0.0171  0.0519    0.1959 ^ clock_half_west/Y (BUFx16f_ASAP7_75t_L)
     0.0105  0.0283    0.2242 ^ clock_column_1/Y (BUFx16f_ASAP7_75t_L)
     0.0162  0.0023    0.2443 ^ u_slice5/clk (grf_slice)
             0.0759    0.3282   library hold time
                       0.0013   slack (MET)

   flow, its own extraction
    16.5565  1.5826  303.0031 ^ u_load.head_lane[11].lane_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             0.0000  303.0031 v input external delay
     7.0991  0.2648  316.5777 v u_slice5/res_data[98] (grf_slice)
    17.7450 45.9289  183.0931 ^ clock_half_west/Y (BUFx16f_ASAP7_75t_L)
    10.5261 25.3118  208.4050 ^ clock_column_1/Y (BUFx16f_ASAP7_75t_L)
    16.0881  2.2129  228.4870 ^ u_slice5/clk (grf_slice)
            75.7696  312.2566   library hold time
                       4.3211   slack (MET)

The two extractions agree on the totals of the spine's nets (resistance within
1%, capacitance within 8%) and differ in where they put the coupling
capacitance. Sign-off's extraction merges each straight run into one resistor
of up to about 900 ohm and hangs the run's coupling capacitance on the run's
end nodes, so that much of it sits behind the whole run. The flow's cuts the
same run into pieces of about 48 ohm and spreads the coupling along them.
Where a net has little coupling (the ``clk`` port's net, ``clock_column_1``)
the Elmore delays of the two files agree. Where coupling is most of the
capacitance (the trunk, the root and both halves) sign-off's are 33 to 49%
longer. The table below gives the nets of the
largest difference in both files, with the Elmore delay to the next cell on
its capture path.

===================== ======= ======= ====== ====== ====== ====== ======= =======
Driver                C flow  C s-o   Coupl. Coupl. Pieces Pieces Elmore  Elmore
                      (fF)    (fF)    flow   s-o    flow   s-o    flow    s-o
===================== ======= ======= ====== ====== ====== ====== ======= =======
clk (port)            9.00    8.95    0.00   0.00   26     4      5.13    5.14
clock_trunk_3/Y       10.44   10.13   5.35   6.08   24     7      5.94    8.26
clock_root/Y          40.03   43.19   19.08  24.07  80     12     21.83   28.96
clock_half_west/Y     19.89   19.64   11.37  12.04  45     12     5.92    8.81
clock_half_east/Y     18.65   18.87   7.50   8.41   43     10     5.60    7.13
clock_column_1/Y      6.54    6.28    0.00   0.15   22     11     1.18    1.17
input13250/Y (data)   0.59    0.44    0.00   0.00   6      3      0.07    0.06
===================== ======= ======= ====== ====== ====== ====== ======= =======

The Elmore delays are in ps, to ``clock_entry/A``, ``clock_root/A``,
``clock_half_west/A``, ``clock_column_1/A``, ``clock_column_3/A``,
``clock_tap_1_south/A`` and the partition pin. With input pins in the report (sessions ``split_flow`` and
``split_signoff``, the layout tool on either file), the capture clock of
``u_slice5/res_data[98]`` reaches ``u_slice5/clk`` 15.8 ps later on
sign-off's wires. Of that, 13.4 ps is wire delay, most of it into
``clock_half_west/A`` (28.6 against 23.1 ps) and ``clock_column_1/A`` (10.1
against 7.8 ps), and 2.4 ps is cell delay from the slower slews (87 against
71 ps at ``clock_half_west/A``). The launch side runs through the same trunk
and root and then through ``clock_half_east`` and ``clock_column_3``, whose
difference is smaller. Its difference is taken at the early derate and the
capture's at the late one, and a port budget gets no CRPR to cancel the
shared part. The partitions clocked from ``clock_column_1`` (``u_slice1`` and
``u_slice5``, Elmore difference 2.9 ps) differ the most, and those on columns
0 and 3 (1.4 and 1.5 ps) the least.

With sign-off's SPEF read in its place, the layout tool reaches every clock cell after
the port at sign-off's times to within 0.06 ps (``ff_so_order``), and reads each end 0.42 ps less
optimistic than sign-off in the flow's order, since the reference register
chosen on unwired nets (``head_lane[11].lane_q[0]``) is 0.40 ps earlier than
sign-off's (``head_lane[9].lane_q[7]``).

The views take no part in the difference. The session with three corners
reads the partition's FF view at FF. One partition output's clock-to-output
arc (``u_slice3/opd_src2[60]``) is 134.79 ps at FF, 192.43 ps at TT and
259.18 ps at SS in that session, 134.79 ps in the session with FF alone, and
134.7 ps at sign-off. The views in ``build/grf_slice/views/`` were each
written in a session of their own corner (``views_ss.log``, ``views_tt.log``
and ``views_ff.log`` each read the 15 kit libraries of their corner alone),
and the FF view is the file that sign-off read (same MD5). Derates (0.95 and
1.05 on cells and nets) and the 8 ps hold uncertainty come from the same
``galjoen_rf.func.sdc`` in every session.

4. Proposed hold aim
====================

The flow's repair must leave enough over the floor for the extraction's
difference at the ends that it repairs. The aim is derived below.

==================================================== ==========
Item                                                 Value
==================================================== ==========
Intended floor at sign-off                           3.0 ps
Largest difference, ends the flow reads under 10 ps  3.0 ps
Repair's own delay cells and wires                   0.5 ps
Aim of the top's hold repair                         6.5 ps
==================================================== ==========

The 0.5 ps covers the cells and wires that the repair adds to each data path,
whose extraction differs in the same way (up to 0.27 ps on today's single
input buffer). The ends that need the aim are the ``res_data`` inputs of the
eight partitions. In the flow, 320 of them and five registers read under
6.5 ps today. The load-rate ECO's top repair takes this aim
(``flow/galjoen_rf/load_eco_repair.tcl``), and the frozen flow's settings
stay as they are. The load registers keep their 12 ps margin, since
their hold uncertainty during the repair then becomes 13.5 ps.

The load registers' margin is not covered by this aim. Sign-off reads 276 of
them under 12 ps, and the difference there reaches 4.63 ps. The three worst
read 9.27 to 9.49 ps at sign-off and 11.75 to 12.60 ps in the flow. Keeping 12 ps at sign-off would
take a margin of about 17 ps, which 882 load ends read under in the flow
today. Whether that margin is needed should be decided from flat timing,
which is what it was set for.

Timing the ECO on wires cut as sign-off cuts them would remove the
difference at its cause. With sign-off's SPEF, the flow reads 0.42 ps less
slack than sign-off, and the floor could stay at 3 ps.

5. Other findings
=================

The layout tool reads the partitions' outputs 21 to 33 ps more pessimistic than
sign-off (2,979 ends). Both read the same clock-to-output arc, but the layout tool
counts the output budget's hold from the reference register's late clock
arrival with CRPR (``opd_src2[444]``, 351.4 ps less 25.9 ps), and sign-off
from its early arrival without (316.2 ps). The flow therefore reads 19.2 ps
on these outputs where sign-off reads 41.3 ps. This hides no misses, and at
the flow's 16.9 ps and over it draws no repair cells either.

6. Not checked
==============

* SS and TT, and the shift mode.
* The proposed aim was not run through the ECO and sign-off, so the hold
  cells that it adds and the setup that they take are not known.
* Flat timing (``scripts/flat_timing.tcl``) reads ``6_final.spef``, the
  flow's extraction, so its hold at FF carries the same difference. It was
  not measured.
* Whether the layout tool's extraction can be set to cut the wires as sign-off's does.
* The tool notes' case of a fast view with slow delays was not seen here. No
  other way of reading the views was tried.
* Sign-off's ``sta.tcl`` cannot run in ``sta`` from PATH (OpenSTA 3.1.0 stops
  at ``suppress_message`` and has no ``read_db``). It was run in
  ``openroad``, as sign-off's own command line in ``sta.log.cmd`` runs it.
* Sign-off's report gives times to 0.1 ps, so each part in section 2 is good
  to about 0.05 ps. The slack tables are to 0.001 ps.

7. Reproduction
===============

The run takes about two minutes on four threads. It was made on run
release-1.1's top sign-off folder, and writes every file below
``build/hold_estimate/``.

.. code-block:: text

   make hold-estimate HOLD_RELEASE=<the top's sign-off folder of release-1.1>

The files of the run are listed in the table below.

============================== ==============================================
File                           Content
============================== ==============================================
``scripts/hold_estimate.sh``   ends, sign-off session, the nine sessions,
                               tables
``scripts/hold_estimate.tcl``  a session of the layout tool as the ECO opens
                               the top
``scripts/hold_signoff_ends.tcl`` sign-off's report of each listed end
``scripts/hold_compare.py``    lists the ends, compares the sessions
``scripts/spef_nets.py``       totals and Elmore delays of a driver's net
``ends.txt``                   the 100 ends, then six probes
``compare.txt``                every table of this record, and more
``nets.txt``                   spine nets in both extractions
``table.rst``                  the table of section 8
``signoff_ff/``                sign-off's session again, ``ends.rpt``
``SESSION/``                   ``table.tsv``, ``all.tsv``, ``hold.rpt``, logs
============================== ==============================================

8. Ends
=======

The table below lists the 100 ends in sign-off's order, with the hold slack
at FF in ps at sign-off, in the flow, their difference, and in the flow's
session with sign-off's SPEF (``flow_so_spef``).

==== ====================== ============= ======== ======== ======== ========
Rank End                    Start         Sign-off     Flow    Diff.    Mixed
==== ====================== ============= ======== ======== ======== ========
1    u_slice5/res_data[88]  res_data[728]     0.44     3.16     2.71     0.02
2    u_slice1/res_data[88]  res_data[216]     0.51     3.18     2.67     0.09
3    u_slice5/res_data[3]   res_data[643]     0.52     3.30     2.78     0.10
4    u_slice1/res_data[3]   res_data[131]     0.57     3.31     2.74     0.15
5    u_slice5/res_data[6]   res_data[646]     0.67     3.39     2.72     0.26
6    u_slice1/res_data[6]   res_data[134]     0.73     3.40     2.67     0.31
7    u_slice5/res_data[78]  res_data[718]     0.73     3.56     2.83     0.31
8    u_slice1/res_data[78]  res_data[206]     0.77     3.48     2.72     0.34
9    u_slice5/res_data[10]  res_data[650]     0.82     3.69     2.87     0.41
10   u_slice1/res_data[10]  res_data[138]     0.89     3.70     2.82     0.47
11   u_slice5/res_data[70]  res_data[710]     0.95     3.68     2.73     0.53
12   u_slice5/res_data[84]  res_data[724]     0.96     3.83     2.87     0.54
13   u_slice1/res_data[70]  res_data[198]     0.97     3.66     2.69     0.55
14   u_slice1/res_data[84]  res_data[212]     1.02     3.83     2.82     0.60
15   u_slice5/res_data[102] res_data[742]     1.10     3.93     2.83     0.68
16   u_slice5/res_data[80]  res_data[720]     1.10     3.81     2.71     0.68
17   u_slice5/res_data[74]  res_data[714]     1.13     3.83     2.71     0.70
18   u_slice1/res_data[102] res_data[230]     1.14     3.94     2.80     0.72
19   u_slice5/res_data[100] res_data[740]     1.15     4.03     2.88     0.73
20   u_slice1/res_data[80]  res_data[208]     1.16     3.82     2.67     0.74
21   u_slice1/res_data[74]  res_data[202]     1.20     3.85     2.66     0.78
22   u_slice1/res_data[100] res_data[228]     1.22     4.04     2.82     0.80
23   u_slice5/res_data[79]  res_data[719]     1.31     4.03     2.71     0.89
24   u_slice5/res_data[98]  res_data[738]     1.32     4.32     3.00     0.90
25   u_slice5/res_data[76]  res_data[716]     1.37     4.22     2.85     0.95
26   u_slice1/res_data[79]  res_data[207]     1.38     4.04     2.67     0.96
27   u_slice1/res_data[98]  res_data[226]     1.38     4.32     2.94     0.96
28   u_slice1/res_data[76]  res_data[204]     1.43     4.23     2.80     1.01
29   u_slice6/res_data[114] res_data[882]     1.43     3.14     1.71     1.01
30   u_slice5/res_data[107] res_data[747]     1.47     4.47     3.00     1.05
31   u_slice5/res_data[105] res_data[745]     1.48     4.19     2.72     1.05
32   u_slice5/res_data[94]  res_data[734]     1.50     4.22     2.72     1.08
33   u_slice1/res_data[107] res_data[235]     1.52     4.47     2.95     1.10
34   u_slice1/res_data[94]  res_data[222]     1.54     4.22     2.69     1.12
35   u_slice1/res_data[105] res_data[233]     1.54     4.21     2.67     1.12
36   u_slice5/res_data[127] res_data[767]     1.55     4.26     2.71     1.13
37   u_slice1/res_data[127] res_data[255]     1.60     4.27     2.67     1.18
38   u_slice5/res_data[103] res_data[743]     1.68     4.38     2.70     1.25
39   u_slice5/res_data[104] res_data[744]     1.69     4.40     2.71     1.26
40   u_slice5/res_data[125] res_data[765]     1.69     4.39     2.70     1.27
41   u_slice5/res_data[121] res_data[761]     1.71     4.43     2.72     1.29
42   u_slice5/res_data[72]  res_data[712]     1.71     4.59     2.88     1.29
43   u_slice1/res_data[103] res_data[231]     1.72     4.39     2.67     1.30
44   u_slice1/res_data[104] res_data[232]     1.75     4.40     2.66     1.33
45   u_slice1/res_data[125] res_data[253]     1.75     4.41     2.66     1.33
46   u_slice5/res_data[16]  res_data[656]     1.75     4.62     2.87     1.33
47   u_slice1/res_data[72]  res_data[200]     1.76     4.59     2.83     1.33
48   u_slice7/res_data[85]  res_data[981]     1.76     3.15     1.39     1.34
49   u_slice1/res_data[121] res_data[249]     1.77     4.43     2.66     1.35
50   u_slice5/res_data[14]  res_data[654]     1.78     4.46     2.68     1.36
51   u_slice3/res_data[85]  res_data[469]     1.80     3.19     1.39     1.38
52   u_slice1/res_data[16]  res_data[144]     1.80     4.60     2.80     1.38
53   u_slice5/res_data[92]  res_data[732]     1.81     4.50     2.70     1.39
54   u_slice1/res_data[92]  res_data[220]     1.87     4.52     2.65     1.45
55   u_slice2/res_data[85]  res_data[341]     1.89     3.71     1.82     1.47
56   u_slice5/res_data[120] res_data[760]     1.92     4.63     2.72     1.50
57   u_slice1/res_data[120] res_data[248]     1.96     4.64     2.68     1.54
58   u_slice2/res_data[83]  res_data[339]     1.97     3.81     1.84     1.55
59   u_slice1/res_data[14]  res_data[142]     2.01     4.67     2.66     1.60
60   u_slice7/res_data[87]  res_data[983]     2.09     3.32     1.23     1.67
61   u_slice6/res_data[85]  res_data[853]     2.10     3.79     1.68     1.68
62   u_slice5/res_data[95]  res_data[735]     2.10     4.96     2.86     1.68
63   u_slice3/res_data[87]  res_data[471]     2.11     3.35     1.24     1.70
64   u_slice6/res_data[83]  res_data[851]     2.19     3.89     1.70     1.77
65   u_slice7/res_data[88]  res_data[984]     2.19     3.42     1.23     1.77
66   u_slice1/res_data[95]  res_data[223]     2.19     4.89     2.69     1.77
67   u_slice2/res_data[87]  res_data[343]     2.21     4.10     1.89     1.79
68   u_slice5/res_data[12]  res_data[652]     2.22     4.92     2.70     1.80
69   u_slice3/res_data[88]  res_data[472]     2.23     3.47     1.24     1.82
70   u_slice7/res_data[3]   res_data[899]     2.25     3.45     1.21     1.83
71   u_slice1/res_data[12]  res_data[140]     2.27     4.92     2.65     1.85
72   u_slice0/res_data[42]  res_data[42]      2.27     3.77     1.50     1.86
73   u_slice3/res_data[3]   res_data[387]     2.29     3.51     1.22     1.87
74   u_slice4/res_data[42]  res_data[554]     2.31     3.81     1.50     1.90
75   u_slice7/res_data[6]   res_data[902]     2.34     3.70     1.36     1.93
76   u_slice6/res_data[87]  res_data[855]     2.35     4.09     1.74     1.93
77   u_slice3/res_data[6]   res_data[390]     2.38     3.74     1.36     1.97
78   u_slice0/res_data[48]  res_data[48]      2.38     3.71     1.33     1.97
79   u_slice5/res_data[17]  res_data[657]     2.40     5.11     2.71     1.98
80   u_slice2/res_data[3]   res_data[259]     2.40     4.23     1.83     1.98
81   u_slice0/res_data[29]  res_data[29]      2.40     3.77     1.37     1.99
82   u_slice4/res_data[29]  res_data[541]     2.44     3.83     1.39     2.02
83   u_slice4/res_data[48]  res_data[560]     2.44     3.75     1.32     2.02
84   u_slice1/res_data[17]  res_data[145]     2.45     5.12     2.67     2.03
85   u_slice7/res_data[78]  res_data[974]     2.45     3.71     1.26     2.03
86   u_slice2/res_data[6]   res_data[262]     2.46     4.30     1.84     2.05
87   u_slice0/res_data[26]  res_data[26]      2.47     3.71     1.23     2.06
88   u_slice3/res_data[78]  res_data[462]     2.48     3.73     1.25     2.07
89   u_slice7/res_data[10]  res_data[906]     2.50     3.72     1.22     2.09
90   u_slice4/res_data[26]  res_data[538]     2.52     3.75     1.23     2.10
91   u_slice3/res_data[10]  res_data[394]     2.54     3.77     1.23     2.13
92   u_slice2/res_data[78]  res_data[334]     2.58     4.43     1.85     2.16
93   u_slice0/res_data[20]  res_data[20]      2.59     3.80     1.22     2.17
94   u_slice6/res_data[88]  res_data[856]     2.60     4.34     1.74     2.19
95   u_slice4/res_data[20]  res_data[532]     2.62     3.85     1.24     2.20
96   u_slice6/res_data[3]   res_data[771]     2.63     4.32     1.69     2.21
97   u_slice7/res_data[84]  res_data[980]     2.64     3.98     1.34     2.22
98   u_slice2/res_data[10]  res_data[266]     2.65     4.49     1.84     2.24
99   u_slice7/res_data[70]  res_data[966]     2.67     3.88     1.21     2.25
100  u_slice6/res_data[6]   res_data[774]     2.68     4.38     1.70     2.27
==== ====================== ============= ======== ======== ======== ========
