.. ============================================================================
.. 2026-12-25-top-view.rst
.. The top's own Liberty views against flat timing
.. ============================================================================

=================================================================
Run record: the top's own Liberty views against flat timing
=================================================================

1. Purpose and build
====================

The chip integrator receives one Liberty view of the top a corner
(``galjoen_rf_{ss,tt,ff}.lib``). Until now nothing compared these views with
the netlists they stand for. ``make top-view-vs-flat`` times one harness of
registers around the top twice at SS and at FF, in a session each. In the
first session the top is the single cell of its view, and in the second it is
both routed netlists with the extracted wires of the top and of every
partition copy, as flat timing reads them. ``scripts/top_view_vs_flat.tcl``
writes a table a session under ``targets/topview/``, with the worst setup and
hold slack through every harness register, and then the comparison
``top_view_compare.txt``. ``scripts/check_top_view.py`` judges it.

The inputs are the routed netlists and parasitics of both levels, the top's
views at SS and FF and its resolved functional constraints, copied byte for
byte from the build of the release run ``release-1.0-3`` (commit f5b076d).
The views' SHA-256 begin with 7869290336940d5e (SS) and 369ce210cc996d1d
(FF), as the release record lists them.

.. code-block:: text

   make top-view-vs-flat BUILD=<a build folder holding those files> THREADS=4

2. Harness
==========

The harness holds the top as ``u_block``, a ``DFFHQNx2_ASAP7_75t_R``
launching register on each of the 2,212 data input bits and a capturing one
on each of the 3,117 data output bits. Every setting below is the same in
both forms.

================== ==============================================================
Item               Setting
================== ==============================================================
clocks             ``clk`` at 850 ps and ``apb_clk`` at 5,000 ps, ideal at the
                   harness registers and at the block's clock pins, propagated
                   inside the block
uncertainty        25 ps setup, 8 ps hold
derate             0.95 early and 1.05 late on cells and wires, and the
                   register file macro at 0.90 and 1.10 in the flat form
case analysis      ``scan_en`` and ``test_mode`` at 0
crossings          the two clocks are asynchronous, so no crossing is timed
left out           ``rst_n``, ``apb_rst_n``, ``scan_in`` and ``scan_out``
================== ==============================================================

The clocks, uncertainty, derates and case analysis are read from the top's
resolved functional constraints, and the session stops if one is missing.
The view's delay arcs hold no derate (the late arc of ``iss_ready`` reads
686.5 ps in its table at SS and 720.8 ps, 1.05 times that, in the harness),
while its check tables agree with flat within 1 ps under the same derate and
so carry it already. One derate in the harness therefore serves both forms.
The ports fall into the classes below, after the specification's
section 11.1.

=========== ========================================================= ======== =====
Class       Ports                                                     Clock    Bits
=========== ========================================================= ======== =====
iss         ``iss_valid``, ``iss_instr``                              clk      65
res_ctrl    ``res_valid``, ``res_warp``, ``res_reg``                  clk      10
res_data    ``res_data``                                              clk      1024
ld_ctrl     ``ld_valid``, ``ld_warp``, ``ld_reg``, ``ld_mask``        clk      42
ld_data     ``ld_data``                                               clk      1024
apb_in      ``apb_psel``, ``apb_penable``, ``apb_pwrite``,            apb_clk  47
            ``apb_paddr``, ``apb_pwdata``
ready       ``iss_ready``, ``res_ready``, ``ld_ready``                clk      3
opd_ctrl    ``opd_valid``, ``opd_tag``                                clk      8
opd_src     ``opd_src0..2``                                           clk      3072
apb_out     ``apb_prdata``, ``apb_pready``, ``apb_pslverr``           apb_clk  34
=========== ========================================================= ======== =====

Neither form times ``apb_pwdata[31:2]``, since the APB registers read only
bits 1 and 0. The comparison counts them apart, and a port that one form
times and the other does not fails the check.

The top's parasitics are read one level below the harness, so each port net
begins at the block's pin. The timer counts that wire only where a net of the
harness with parasitics of its own joins it. Without that, the clock's
1.23 kOhm wire from the corner pin gave no delay flat, and the block's clock
arrived 11 ps early at SS, which showed as about 9 ps of optimism on every
input's setup. The harness therefore writes a parasitics file, read in both
forms, that gives each of its nets to the block a 1 mOhm wire.

With ideal clocks the block's insertion delay (about 530 ps at SS) lies
between launch and capture. The inputs therefore read large setup slack and
negative hold slack, and the outputs the reverse. These are not the block's
margins, and only the differences are used.

3. Comparison
=============

The difference is the view's slack less the flat slack. The class figure
compares the worst path of each form, and the port figure is the largest
difference at any one port of the class, which is never below the class
figure. A positive difference is optimistic. The table below gives both at
each corner, in ps.

