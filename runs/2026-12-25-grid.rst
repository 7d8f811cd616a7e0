.. ============================================================================
.. 2026-12-25-grid.rst
.. Via plates on the macro pins and straps over the rows between the macros
.. ============================================================================

==========================================================
Run record: via plates and straps between the macros
==========================================================

1. The top's DRC markers
========================

On run ``release-1.0`` (commit f1e6052) the top's drc found 3,648 markers of
rule M4.W.3 ("M4 vertical width may not be an even integer multiple of its
minimum width") in the 288 windows that the deck checked, every one on an M4
supply pin of a register file macro inside a partition copy. The partition's
own run passed.

The markers lay on the M4 plates of the partition's M4 to M5 vias onto the
macro's supply pins. pdngen generated that via (``VIA45_1_2_58_58``, two
0.024 um cuts) with an M4 plate of 0.120 x 0.096 um, the whole height of the
macro's pin, and 0.096 um is four times the M4 width of 0.024 um. In the
partition's run the sign-off command draws the macro's LEF pins, with which
the plates merge, and it leaves out markers inside those pins as the
abstract's own. In the top's run the macro is not one of the top's masters,
so its pins are not drawn, and each plate stands alone.

The kit's deck was run on a small layout of the via alone over an M5 strap
(three straps, three vias each, no macro pin). It flagged M4.W.3 on every
plate of 0.096 um height and on none of 0.072 um (centred on the cuts, or from
the pin's lower edge) or 0.024 um; every variant also drew V4.M5.AUX.2, a rule
that stock blocks break. The kit's own ``VIA45`` and the core grid's M4 vias
(``VIA34_1_4_58_52``, ``via4_5_216_32_1_1_250_58``) have M4 plates 0.024 um
high.

2. Fitted plates (commit bc34e89)
=================================

After pdngen, the partition's grid stage replaces every via whose M4 plate is
an even multiple of the M4 width high by a copy whose plate spans its cuts'
height (``fit_via_plates`` in the ASAP7 library script): 0.120 x 0.024 um,
inside the macro's pin, at all 2,112 places. The stage fails if it finds no
such via. The cuts, the M5 plate and the places are unchanged. A chip's merge
with a macro layout sees the plate inside the macro's own pin.

Run ``plates`` built both levels from that commit at 8 threads in the working
folder, and again in a fresh clone of 03fbcc8, which holds the same layout
files; the two builds wrote the same DEF, netlists and views, byte for byte.

=========================================== ===================================
Check (run ``plates``)                      Result
=========================================== ===================================
top drc (``--only drc``, 12 workers)        PASS, 3 of 3 items, 878 s; 288 of
                                            1,440 windows; 283,181 markers in
                                            16 stock rules, not judged
partition drc, lvs, routing (``--only``)    PASS each (497 s, 64 s, 261 s)
partition, whole run in the clone           SIGNOFF FAIL, 27 passed; failed: ir
top, whole run in the clone                 SIGNOFF FAIL, 28 passed; failed:
                                            levels (the partition's FAIL);
                                            drc passed
=========================================== ===================================

The partition's drop rose to 1.031% (VDD, 7.22 mV at ``rebuffer1835``,
40.824, 22.95 um) and 1.002% (VSS, at ``rebuffer2010``) against its 1%
share, from 0.979% and 0.994% on run ``release-1.0``.

3. The partition's drop
=======================

The same layout with the old via (0.096 um plates) put back in its DEF gave
the same drop to the last digit (``signoff run --only ir`` on the changed
DEF), so the plates were not the cause. The layout had changed from the
clock tree stage on: the flow's own step that moves cells off the rails that
sag most read the changed grid and moved 10 cells where it had moved 8, and
the clock tree, repair and routing followed another course (placement before
the clock tree was identical).

The drop map of the sign-off run showed one spot: the rows between the
macros of pairs 0 and 1 (35.424 to 41.148 um) are crossed by core M5 straps
only at their west end (35.628 and 35.964 um). A clock trunk buffer
(``BUFx16f``, 40 uW) and several ``BUFx5`` timing buffers stood at their east
end, whose current ran 5 um along the M1 and M2 rails; the voltage along the
row at y = 22.95 um fell from 6.0 mV below the supply at 38.9 um to 7.2 mV at
41.1 um. Most of the seven spans of rows between macros had their straps at
one end. The 0.98% of run ``release-1.0`` had come from the same geometry
with other cells at the far ends.

4. Straps over the rows between the macros (commit 7d7535f)
============================================================

The grid stage now measures, for each span of rows between two macros, how
far the farthest point of each rail lies from a core M5 strap of its net
that crosses the span, and where that exceeds 2.5 um it adds up to two pairs
of core straps (0.216 um, 0.120 um apart, on the M5 tracks, half a micron or
more from other straps) where they bring that point nearest. After pdngen it
reads the drawn straps, and fails if an added pair is missing or a point
still lies farther than 2.5 um. The stage's lines on run ``rail-straps``:

.. code-block:: text

   Rows 17.712 to 23.004 um: farthest rail point 5.292 um from a strap, 1.776 um with 1 pairs added at 19.116 um
   Rows 35.424 to 41.148 um: farthest rail point 5.520 um from a strap, 1.848 um with 1 pairs added at 39.324 um
   Rows 53.568 to 58.860 um: farthest rail point 3.792 um from a strap, 1.836 um with 1 pairs added at 57.036 um
   Rows 71.280 to 77.436 um: farthest rail point 3.564 um from a strap, 1.560 um with 2 pairs added at 71.388, 75.900 um
   Rows 89.856 to 95.148 um: farthest rail point 4.428 um from a strap, 1.488 um with 1 pairs added at 90.972 um
   Rows 107.568 to 113.724 um: farthest rail point 6.156 um from a strap, 2.064 um with 1 pairs added at 109.260 um
   Rows 126.144 to 131.436 um: farthest rail point 5.088 um from a strap, 1.704 um with 1 pairs added at 129.756 um
   Strap pairs over the rows between the macros: 8 added; every rail point within 2.5 um of a strap

The added straps run the partition's full height, as pdngen's core straps
do; that takes 4.4 um more of M5 (8 pairs of 0.552 um).

Run ``rail-straps`` rebuilt the partition from that commit in the working
folder at 8 threads and ran the whole sign-off on it (``--out`` of its own):

=========================== ======================= ==========================
Figure                      ``release-1.0``         ``rail-straps``
=========================== ======================= ==========================
drop VDD / VSS              0.979% / 0.994%         0.344% / 0.252%
worst drop at               ``rebuffer2010``        ``rebuffer4066`` (46.143,
                                                    61.83 um), 2.41 mV
setup / hold, sign-off      +21.5 / +2.2 ps         +11.2 / +6.5 ps
cell area                   5,142.6 um2             5,175.5 um2
wire length                 332,555 um              343,448 um
power at TT                 54.19 mW                54.29 mW
flow's own slack, SS setup  +6.7 ps                 +5.9 ps
=========================== ======================= ==========================

Every check passed but ``record``, where the wire length stood 3.3% above
the figure recorded by run ``release-1.0`` (the check allows 2%); a recorded
run writes the new figure. The worst setup path is ``ld_data[74]`` into
``load_data_q[74]``.

5. The scan chains' output ports (commit 4093e52)
=================================================

A fresh clone of 7d7535f built the partition as run ``rail-straps`` did, but
the top's floorplan stopped: ``opd_src2[100] does not reach a partition pin``.
The top's synthesis had missed the clock by 67 ps by its estimate, on the path
from ``u_slice2/opd_src2[100]`` to the port ``opd_src2[356]``, and had put two
inverters in front of each of the eight ports ``opd_src2[100 + 128p]``.

The added straps had changed the first global placement, and with it the
order of the scan chains, which are stitched by location: chain 2 of the
partition now ended on ``opd_src2_q[100]``, whose output also drives the
operand output's inverter. The repair buffered that net for the long wire to
``scan_out[2]`` (a ``BUFx2`` with 17.9 fF and a 143 ps slew), and the
partition's clock to ``opd_src2[100]`` grew from 399.9 ps to 453.2 ps at SS
(OpenSTA on the routed netlist and its extraction, with the hand-off SDC).
The partition's own budget for the port still passed, by 278 ps.

The stitch now gives each chain's output port a buffer of its own
(``scan_out_buffer_N``, ``BUFx2``), placed beside the chain's last flop, so
that the port's wire never loads a functional net; at the top the spine's
four chains get one each too. The placement stage's content stamp had left
out the stitch script, so a change to it did not redo the stage; it now reads
it.

Rebuilt at 8 threads in the working folder (run ``scan-buffers``): the
partition's flow reads setup +0.3 ps at SS (an input path,
``dec_rd_row[27]`` through two hold buffers) and hold +7.6 ps at FF; the
top's synthesis met the clock by its estimate with 1 ps to spare and buffered
no port, and the top's flow reads setup +8.7 ps at SS and hold +12.2 ps at
FF. The release run of this commit is recorded in
``2026-12-25-release-2.rst``.

6. Trials not taken
===================

Two trials on 4093e52 were built in the working folder at 8 and 6 threads,
to win back the hold cells and the clock figures that the release run missed
(``2026-12-25-release-2.rst``). Neither was committed.

================================= ================ ================ ================
Figure                            release-1.0-2    trimmed-straps   fewer-straps
================================= ================ ================ ================
partition's latest register, SS   231.5 ps         239.8 ps         231.2 ps
top skew, clock tree stage, SS    113.8 ps         121.7 ps         115.5 ps
top port-path offset, SS          46.0 ps          53.8 ps          46.6 ps
hold cells, flat                  7.17%            7.15%            7.79%
hold cells, top alone             21.8%            22.6%            25.5%
================================= ================ ================ ================

Run ``trimmed-straps`` cut each added strap at the top of the rows between the
macros (37.8 um), so that the straps took no M5 above them. Run
``fewer-straps`` added pairs only where a rail point lay more than 4 um from a
strap (5 pairs in place of 8) and widened the FF guard band of the operand
outputs' early arc from 3 ps to 9 ps; the wider band made the top on the
views repair hold on 2,700 more operand-output paths. The figures come from
``make check-cells`` and ``make clock-report-LEVEL`` on each build; neither
trial reached sign-off.

