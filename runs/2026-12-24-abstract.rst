.. ============================================================================
.. 2026-12-24-abstract.rst
.. The top on the partition's views against flat timing
.. ============================================================================

=================================================================
Run record: the top on the partition's views against flat timing
=================================================================

1. Purpose and build
====================

The top's sign-off times the eight partitions through their Liberty views.
``make abstract-vs-flat`` times the same paths twice at SS and at FF in the
functional mode. The first session takes the top netlist with the partition's
view, and the second takes both netlists flat, as ``make flat-timing`` reads
them. For each copy ``u_slice0`` to ``u_slice7`` it takes the worst setup and
hold slack into the ``dec_*``, ``ld_data``, ``ld_capture``, ``rst_n`` and
``res_data`` pins, the worst from ``opd_src0..2`` to the top's ports, and the
clock at the copy. ``scripts/abstract_vs_flat.tcl`` writes one table a session
to ``targets/abstract_{ss,ff}_{view,flat}.txt`` and the comparison to
``targets/abstract_compare.txt``. A missing file, or a class with no timed
path, stops the session.

Every figure below comes from the build of run ``outline-final`` (the files of
8ecd57d, RTL of 3722b9b). Its routed netlists and parasitics of both levels and
the partition's views were copied byte for byte into a build folder of their
own, where the target ran.

.. code-block:: text

   make abstract-vs-flat BUILD=/var/cache/galjoen/abswork/build THREADS=4

2. Comparison
=============

The difference is the view's slack less the flat slack, taken at the worst
copy of each form. A positive difference is optimistic, since the view then
shows more slack than the netlist it stands for. Across the eight copies the
differences agree within 0.1 ps, except for ``opd_src`` at SS (section 3.2).

=========== ===== ========= ========= ========== ========= ========= ==========
Class       Side  SS view   SS flat   SS diff    FF view   FF flat   FF diff
=========== ===== ========= ========= ========== ========= ========= ==========
dec         setup 167.80    164.13    +3.67      418.19    416.38    +1.81
dec         hold  132.74    137.13    -4.39      58.64     60.81     -2.17
ld_data     setup 137.49    133.79    +3.70      414.57    412.72    +1.85
ld_data     hold  132.68    137.08    -4.40      50.97     53.08     -2.11
ld_capture  setup 190.27    186.62    +3.65      452.37    450.56    +1.81
ld_capture  hold  179.39    183.79    -4.40      86.91     89.03     -2.12
rst_n       setup 180.19    176.54    +3.65      465.34    463.53    +1.81
rst_n       hold  143.88    148.29    -4.41      71.11     73.27     -2.16
res_data    setup 104.39    115.47    -11.08     281.65    280.79    +0.86
res_data    hold  84.28     69.68     **+14.60** 22.84     24.31     -1.47
opd_src     setup 125.79    111.90    **+13.89** 328.86    330.71    -1.85
opd_src     hold  92.49     103.61    -11.12     47.38     46.55     +0.83
=========== ===== ========= ========= ========== ========= ========= ==========

The view is optimistic for setup into every input class at both corners,
by 3.7 ps at SS and 1.8 ps at FF (0.9 ps for ``res_data``). It is optimistic
for hold from the operand outputs at FF by 0.8 ps. The two large optimistic
differences are ``res_data`` hold and ``opd_src`` setup at SS, both near
14 ps. Every other difference is pessimistic. At FF, where the flat hold
margin is smallest (24.31 ps at ``res_data``), the view reads 1.47 ps less
than flat.

The clock at the copies and the port budgets' reference register of each form
are given below, as ranges over the eight copies in ps.

