.. ============================================================================
.. 2026-12-24-eco.rst
.. Routed timing ECO and the first whole sign-off runs
.. ============================================================================

==================================================
Run record: routed timing ECO and sign-off runs
==================================================

1. Starting point
=================

The routed databases of run ``ci-check`` missed setup in the partition by
12.1 ps at SS on its ``ld_data`` inputs and hold at both levels. The first
whole sign-off run of the partition on that layout (``slice-full``, before the
scan-port constraints of d130285 were in its stamps) failed two checks and
left the slack open:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 33 pins over; worst orf_pick_q[5]$_DFF_P_/SE 0.3339 ns (at most 0.32)
                      fail port_buffers: 14 ports meet logic with no buffer or pad between
   OPEN  slack        fail setup/func/SS: -0.005001 ns, dec_res_slot[0] to dec_res_slot_q[0]$_DFF_P_/D
                      fail hold/func/SS: -0.045039 ns, scan_in[0] to load_data_q[1]$_DFFE_PP_/SI

Every other check passed, coverage at 100% of lines and branches among them.

2. Diagnosis
============

The routed partition paths from ``ld_data`` to the load register have one
AO32 gate and the flop's setup between the port's 650 ps budget and the next
edge. Their hold and setup windows overlap by only about 30 ps at SS, because
both checks take the clock of the capture flop and of the budget's reference
register at opposite ends of the 5% derate, and the clock pin added 44 to
52 ps of its own: the sign-off configuration drove it with the data ports'
``BUFx2``, which gave a 132 ps slew into the roots. At FF a single delay cell
that mends hold costs more setup at SS than the end has, so the repair left
those ends alone.

The partition's tree puts a drive buffer over the leaves of the registers that
have no clock gate, in the place of the gated registers' clock gate. With a
``BUFx4f`` there (slew 106 ps) the ungated registers, the port registers among
them, saw the edge 30 ps after the mean arrival at FF, where the clock gate is
faster; with a ``BUFx12f`` they came 20 to 30 ps early at SS, which took the
setup window of ``ld_data``.

3. Changes
==========

* A timing ECO stage (``flow/lib/eco.tcl``) on the routed database of each
  level: input port buffers where a port meets logic, slew repair, setup, hold
  with 8 ps of margin in the partition and 5 ps at the top at SS, TT and FF,
  one delay cell for each end that the repair cannot mend, the changed nets
  routed again, extraction, and a second round on the ends that the new wires
  move below zero.
* ``buffer_ports -inputs`` at placement at both levels, with ``BUFx2`` LVT in
  the partition, so that the repairs time the port paths with their buffers.
* The partition's drive level on ``BUFx6f``, whose delay follows the clock
  gate's at both corners.
* The partition's clock pin driven as by the top's ``BUFx12f`` tap (``BUFx8``,
  the strongest that the sign-off configuration allows), in its SDC and as a
  ``clk`` entry ahead of the ports' entry in its configuration.
* Inputs driven by spine registers change no sooner than 10 ps after the
  partition's mean edge, and ``res_data``, which comes straight from the top's
  lane ports, up to 25 ps before it, in both modes (the specification,
  section 11.2).

4. Results
==========

The table below gives the flow's routed slack before and after, and the sign-off
command's verdicts. ``eco-final`` builds the partition's flow files of
0349fd2 (its sign-off configuration of 5af94ea) and the top's of a406058.

===================== =============== ======================= =====================
Figure                ci-check        eco-final               Sign-off (eco-final)
===================== =============== ======================= =====================
partition setup, SS   -12.1 ps        +7.1 ps                 +13.5 ps
partition hold        -13.4 SS, -10.9 +15.4 SS, +8.7 FF       +4.9 ps (worst corner)
                      FF
top setup, SS         +26.7 ps        +55.2 ps                +58.2 ps
top hold              -13.1 SS, -24.3 +26.7 SS, +5.4 FF       +2.4 ps (worst corner)
                      FF
flat setup, SS        --              +61.8 ps
flat hold             --              +22.9 SS, +5.0 FF
partition verdict     --              --                      SIGNOFF PASS
top verdict           --              --                      SIGNOFF PASS
===================== =============== ======================= =====================

