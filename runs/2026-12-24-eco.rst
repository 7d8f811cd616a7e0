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
command's verdicts. ``eco-final`` is the build of commit 0349fd2 with the
partition configuration of 5af94ea.

===================== =============== ======================= =====================
Figure                ci-check        eco-final               Sign-off (eco-final)
===================== =============== ======================= =====================
partition setup, SS   -12.1 ps        +7.1 ps                 +13.5 ps
partition hold        -13.4 SS, -10.9 +15.4 SS, +8.7 FF       +4.9 ps (worst corner)
                      FF
top setup, SS         +26.7 ps        +57.6 ps
top hold              -13.1 SS, -24.3 +23.5 SS, +3.4 FF
                      FF
flat setup, SS        --              +63.8 ps
flat hold             --              +22.8 SS, +5.1 FF
partition verdict     --              --                      SIGNOFF PASS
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

5. Not run or open
==================

A disk that filled during the first recorded partition run ended that run
and a final stage in the middle; both were run again on a clean build.