.. code-block:: text

   clock (ps)                          view            flat  view less flat
   === SS
   tap, early                312.05..315.72  308.41..312.08      3.64..3.67
   tap, late                 356.93..361.00  352.49..356.55      4.44..4.47
   tree from tap, early      125.08..125.15  118.80..118.86      6.27..6.29
   tree from tap, late       230.72..230.79  242.21..242.28  -11.49..-11.47
   earliest sink             437.20..440.84  427.26..430.90      9.93..9.94
   latest sink               587.72..591.75  594.77..598.78    -7.05..-7.02
   reference, view u_load.tail[493]$_DFFE_PP_/CLK           early  497.79 late  575.74 mean  537.70
   reference, flat u_slice3/opd_src1_q[55]$_DFF_P_/CLK      early  478.81 late  561.04 mean  519.93
   reference, view less flat                                early  +18.98 late  +14.70 mean  +17.77
   === FF
   tap, early                194.45..197.02  192.14..194.70      2.30..2.32
   tap, late                 222.37..225.33  219.62..222.56      2.75..2.77
   tree from tap, early        80.50..80.55    76.65..76.69      3.85..3.86
   tree from tap, late       149.28..149.33  157.26..157.31    -7.99..-7.98
   earliest sink             274.99..277.52  268.83..271.34      6.16..6.18
   latest sink               371.70..374.60  376.93..379.82    -5.24..-5.22
   reference, view u_load.head[24]$_DFFE_PP_/CLK            early  304.28 late  349.80 mean  327.40
   reference, flat u_load.head[51]$_DFFE_PP_/CLK            early  303.61 late  348.89 mean  326.25
   reference, view less flat                                early   +0.67 late   +0.91 mean   +1.15

3. Causes
=========

