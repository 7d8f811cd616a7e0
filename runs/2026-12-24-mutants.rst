.. ============================================================================
.. 2026-12-24-mutants.rst
.. Top-level mutant survivors and their equivalence
.. ============================================================================

=================================
Top-level mutant survivors
=================================

1. Runs
=======

The sign-off command's mutant check was run on the top with the RTL of
commit 7c1199d (``signoff run signoff/galjoen_rf.toml --only
design,bench,mutants``). It drew the same two survivors as the sign-off run
of ``eco-final``. Its mutant runs start every register at all ones (the
bench's random reset value of 1), and a mutant is proved equal at the ports
from a start of zeros.

================ ======== ======== =====
Mutants          Caught   Drawn    Bar
================ ======== ======== =====
over all modules 30       30       26
control logic    18       20       14
================ ======== ======== =====

The two survivors are listed below.

==== ==================== ====================================================
No.  Place                Change
==== ==================== ====================================================
93   ``grf_tag_unit``,    the reset of one slot's ORF way order
     way-order reset      (``stored_way_order`` of slot 6) taken out, so the
                          order keeps its value through a core reset
98   ``grf_counters``,    the synchronized counter-read request inverted in
     read capture         the snapshot's enable, so the snapshot is taken one
                          ``clk`` edge before the request arrives
==== ==================== ====================================================

2. Survivor 93, way order kept through reset
============================================

The state that the reset leaves is the slot's way order. After a core reset
every ORF entry is invalid, so the order only decides which way the next fills
land in. The ways are alike in the tags, the victim choice and the partition's
ORF entries, and an invalid way is never read, so any strict order of the four
ways gives the same operands, the same cycles and the same counts at the
ports.

The mutant can show only if the kept order is not a strict total order. A
property check of the tag unit with the mutant, all of its inputs free and
``rst_n`` among them, proved with the PDR engine that every slot's order stays
a strict total order from an all-zero start and from an all-one start. The
same check fails at its first step when the slot's reset value is made cyclic,
so it can see a bad order. A lockstep simulation of the present top against
the mutant on the same random inputs, with about 3,000 core resets in each
million cycles, found no output apart in six runs of one million cycles from
zeros and from ones, while the two copies' slot-6 orders differed in about
960,000 of those cycles. With the cyclic reset value the same run found
35,743 outputs apart in 200,000 cycles.

From a random start, which can leave a cyclic order that the mutant never
clears, the bench catches the mutant (``+test=pipeline,slots`` and
``+test=apb,apb_reset``). No port sequence from the mutant runs' starts can,
so the mutant is listed as equivalent from those starts, and the design and
the bench are unchanged. The reference model needs no change, because after a
reset the four ways are equally unused and the specification (section 5.3)
lets any of them be taken.

3. Survivor 98, snapshot edge
=============================

The mutant keeps copying the counter into the snapshot while no request is up
and stops at the edge at which the synchronized request rises, so the snapshot
holds the count of one ``clk`` edge before the present design's. The
acknowledge, the error cases and the hold of the snapshot until the APB side
has taken it are unchanged. Both values are counts from the window between the
request reaching the core and the acknowledge. The specification (section 7)
says only that the core copies the counter and acknowledges, and section 8.1
makes the two clocks asynchronous, so no port sequence can fix the copy to one
edge. A read cannot reach the core at the first edge after a core reset,
because reads wait for the core-ready state to cross and a read that starts
with the reset reaches the core within the minimum reset length (section 8.2).
Two lockstep runs of 500,000 cycles found the read data apart only by one
edge's increment. The mutant is listed as equivalent under the specification.

4. Not done
===========

The property check and the lockstep runs used copies of the RTL outside the
repository and are not part of ``make`` or CI. The mutant check was not yet
repeated on the RTL with the bounded reader wait; the sign-off run of the
release build repeats it.