=========== ===== ========== ========== ========== ==========
Class       Side  SS class   SS port    FF class   FF port
=========== ===== ========== ========== ========== ==========
iss         setup -0.41      -0.10      -0.06      -0.06
iss         hold  **+0.12**  **+0.34**  **+0.15**  **+0.19**
res_ctrl    setup -0.06      -0.06      -0.04      -0.04
res_ctrl    hold  **+0.03**  **+0.08**  **+0.01**  **+0.05**
res_data    setup -0.94      -0.94      -16.09     -16.09
res_data    hold  -49.87     -49.76     -17.24     -17.16
ld_ctrl     setup -0.39      -0.10      -0.17      -0.04
ld_ctrl     hold  **+0.08**  **+0.52**  **+0.03**  **+0.39**
ld_data     setup -0.53      -0.07      -0.33      -0.03
ld_data     hold  **+0.12**  **+0.58**  **+0.06**  **+0.46**
apb_in      setup **+28.75** **+29.54** **+12.91** **+13.19**
apb_in      hold  **+0.06**  **+29.88** **+0.55**  **+16.11**
ready       setup -1.01      -0.95      -0.62      -0.62
ready       hold  -0.00      **+0.01**  -0.07      -0.07
opd_ctrl    setup -0.99      -0.94      -0.64      -0.60
opd_ctrl    hold  -0.01      **+0.01**  -0.06      -0.02
opd_src     setup -54.26     -53.03     -18.91     -18.50
opd_src     hold  -0.52      **+0.25**  -15.37     -14.99
apb_out     setup -0.25      -0.19      -0.25      -0.20
apb_out     hold  +0.00      **+0.01**  +0.00      +0.00
=========== ===== ========== ========== ========== ==========

The check fails on ten rows at SS and six at FF. The APB inputs are the only
large ones. The SS rows of the comparison read as below.

.. code-block:: text

   class     side       view      flat difference          per port  direction   timed untimed  largest at
   ld_data   hold    -321.08   -321.21      +0.12    +0.03..  +0.58  optimistic   1024       0  ld_data[542]
   apb_in    setup   4226.33   4197.58     +28.75    -0.12.. +29.54  optimistic     17      30  apb_paddr[4]
   apb_in    hold     105.17    105.11      +0.06    +0.04.. +29.88  optimistic     17      30  apb_paddr[11]
   opd_src   hold     590.22    590.74      -0.52    -1.00..  +0.25  optimistic   3072       0  opd_src2[107]

4. Causes
=========

4.1 Inputs that switch together
-------------------------------

