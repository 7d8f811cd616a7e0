.. ============================================================================
.. 2026-12-24-sizing.rst
.. Active-warp count from the first synthesis
.. ============================================================================

==============================================
Run record: active-warp count from synthesis
==============================================

The first synthesis of both levels ran at the slow corner with
``ACTIVE_WARPS`` at 6, the planned value, to set the count within its accepted
range of 3 to 8 so that eight partitions and the top come nearest 330,000
cells. The counts below are the synthesis reports' ``cells`` lines
(``build/<level>/reports/synth_results.rpt``). The top's count includes the
eight partition instances, which are black boxes there.

The table below gives both runs.

============= ================= ================ ===================
Active warps  Partition cells   Top cells        Eight plus the top
============= ================= ================ ===================
6             17,103 (5,080 r)  12,764 (3,165 r) 149,580
8             22,034 (6,415 r)  13,441 (3,260 r) 189,705
============= ================= ================ ===================

Here ``r`` counts registers. Both sizes fall far short of 330,000, because the
LRF and ORF arrays synthesize to clock-gated flops with an AO332 read tree
(3,072 AO332 cells a partition at 6 warps) rather than the mux-heavy arrays
that the first estimate of 38,000 cells a partition assumed. The count grows
by about 2,500 cells a partition for each active warp, so only the top of the
range comes near the target, and ``ACTIVE_WARPS`` is set to 8 in
``galjoen_pkg``. No logic was added to reach a size.

At 8 active warps the partition placed with no setup violation at the slow
corner (ideal clocks, placement parasitics) and the top placed at a worst
setup slack of -12.6 ps (TNS -64.4 ps), all of it in the tag loop from the
ORF tags through the victim choice to the way-order registers. The tag loop
was then restructured (see the runs table).
