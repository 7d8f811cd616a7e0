.. ============================================================================
.. 2026-12-24-reader-wait.rst
.. Bounded reader wait for pending loads
.. ============================================================================

===========================================
Run record: bounded reader wait for loads
===========================================

1. Cause
========

Under the first rule for pending loads a source waited in T while any load to
its register was pending. A stream of loads to one register keeps it pending
in every T cycle, so a reader of it waited until the stream stopped. The
Murphi pipeline model failed its reader-wait check on this, and an earlier
run of the top bench showed a 42-cycle wait under a 32-load stream.

A review of the changed rule against the requirements and the specification
found that the proposed fix, in which a source may not read in the T cycle of
a load's win, still gives no bound where loads to one register win in
adjacent T cycles. The RTL lets them, and the load rate needs it, so the
reader now goes first. The rule, its bound of 18 T cycles and the bound's
derivation are in the specification, section 5.2, and the review's findings in
the design review record, section 5.

2. Change
=========

The change is in ``grf_tag_unit`` alone. The load control, the top and the
partition are unchanged.

* A three-bit record of the pending entries that the head waits for is all
  ones before its first T cycle, takes the pending record in that cycle and
  then shifts with it, so a source waits only for loads recorded there.
* The oldest load loses its port in a T cycle whose word serves a source of
  its register. Such a cycle counts toward the four losses that drop
  ``res_ready``.
* The oldest load's copies are cleared in every T cycle in which no result
  takes its bank, which adds the holding cycle to the winning one. The clear
  covers the last word's fills, which reach the tags a cycle late, and keeps
  the hold off the 40 tag enables. The holding word's own fills reach the
  tags after the clear and are removed by the win.

The reference model (commit 6024a8c) and the pipeline model (commit 4fc3d5a)
follow the same rule.

3. Runs
=======

Every run below was made on the RTL of commit 3722b9b in build ``reader-wait``,
except the synthesis and the bench replay marked ``base``, which ran on the
RTL of de453fc. The synthesis and equivalence used the partition views of
the ``eco-final`` build.

The model runs gave the results below.

.. code-block:: text

   messages: pass, 11066467 states, 34860422 rules fired in 54s.
   pipeline: pass, 1782800 states, 20462704 rules fired in 66s.
   pipeline_paired: pass, 4719656 states, 70348184 rules fired in 275s.
   pipeline_wait_bound: fails as it must (instruction held in T beyond the bound), 4509413 states, 54711729 rules fired in 221s.
   pipeline_first_rule: fails as it must (instruction held in T beyond the bound), 1000880 states, 10142957 rules fired in 35s.
   pipeline_win_while_read: fails as it must (row read and written by a load at one edge), 686404 states, 5970498 rules fired in 20s.
   pipeline_hold_not_counted: fails as it must (load lost its port too often), 828765 states, 8561949 rules fired in 29s.
   pipeline_win_spares_fill: fails as it must (ownership of ORF copies), 42526 states, 84698 rules fired in 0s.

The other 13 configurations of ``make model-mutants`` also ended with their
named errors. The sign-off command's function steps gave the lines below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 42 s
   ERROR coverage     1 of 2 items passed, 503 s
           error run: run test=cases of galjoen_rf_tb does not pass: BENCH FAIL [3293000] edge 3875: murphi_pipeline_held_reader: ...
   FAIL  bench        15 of 16 items passed, 503 s
           fail run/test=cases: BENCH FAIL [3293000] edge 3875: murphi_pipeline_held_reader: issue and operand cycles tag 0 0->5 tag 1 6->10, expected tag 0 0->6 tag 1 6->10

The one failing run replays ``murphi_pipeline_held_reader``, whose expected
timeline is worked out from the first rule. The instruction issued at cycle 0
reads r0 and r4 of one bank, and a load to r4 accepted at cycle 0 becomes
pending in its second T cycle. Under the first rule r4 waited for that load
and the operands came at cycle 6. The load is not recorded now, so r4 is read
in that cycle, the load is held back for it, and the operands come at cycle
5, which the reference model also predicts. The test is left as it is and
stays a listed miss until its expected timeline follows section 5.2.

The other eleven runs of the bench passed, and the load-stream figure stayed
at 32 loads in 52 cycles. The simulator also passed the random test with seeds
1 to 16 on the new RTL, and ran the cases test on both versions for the
timelines in section 4. The equivalence checker proved the synthesized top
equal to its RTL:

.. code-block:: text

   galjoen_rf synthesized netlist: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 8; 2.7 s

The sign-off coverage check did not run, since it needs every run to pass. The
coverage data of the eleven passing runs, counted by Verilator's own coverage
tool over ``rtl/``, reach 721 of 726 lines (99.3%) and 353 of 357 branches
(98.9%). The lines missed are the constant function ``count_is`` and one line
of ``grf_sync``, and every new line is reached.

4. Before and after
===================

The figures below compare the two RTL versions. The synthesis slack is the
synthesis tool's estimate of the layout, and the worst slack before repair is
its report of the mapped netlist with ideal clocks.

=================================== ===================== =====================
Figure                              base (de453fc)        reader-wait (3722b9b)
=================================== ===================== =====================
top cells, synthesized              13,312                12,703
top registers                       3,310                 3,313
top cell area                       60,385.5 um2          60,333.4 um2
setup slack, estimate of layout     +3 ps                 +12 ps
worst slack before repair           -67.1 ps              -65.8 ps
total negative slack before repair  -4,484.9 ps           -2,344.6 ps
``reader_wait_back_to_back``        issued 2, operands 25 issued 2, operands 17
``murphi_pipeline_held_reader``     issued 0, operands 6  issued 0, operands 5
load stream, 32 loads               52 cycles             52 cycles
=================================== ===================== =====================

A synthesis of the same rule with the holding cycle left out of the clear, in
which the hold reached the 40 tag enables, gave 13,276 cells, +1 ps by the
estimate and -98.4 ps before repair. That version was not kept. Its worst
path before repair was a load-buffer enable that neither version touches, so
the slack before repair moves by tens of picoseconds with the fan-out trees
built before repair, and the estimate is the figure to compare.

5. Not checked
==============

* The bench has no run yet that holds a reader under a long load stream with
  a wait-bound check, and ``murphi_pipeline_held_reader`` fails as described
  above. The 18-cycle bound is derived, not measured. The longest issue to
  operand time seen in the bench is 15 cycles (``reader_wait_back_to_back``).
* The message model keeps the first rule. The record and the hold are checked
  in the pipeline model alone, at two loads and two sources.
* No layout was run on the new RTL, so its routed slack is not known. The
  ``ld_win`` path to the pending record is among the latest paths of the
  estimate (+15 ps).
* The sign-off command's coverage and mutant checks stopped on the same run
  and gave no verdict, and its gate-level runs were not made. The mutant step
  reported the line below.

  .. code-block:: text

     ERROR mutants      0 of 1 items passed, 360 s
             error run: with no mutant on, run test=cases of galjoen_rf_tb does not pass on the RTL as Yosys reads it: ...