The APB address decode is a tree of OR gates whose inputs are all address
bits. Flat, with the harness registers driving the address bits, the timer
adds delay at each gate of the decode for inputs that switch together. Timed
alone from its ports with input delays, the top gets no such term on the same
gates, and its view is written that way, so the view's tables hold none. On
the worst setup path from ``apb_paddr[4]`` at SS the term is 7.5,
7.4 and 8.9 ps on the three OR gates and 3.3 ps on the AND gate after them,
28.3 ps with the derate, against 29.54 ps measured. The view's setup table
(664.84 ps at the register's 33.1 ps slew) agrees with the top timed alone
from the port. On the hold path from ``apb_paddr[11]`` the same gates are
faster flat (12.7 ps in place of 21.7 ps on the first OR gate, at input
slews within 0.2 ps), and the early side of the term was not printed apart.
Timing the top alone with every APB input at an input delay of 0 ps added no
term, and disabling the other APB launching registers in the flat harness
moved the slack of ``apb_paddr[11]`` by under 0.1 ps. Both were single
sessions outside the target.

4.2 Input pin load
------------------

The view gives each input one pin capacitance, its wire and its pins
together, where flat the wire's resistance shields part of the load. The
launching register is slower on the view, 83.88 ps against 83.60 ps into
``ld_data[927]`` (3.40 fF) at SS. Hold reads up to 0.58 ps more slack on the
view and setup correspondingly less.

4.3 Partition guard bands
-------------------------

The top's view is written on the partition's views, whose guard bands
(the specification, section 11.2) pass into it. ``res_data`` hold and
``opd_src`` setup therefore read 49.8 to 54.5 ps less slack than flat at SS,
and the four ``res_data`` and ``opd_src`` rows 15.0 to 19.1 ps less at FF.

4.4 Output arcs and clock tree arcs
-----------------------------------

The early arcs of the outputs read at most 0.25 ps (``opd_src2[107]``) and
0.01 ps elsewhere over flat at SS. This was not traced. The view's clock tree
arcs are not derated. Flat figures divided by the derate put the view's
earliest and latest sink of ``clk`` 4.4 and 4.7 ps late at SS and 2.1 and
2.2 ps at FF. These arcs enter no slack.

.. code-block:: text

   clock (ps)                view      flat  view less flat
   clk, earliest sink      411.04    386.29          +24.75
   clk, latest sink        526.87    548.26          -21.39

4.5 Clock pin driven
--------------------

The target drives the block's clock pins ideally, so that the harness is the
same in both forms. In one session a form outside the target, a
``BUFx16f_ASAP7_75t_L`` drove the harness's ``clk`` port. The view's lumped
11.24 fF then made the clock later than the distributed wire, by which the
inputs' setup read up to 1.84 ps (SS) and 1.02 ps (FF) over flat and the
outputs' hold up to 2.11 ps and 0.91 ps. The APB rows did not change.

5. Guard bands
==============

The bands below, in ``flow/galjoen_rf/views.guard``, now shape the top's
hand-off views as the partition's guard file shapes its views. The first
seven cover the optimistic rows of section 3, and the last four the driven
clock of section 4.5 with about 1 ps to spare. TT takes the SS bands.

====== ================ ================= ======= ======= =========================
Corner Pins             Tables            Group   Shift   Cause
====== ================ ================= ======= ======= =========================
SS     ``apb_p*``       setup_rising      any     +31     inputs switching together
SS     ``apb_p*``       hold_rising       any     +31     inputs switching together
FF     ``apb_p*``       setup_rising      any     +14     inputs switching together
FF     ``apb_p*``       hold_rising       any     +17     inputs switching together
SS     every input      hold_rising       any     +1      input pin load
FF     every input      hold_rising       any     +1      input pin load
SS     every output     rising_edge       early   -1      output arcs, not traced
SS     every input      setup_rising      any     +3      clock pin load
FF     every input      setup_rising      any     +2      clock pin load
SS     every output     rising_edge       early   -3      clock pin load
FF     every output     rising_edge       early   -2      clock pin load
====== ================ ================= ======= ======= =========================

``make views`` then wrote the top's views again from the same final database
(a working build on the layout files of f5b076d, whose final DEF, netlist,
constraints and partition views are the release run's byte for byte), and
``make top-view-vs-flat`` passed at both corners: every row reads less slack
on the views than flat, by 0.19 ps at least (``apb_out`` setup, whose arcs
are outputs' late arcs and take no band). The least margins are given below.

=========== ===== =============== ===============
Class       Side  SS, port worst  FF, port worst
=========== ===== =============== ===============
iss         hold  -0.66           -0.81
ld_ctrl     hold  -0.48           -0.61
ld_data     hold  -0.42           -0.54
apb_in      setup -4.46           -2.81
apb_in      hold  -2.12           -1.89
opd_src     hold  -3.55           -16.89
apb_out     setup -0.19           -0.20
=========== ===== =============== ===============

The APB bands take 31 ps of the 2,500 ps input budget at SS, and ask the
chip to hold the APB inputs 31 ps longer than the unguarded view did. Their
effect on the chip's APB hold margin was not assessed. A band for the joint
inputs holds only for this decode, and any change to the APB logic needs the
comparison again.

6. Run times and mutant
=======================

On four threads ``make top-view-vs-flat`` took 21.1 and 25.4 s in two runs
from an empty folder, with a view session of 0 to 2 s, a flat session of 9
to 12 s and the comparison under 1 s. With its stamp unchanged it reruns
nothing (0.34 s). The runs from an empty folder wrote the same comparison
byte for byte.

``make top-view-vs-flat-mutant`` lowers the setup tables of ``res_valid``,
``res_warp`` and ``res_reg`` by 20 ps in copies of both views, and passes
only when the check then fails on ``res_ctrl`` setup at both corners. It
passed in 21.8 and 24.1 s in two runs, with the lines below.

.. code-block:: text

   FAIL SS res_ctrl setup: the view reads +19.94 ps over flat at res_valid, +19.94 ps on the worst path
   FAIL FF res_ctrl setup: the view reads +19.96 ps over flat at res_valid, +19.96 ps on the worst path

7. Not run or open
==================

* ``make top-view-vs-flat`` and its mutant run in ``make ci``, and the check
  in ``make signoff``.
* The check was run once on each of these bad inputs, and failed with its
  own message: a missing file, a comparison without one row, with a row that
  does not parse, with a row of an unknown class, without the FF section,
  with a port timed on one form only, and a pending row that names no miss.
  It passed on a comparison with every row pessimistic. A session failed on
  a missing view and on the working constraints, which set no propagated
  clock and fewer uncertainty lines, and the comparison failed with the FF
  flat table missing.
* Only SS and FF in the functional mode were compared. TT, the shift mode,
  the crossings between the two clocks, the resets and the scan ports were
  not; the TT views carry the SS bands unmeasured.
* The clock pins are ideal in the target. The one session with a driven clock
  (section 4.5) used one buffer and no wire outside the block, and was not
  run again with the bands.
* Neither form computes crosstalk.
* The output early arcs' 0.25 ps was not traced.
