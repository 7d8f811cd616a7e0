.. ============================================================================
.. 2026-12-25-guard.rst
.. Guard bands on the partition's timing views
.. ============================================================================

=====================================================
Run record: guard bands on the partition's views
=====================================================

1. Cause
========

On run ``outline-final`` the top timed on the partition's Liberty views read
up to 14.6 ps more slack than flat timing (``2026-12-24-abstract.rst``). Two
causes gave every optimistic figure. The view lumps the partition's clock
wire into one pin capacitance, so the tap buffer reads 3.7 ps (SS) and 1.9 ps
(FF) slower than on the distributed wire, which shows as input setup and
output hold slack that flat timing does not have. The second cause is the
reference register of the port budgets. On the views the top counts its port
budgets from the mean clock arrival of the spine's registers alone, and flat
timing from that of every register, partitions included. The spine's mean is
the later one, so the view gains ``res_data`` hold and ``opd_src`` setup.

2. Fix
======

The views step now writes each corner's view as before and then applies the
guard bands of ``flow/grf_slice/views.guard`` with ``flow/lib/view_guard.py``.
The flow's views, which the top's layout and sign-off read, and the hand-off
views get the same bands. The bands are given below in ps. An early arc is
the one with an ``sdf_cond``, which the timer takes for minimum delay.

====== ============================ ============================= =========
Corner Tables                       Cause                         Shift
====== ============================ ============================= =========
SS     every input, setup           clock pin load                +5
SS     ``opd_src0..2``, early arc   clock pin load                -5
FF     every input, setup           clock pin load                +3
FF     ``opd_src0..2``, early arc   clock pin load                -3
SS     ``res_data``, hold           reference register (bound)    +45
SS     ``opd_src0..2``, late arc    reference register (bound)    +45
FF     ``res_data``, hold           reference register (bound)    +15
FF     ``opd_src0..2``, late arc    reference register (bound)    +15
====== ============================ ============================= =========

``make abstract-vs-flat`` now fails when the view reads more slack than
flat timing at any copy of any class (``scripts/check_abstract.py``), and
``make abstract-vs-flat-mutant`` runs it on the views without their bands,
where it fails on 12 rows, ``res_data`` hold at SS by +14.65 ps among them.
Both run in CI and in ``make signoff``.

3. A first attempt
==================

The first bands carried the measured offsets of run ``outline-final`` (16 and
15 ps at SS, none at FF) and scaled the view's clock tree arcs by 1.05 (late)
and 0.95 (early), so that insertion delay read on the views would match flat
timing. The top was rebuilt on those views in the working build, and the
clock script, which balances each spine tap to the partitions' latest
register on the slow view's late arc, added one delay buffer to each spine
tap (8 and 7 in place of 7 and 6). The spine's mean arrival then moved 35 ps
after the block's at SS and 11 ps at FF, where it had been 18 and 1, and the
bands no longer covered it (the check failed on four rows, +19.5 ps at most).
Flat hold at FF fell from +12.1 to +2.3 ps, on ``ld_data`` into the load
buffer, and the hold cells rose from 6.15% to 6.65% of cell area.

The clock tree arcs therefore stay as written. Insertion delay and skew are
judged on flat timing, not on the views (the specification, section 10.3).
The reference-register bands became a bound on the spine's offset, about 10
ps above the offsets seen at SS and 4 ps above those at FF, and the check
holds every build to it.

4. Result
=========

The top was rebuilt on the banded views in the working build (the files of
this commit, partition unchanged). Flow and flat figures are given below,
against run ``outline-final``.

=================================== ================ ================
Figure                              outline-final    banded views
=================================== ================ ================
top flow setup, SS (ps)             +19.4            +9.9
top flow hold, SS / FF (ps)         +33.9 / +12.0    +32.3 / +11.2
flat setup, SS (ps)                 +21.0            +25.8
flat hold, SS / FF (ps)             +33.9 / +12.1    +32.3 / +11.9
insertion delay, SS (ps)            598.8            594.7
skew, SS (ps)                       105.5            104.5
hold cells, flat                    6.15%            6.24%
spine mean less block mean, SS/FF   +17.8 / +1.2     +18.2 / +1.4
view less flat, worst row           +14.6            -1.3
=================================== ================ ================

The top's worst setup path in the flow is the same class as before, an
``ld_data`` input into the load buffer through hold buffers, now with 9.9 ps
in place of 19.4. The partition is not rebuilt by the bands, since its layout
does not read its own views.

5. Not checked
==============

* The bands are not judged at TT, in the shift mode or on the scan and test
  ports, which ``make abstract-vs-flat`` does not time.
* The bound on the spine's offset holds only while the clock script balances
  as now. A change to the spine's tree can move the offset past the bound,
  and the check will then fail.
* The top's own Liberty view, written on the banded partition views, is not
  compared with flat timing.