On the way there, the ``BUFx12f`` drive level with the ECO reached +0.3 ps
and -1.0 ps at FF in the flow, and sign-off found 117 ports without a buffer
and 32 hold misses at FF (worst -4.2 ps). The ``BUFx4f`` level with port
buffers and the stronger clock pin met the flow's checks after the ECO's
second round, and sign-off still found hold misses of -4.3 ps in the
functional mode and -14.3 ps in the shift mode, whose constraints then still
let the inputs change at the mean edge and which the flow did not time at TT.

The sign-off command reads hold about 3 to 6 ps worse than the flow on the
same database, and setup about 6 ps better.

5. Sign-off runs
================

The whole runs below were made with ``--record`` on the ``eco-final`` build:
the partition on the files of 5af94ea, the top on those of a406058 (the
top's bench of 04fd9cc), after the partition's. Each check's line is shown
without its notes.

The partition's run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  macros       7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  lvs          7 of 7 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  electrical   13 of 13 items passed, 191 s
   PASS  slack        36 of 36 items passed, 192 s
   PASS  corners      11 of 11 items passed, 192 s
   PASS  rtl          6 of 6 items passed, 215 s
   PASS  crossings    2 of 2 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  bench        9 of 9 items passed, 460 s
   PASS  exceptions   3 of 3 items passed, 471 s
   PASS  constrained  19 of 19 items passed, 471 s
   PASS  clocks       10 of 10 items passed, 471 s
   PASS  sdc          20 of 20 items passed, 472 s
   PASS  gatesim      12 of 12 items passed, 487 s
   PASS  routing      6 of 6 items passed, 499 s
   PASS  mutants      2 of 2 items passed, 508 s
   PASS  drc          3 of 3 items passed, 518 s
   PASS  power        3 of 3 items passed, 610 s
   PASS  ir           2 of 2 items passed, 644 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=12031 synth_cells=21932 die_area_um2=12278 core_area_um2=11324 cell_area_um2=5111.4 wire_length_um=3.1807e+05 power_mw=54.063 pe
   SIGNOFF PASS grf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  design       14 of 14 items passed, 70 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 300 s
   PASS  parasitics   3 of 3 items passed, 421 s
   PASS  electrical   13 of 13 items passed, 422 s
   PASS  slack        42 of 42 items passed, 423 s
   PASS  corners      11 of 11 items passed, 426 s
   PASS  crossings    12 of 12 items passed, 495 s
   PASS  lvs          7 of 7 items passed, 522 s
   PASS  rtl          6 of 6 items passed, 607 s
   PASS  bench        16 of 16 items passed, 609 s
   PASS  power        4 of 4 items passed, 643 s
   PASS  grid         7 of 7 items passed, 681 s
   PASS  coverage     3 of 3 items passed, 822 s
   PASS  macros       7 of 7 items passed, 861 s
   PASS  gatesim      24 of 24 items passed, 970 s
   PASS  ir           2 of 2 items passed, 1192 s
   PASS  routing      6 of 6 items passed, 1622 s
   PASS  clocks       16 of 16 items passed, 1827 s
   PASS  exceptions   3 of 3 items passed, 1828 s
   PASS  constrained  19 of 19 items passed, 1828 s
   PASS  sdc          21 of 21 items passed, 1836 s
   PASS  mutants      2 of 2 items passed, 1913 s
   PASS  drc          3 of 3 items passed, 2206 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_conflict_free_issue_pct=100 bench_load_stream_cycles=52 synth_cells=13304 die_area_um2=1.3591e+05 core_area_um2=1.3534e+05 cell_area_um
   SIGNOFF PASS galjoen_rf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Between the two, the top's first whole run (on the build before the lane
strips) failed its bench on the load-stream run, its structure check on 30 unread
APB write-data bits, its
crossings check on 797 unlisted crossings, its parasitics and port-buffer
checks on the 4,096 lane nets, which joined the top's ports to the partition
pins by abutment with no wire and no buffer, and hold at FF by 1.2 ps on
``res_data``. The lane strips, the listed crossings and the allowed unread
bits cured these. A run with the lane strips then failed its drop check
(18.2% at the rows along the die edges, then 3.43% at the partitions'
centres), which the denser top straps and the removed edge rows cured (1.53%).

6. Not run or open
==================

``make signoff`` then ran on the ``eco-final`` build from end to end: all
16 steps passed, and both sign-off runs ended in SIGNOFF PASS again, with the
recorded figures unchanged. A disk that filled during the first recorded partition run ended that run
and a final stage in the middle; both were run again on a clean build.