Three causes account for every difference to within 0.7 ps. The table
below sets each difference against the part that the tap and the reference
register give (section 2's clock figures, taken at the middle of each range).

======================= ========= ================= ========= =================
Class and side          SS diff   SS tap and ref    FF diff   FF tap and ref
======================= ========= ================= ========= =================
spine inputs, setup     +3.65 to  +3.65             +1.81 to  +2.31
                        +3.70                       +1.85
spine inputs, hold      -4.39 to  -4.45             -2.11 to  -2.76
                        -4.41                       -2.17
res_data, setup         -11.08    -11.05            +0.86     +1.40
res_data, hold          +14.60    +14.53            -1.47     -2.09
opd_src, setup          +13.89    +14.53            -1.85     -2.09
opd_src, hold           -10.76    -11.05            +0.83     +1.40
======================= ========= ================= ========= =================

The spine inputs are ``dec_*``, ``ld_data``, ``ld_capture`` and ``rst_n``.
The ``opd_src`` rows leave out ``u_slice3``, which section 3.2 explains.

3.1 Clock pin load
------------------

The view gives its ``clk`` pin one lumped capacitance (16.86 fF at SS, 17.78
fF at FF). Flat, the tap buffer drives the partition's long wire to its root
buffers as distributed resistance and capacitance, and the wire's resistance
shields part of that load. The tap's delay on the view is therefore 3.6 to 3.7
ps (early) and 4.4 to 4.5 ps (late) longer at SS, and 2.3 and 2.8 ps at FF.
The capture edge at every input comes that much later, which shows as setup
slack that flat does not have and as hold slack lost. At the outputs the
launch edge comes later, which is optimistic for hold. After this shift the
input checks of the view agree with flat within 0.07 ps at SS, so the view's
check tables carry the partition's own OCV derates and the slew of the pin.
The missing driving cell at characterization shows no effect there. At FF the
tables read 0.5 ps more setup need and 0.6 ps less hold need than flat, which
was not traced further.

3.2 Reference register of the port budgets
------------------------------------------

The top's constraints count every port budget from the register nearest the
mean clock arrival of the registers that the timer sees. On the view those are
the spine's 3,259 registers, whose mean is 537.70 ps at SS. Flat, the
partitions' registers count too, and the mean is 519.93 ps. The reference
edge on the view is thus 19.0 ps (early) and 14.7 ps (late) later at SS.
``res_data`` is launched from the top's ports at that edge, and ``opd_src`` is
captured there, so the view gains about 14.5 ps of ``res_data`` hold and of
``opd_src`` setup and loses about 11 ps on the other sides. At FF the two
means lie 1.15 ps apart and the effect is under 1 ps. Flat at SS, the
reference register lies inside ``u_slice3``, so that copy's operand paths
share more of the clock tree with it and get more CRPR credit. This shows as
+2.76 ps setup and -22.09 ps hold for ``u_slice3`` alone.

Flat, each copy's mean lies within -2.74 to +1.08 ps of the block's mean at
SS and within -1.31 to +1.39 ps at FF. The 20 ps and 25 ps that the
specification, section 11.2, allows for the offset of the partition's mean
from the block's therefore hold with room to spare.

3.3 Clock tree arcs of the view
-------------------------------

The view's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs are
nominal, and the top applies no derate to them. Scaled by 0.95 and 1.05 they
give flat's earliest sink (a macro read clock) and latest register within
0.12 ps at SS and 0.62 ps at FF. On the view, the latest register of a copy
reads 7.0 ps early at SS (5.2 ps at FF) and the earliest sink 9.9 ps late
(6.2 ps at FF), so insertion delay and skew read on the views are optimistic.
These arcs enter no slack.

Neither form computes crosstalk. The difference that SI would make between
the view's fixed arcs and the flat wires is not measured.

4. Corrections proposed, not applied
====================================

No difference hides a flat failure in this build. Each optimistic class has at
least 46 ps of flat margin at the corner where the view is optimistic (133.79
ps of ``ld_data`` setup at SS, 69.68 ps of ``res_data`` hold at SS, 111.90 ps
of ``opd_src`` setup at SS, 46.55 ps of ``opd_src`` hold at FF). The figures
of the specification's section 11.2 need no change. The corrections below
would keep the view from ever reading more slack than flat.

* Clock pin load (the partition's Liberty). The views step would add 4 ps at
  SS and 2 ps at FF to every input's ``setup_rising`` table, and take the same
  from the early ``rising_edge`` arcs of ``opd_src0..2``. The hold tables and
  late arcs stay as written, since they are pessimistic already. Correcting
  the pin's capacitance instead would bring out the 0.6 ps of hold optimism
  that the FF tables carry. This guard takes 4 ps at SS from the spine's share
  of the ``dec_*`` and ``rst_n`` (650 ps), ``ld_data`` and ``ld_mask`` (650
  ps), ``ld_capture`` (500 ps) and ``res_data`` (400 ps) input budgets, and 4
  ps from the hold room of the ``opd_src0..2`` output budget (320 ps, minimum
  0 ps).
* Reference register (the partition's SS view). The offset belongs to the
  top's constraints, but no spine register lies on the block's mean at both
  corners (the nearest is 12.6 ps off at one of them), so a named reference
  cannot mend it. The SS view can. Adding 15 ps to the ``hold_rising`` tables
  of ``res_data`` and 14 ps to the late ``rising_edge`` arcs of
  ``opd_src0..2`` in ``grf_slice_ss.lib`` covers it, and FF needs nothing. The
  figures would need measuring again with any change to the spine's tree. This
  touches the ``res_data`` budget (400 ps, minimum -25 ps) and the
  ``opd_src0..2`` budget (320 ps). Their derivation in the specification's
  section 11.2 counts the top's budgets from the block's mean, while the top
  on views counts them 17.8 ps later at SS. The derivation should say so, or
  the allowance of those two rows should hold that offset too.
* Clock tree arcs (the partition's Liberty). The views step would write the
  ``max_clock_tree_path`` arc at 1.05 and the ``min_clock_tree_path`` arc at
  0.95 of its nominal delay. This touches no budget of section 11.2. It
  concerns the partition-tree and skew figures of the specification's section
  10.3 when they are read on views, whereas the figures there now come from
  flat timing.

5. Run times
============

On four threads ``make abstract-vs-flat`` took 52.6, 46.9 and 50.5 s over
three runs that made every table, with a load average of 5 to 9 from other
work. A view session takes 2 to 3 s and a flat session 19 to 24 s,
and the comparison under 1 s. With its stamp unchanged the target reruns
nothing (0.15 s). Two runs from an empty folder gave the same comparison
file byte for byte.

6. Not run or open
==================

* The following bad inputs were each run once outside the target, and each
  failed with its own message and no table. They were a missing SS view, a
  missing partition parasitics file in the flat session, the top's
  constraints without the operand port budgets (``no timed max path from
  u_slice0/opd_src0[*] ... to the ports``), and a comparison with one table
  missing or one form missing.
* Only SS and FF in the functional mode were timed. TT, the shift mode,
  ``ld_mask``, the scan and test ports and the paths inside the partition
  were not compared.
* The spine register nearest the block's mean at both corners (12.6 ps off)
  was found by a query of the spine's 3,259 clock pins on the views at SS and
  FF, run once outside the target.
* The view's clock tree arcs are read from its Liberty tables at the pin's
  slew. They were checked against the timer's own insertion report at the two
  pins that it names (within 0.05 ps), not at every copy.
* The 0.5 ps setup and 0.6 ps hold residuals of the FF check tables were not
  traced to slew interpolation or to the characterization's ideal drive.
* None of the proposals was applied, run through the views step or judged by
  the sign-off command.
* The target is not among the checks of ``make targets``.
