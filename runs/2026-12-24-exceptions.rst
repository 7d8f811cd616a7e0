.. ============================================================================
.. 2026-12-24-exceptions.rst
.. Top-level timing exceptions and the endpoints they cover
.. ============================================================================

==========================================================
Run record: top-level exceptions and the endpoints covered
==========================================================

1. Purpose and database
=======================

The top's constraints set ten exceptions in each mode. Each has a reason in
its comment, but no record said which endpoints it covers, so a reader could
not tell whether a datapath endpoint sits inside one. ``make exceptions``
now times the routed top with the partition's Liberty view and lists, for
every exception, the endpoints that its paths reach, the classes of their
startpoints, and whether any path between two ``clk`` registers is among
them. ``scripts/check_exceptions.py`` judges the two modes' tables.

Every figure below comes from ``make exceptions`` and ``make
exceptions-mutant`` on the older routed top of run ``eco-final`` (its
``6_final.v`` and ``6_final.spef``) with the partition's SS view of the same
build, at the SS corner, with the constraints of the working tree, which are
those of the recorded sign-off run. Both will be run again on the final build.

2. Exceptions and endpoints
===========================

The table below gives each exception with the endpoints that it covers in
each mode. For the reset and crossing pairs, the ``set_false_path -hold``
line covers the same endpoints as the ``set_max_delay`` line above it.

=================================================== ===================================== ====== ======= ===========================
Exception (func line, shift line)                   Reason given in the constraints       func   shift   Startpoints
=================================================== ===================================== ====== ======= ===========================
``set_case_analysis`` on ``scan_en`` (18, 18)       scan shift off, or every chain shifts 3,298  3,298   port ``scan_en``
``set_case_analysis`` on ``test_mode`` (20, 20)     synchronizers and gates work, or the  670    670     func: ports ``test_mode``,
                                                    resets bypass them                                   ``rst_n``, ``apb_rst_n``;
                                                                                                         shift: port ``test_mode``,
                                                                                                         registers of ``clk`` and
                                                                                                         ``apb_clk``
``set_max_delay`` from ``rst_n`` (78, 81)           asynchronous reset, bound on the wire 630    627     port ``rst_n``
``set_false_path -hold`` from ``rst_n`` (79, 82)    the same                              630    627     port ``rst_n``
``set_max_delay`` from ``apb_rst_n`` (80, 83)       asynchronous reset, bound on the wire 4      45      port ``apb_rst_n``
``set_false_path -hold`` from ``apb_rst_n`` (81,84) the same                              4      45      port ``apb_rst_n``
``set_max_delay`` ``apb_clk`` to ``clk`` (89, 91)   handshake crossings, one period       36     36      registers of ``apb_clk``
``set_false_path -hold`` ``apb_clk`` to ``clk``     the same                              36     36      registers of ``apb_clk``
(90, 92)
``set_max_delay`` ``clk`` to ``apb_clk`` (91, 93)   handshake crossings, one period       35     35      registers of ``clk``
``set_false_path -hold`` ``clk`` to ``apb_clk``     the same                              35     35      registers of ``clk``
(92, 94)
=================================================== ===================================== ====== ======= ===========================

The endpoints break down as follows.

* ``scan_en``: the SE pins of 3,290 scan flops (3,245 in ``clk``, 45 in
  ``apb_clk``) and the eight partitions' ``scan_en`` pins, in both modes.
  Their only paths start at the port itself.
* ``rst_n`` in func: the asynchronous reset pins of the two synchronizer
  stages, ``slice_rst_q``, ``ready_en_q`` and the three ready flops (7), the
  D pins of 611 ``clk`` registers and the partitions' ``rst_n`` pins (8), the
  D pin of the core-ready synchronizer in ``apb_clk`` (1), and three inner
  pins of the test-mode bypass gates (3). In shift the same, without the three
  inner pins.
* ``apb_rst_n``: the reset pins of its synchronizer and of ``apb_pready`` and
  one bypass gate pin in func; in shift also the D pins of the 42 ``apb_clk``
  registers that it resets through the bypass.
* ``test_mode``: the same 611 D pins and eight ``rst_n`` pins, the 43
  ``apb_clk`` D pins behind the APB reset's bypass, and the partitions'
  ``test_mode`` pins.
* The crossings: ``u_counters.cnt_snapshot`` (32), ``cfg_count_en``,
  ``cfg_orf_alloc`` and the first stages of the ``cfg_req`` and ``cnt_req``
  synchronizers into ``clk``; ``u_apb.apb_prdata`` (32) and the first stages
  of the ``cfg_ack``, ``cnt_ack`` and core-ready synchronizers into
  ``apb_clk``.

The functional mode has 12,916 endpoints timed for setup and 12,897 for hold,
and 4,018 endpoints under some exception. Of those, 3,298 are the SE pins and
the partitions' ``scan_en`` pins, which the constant leaves untimed.
The sign-off run of ``eco-final`` reported 2,896 excepted endpoints. The
sixteen path exceptions here cover 1,410 endpoints in func and 1,486 in
shift, counted once for each exception, which gives the same 2,896.

In func, ``rst_n`` reaches the 611 D pins because the synthesized bypass
multiplexer is an ``OA222`` with a consensus term,
``(!test_mode + rst_n)(test_mode + sync)(rst_n + sync)``. With ``test_mode``
at 0 its output is the synchronized reset, but the timer's constants leave
the arc from the consensus input enabled, so the paths stay timed under the
850 ps bound. They are false in this mode.

3. Datapath paths
=================

No path exception covers a path from a ``clk`` register to a ``clk``
register, in either mode. Every path that the reset exceptions cover starts
at ``rst_n`` or ``apb_rst_n``, and every path that the clock pairs cover
starts in one clock and ends in the other.

Each covered endpoint in ``clk`` still has its worst ``clk`` to ``clk`` setup
path timed as an ordinary check one period long, where it has one. The
endpoints without such a path (the seven reset pins, the two synchronizer
first stages, the SE pins and the partitions' ``scan_en`` and ``test_mode``
pins) have no ``clk`` register in their enabled fan-in.

.. code-block:: text

   === galjoen_rf.func.sdc:78 set_max_delay 850 -ignore_clock_latency -from [get_ports rst_n]
   endpoints of clk               626
   clk endpoints at the period    619
   worst of their setup slack     30.91 ps into u_issue.head_instr[60]$_DFFE_PP_/D
   === galjoen_rf.func.sdc:89 set_max_delay 850 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
   endpoints of clk               36
   clk endpoints at the period    34
   worst of their setup slack     258.15 ps into u_counters.cnt_snapshot[12]$_DFFE_PP_/D

The one exception that removes ``clk`` to ``clk`` paths is ``test_mode`` at 1
in shift: it takes the synchronized reset's leg of the bypass gates away from
619 endpoints (619 startpoint and endpoint pairs, from
``u_rst_sync.sync_q``, ``slice_rst_q`` and ``ready_en_q``). The judge accepts
these only because each of the 619 endpoints is timed at 850 ps in func,
where that leg is live:

.. code-block:: text

   NOTE 619 clk-to-clk startpoint and endpoint pairs under galjoen_rf.shift.sdc:20
        set_case_analysis 1 [get_ports test_mode] are removed in shift only; all 619
        endpoints are timed at 850 in func
   EXCEPTIONS PASS

4. Bad inputs
=============

``make exceptions-mutant`` appends a false path between two ``clk``
registers to a copy of the functional constraints, through the D pin of
``u_counters.issued_q``. The session ran and the judge failed for that path.
The same endpoint also shows as having ``clk`` registers in its fan-in and no
timed path from them, under every exception that covers it:

.. code-block:: text

   FAIL 1 clk endpoints under galjoen_rf.func.sdc:78 set_max_delay 850 -ignore_clock_latency
        -from [get_ports rst_n] in func have clk registers in their fan-in and no timed path from them
   FAIL clk-to-clk paths inside: 3 pairs under galjoen_rf.func.sdc:118 set_false_path -from
        [get_clocks clk] -to [get_clocks clk] -through [get_pins {u_counters.issued_q*/D}] in func
   EXCEPTIONS FAIL

The following were run once by hand, each from a copy outside the
repository, and each failed as it should:

* ``set_multicycle_path 2 -setup`` and ``1 -hold`` from ``u_issue.ev_issued``
  to ``u_counters.issued_q``: one pair inside each, judge failed.
* The same false path into ``u_issue.head_valid``, whose fan-in has more
  reconvergent paths: 200 paths to the one endpoint, the cap, and the judge
  failed on the cap as well.
* The real constraints with a cap of 20 paths an endpoint: failed on the 32
  ``cnt_snapshot`` endpoints, which have 1,224 paths among them.
* A parasitics file that does not exist: the session stopped with ``missing
  design file`` and the judge failed, finding no table.
* The narrowed constraints of section 5 without ``u_apb.cfg_data`` in the
  list: the two CTRL crossings were timed as synchronous paths, with a hold
  slack of -363.36 ps, and the judge failed on both.

5. Narrowing
============

The run found no path between the clocks beyond the crossings listed in the
top's sign-off configuration and in the specification, sections 7 and 8.1:
the two requests and the two acknowledges into their synchronizers, the CTRL
value into ``cfg_count_en`` and ``cfg_orf_alloc``, the counter index into the
snapshot (1,224 paths into 32 endpoints), the snapshot into ``apb_prdata``,
and ``ready_en_q`` into the core-ready synchronizer. The clock pairs cover
nothing more today, but they would bound any new crossing without a record.
The ``rst_n`` pair of the functional mode covers 619 endpoints that its reason
does not name.

The change below, proposed and not applied, names the crossing registers and
keeps the functional ``rst_n`` bound on the registers that the reason names.
It was run from copies of both constraint files:

.. code-block:: diff

   --- constraints/galjoen_rf.func.sdc
   +++ constraints/galjoen_rf.func.sdc (proposed)
   @@ -73,23 +73,34 @@
    # =============================================================================
    # Resets
    # =============================================================================
   +set reset_release [get_cells {u_rst_sync.sync_q* slice_rst_q* ready_en_q* u_issue.iss_ready* u_result.res_ready* u_load.ld_ready*}]
   +
    # The resets are asynchronous to both clocks. Their assertion reaches the reset
    # synchronizers and the ready flops directly, so only a bound on the wire is kept.
   -set_max_delay 850 -ignore_clock_latency -from [get_ports rst_n]
   -set_false_path -hold -from [get_ports rst_n]
   +# rst_n also reaches the registers' reset gates through the test-mode bypass,
   +# which test_mode = 0 holds closed, so those paths are left untimed.
   +set_max_delay 850 -ignore_clock_latency -from [get_ports rst_n] -to $reset_release
   +set_false_path -hold -from [get_ports rst_n] -to $reset_release
    set_max_delay 850 -ignore_clock_latency -from [get_ports apb_rst_n]
    set_false_path -hold -from [get_ports apb_rst_n]
    
    # =============================================================================
    # Clock domain crossings
    # =============================================================================
   +set apb_sources  [get_cells {u_apb.cfg_req* u_apb.cnt_req* u_apb.cfg_data* u_apb.cnt_index*}]
   +set core_targets [get_cells {u_counters.u_sync_cfg_req.sync_q* u_counters.u_sync_cnt_req.sync_q* u_counters.cfg_count_en* u_counters.cfg_orf_alloc* u_counters.cnt_snapshot*}]
   +set core_sources [get_cells {u_counters.cfg_ack* u_counters.cnt_ack* ready_en_q* u_counters.cnt_snapshot*}]
   +set apb_targets  [get_cells {u_apb.u_sync_cfg_ack.sync_q* u_apb.u_sync_cnt_ack.sync_q* u_apb.u_sync_core_ready.sync_q* u_apb.apb_prdata*}]
   +
    # CTRL, the counter read and the core's reset state cross through two-flop
    # synchronizers, and the data they qualify is held stable by the handshake, so
    # each crossing only needs to arrive within one period of the faster clock.
   -set_max_delay 850 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
   -set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
   -set_max_delay 850 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
   -set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
   +# A crossing outside these lists is timed as a synchronous path, so it shows
   +# in the timing reports instead of being bounded.
   +set_max_delay 850 -ignore_clock_latency -from $apb_sources -to $core_targets
   +set_false_path -hold -from $apb_sources -to $core_targets
   +set_max_delay 850 -ignore_clock_latency -from $core_sources -to $apb_targets
   +set_false_path -hold -from $core_sources -to $apb_targets
    
    # =============================================================================
    # Scan ports

   --- constraints/galjoen_rf.shift.sdc
   +++ constraints/galjoen_rf.shift.sdc (proposed)
   @@ -86,9 +86,16 @@
    # =============================================================================
    # Clock domain crossings
    # =============================================================================
   +set apb_sources  [get_cells {u_apb.cfg_req* u_apb.cnt_req* u_apb.cfg_data* u_apb.cnt_index*}]
   +set core_targets [get_cells {u_counters.u_sync_cfg_req.sync_q* u_counters.u_sync_cnt_req.sync_q* u_counters.cfg_count_en* u_counters.cfg_orf_alloc* u_counters.cnt_snapshot*}]
   +set core_sources [get_cells {u_counters.cfg_ack* u_counters.cnt_ack* ready_en_q* u_counters.cnt_snapshot*}]
   +set apb_targets  [get_cells {u_apb.u_sync_cfg_ack.sync_q* u_apb.u_sync_cnt_ack.sync_q* u_apb.u_sync_core_ready.sync_q* u_apb.apb_prdata*}]
   +
    # The two clocks come from separate tester channels and no chain crosses
    # between them. The synchronizer paths keep a bound of one shift period.
   -set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
   -set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
   -set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
   -set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
   +# A crossing outside these lists is timed as a synchronous path, so it shows
   +# in the timing reports instead of being bounded.
   +set_max_delay 10000 -ignore_clock_latency -from $apb_sources -to $core_targets
   +set_false_path -hold -from $apb_sources -to $core_targets
   +set_max_delay 10000 -ignore_clock_latency -from $core_sources -to $apb_targets
   +set_false_path -hold -from $core_sources -to $apb_targets

The shift mode's resets are left as they are, since there ``test_mode`` at 1
makes the bypass the reset path that the comment describes.

The table below gives the counts before and after, from the same session on
the original and on the copied constraints.

======================================== ============== ==============
Figure                                   Before         After
======================================== ============== ==============
``rst_n`` pair, func, endpoints          630            11
``rst_n`` pair, shift, endpoints         627            627
``apb_clk`` to ``clk`` pair, endpoints   36 (both)      36 (both)
``clk`` to ``apb_clk`` pair, endpoints   35 (both)      35 (both)
crossing endpoints outside an exception  0              0
path exceptions' endpoints, func         1,410          172
path exceptions' endpoints, shift        1,486          1,486
endpoints timed for setup, func          12,916         12,913
setup slack, func                        +27.40 ps      +27.40 ps
hold slack, func                         +27.06 ps      +27.06 ps
unconstrained endpoints                  0              0
judge                                    PASS           PASS
======================================== ============== ==============

The 11 endpoints are the seven reset pins and the D pins of ``slice_rst_q``
and the three ready flops. The three endpoints that leave the setup count are
the inner bypass gate pins, which were endpoints only of the ``rst_n`` bound.
The cell names match the synthesized netlist of the same build as well as
the routed one.

6. Run times
============

On four threads, ``make exceptions`` took 27 to 31 s over three runs for
both modes (one session of 12 to 15 s each, and the judge), and ``make
exceptions-mutant`` 14 to 16 s.

7. Not run or open
==================

* Only the SS corner was timed. The endpoints covered follow from the
  netlist and the constraints, but the slack figures are SS only.
* The partitions are timed through their Liberty view, so paths inside them
  are not seen. The partition's own four exceptions are not covered here.
* A cell arc or check counts as cut by a constant only when no path runs
  through that pin pair with the constant set. The SI checks under
  ``scan_en`` at 0 and the D checks under ``scan_en`` at 1, of which the
  timer disables some conditional arcs and keeps others, count as kept.
* The shift mode's removed pairs are compared with the functional mode by
  endpoint, not pair by pair.
* The proposal has not been through the sign-off command. Its ``constrained``
  check asks asynchronous inputs to keep a bound, and the ``rst_n`` change
  leaves the 619 bypass paths of the functional mode untimed. The ``sdc``,
  ``constrained`` and ``exceptions`` checks should run on it before it is
  applied. Whether synthesis finds the cell names in the RTL was not checked.
* ``exceptions`` is not among the checks of ``make targets``. It runs in CI
  and in ``make signoff`` as a step of its own.

7. Final build
==============

``make exceptions`` ran again on the routed top of run ``outline-final``
(596.160 x 235.440 um, RTL of 3722b9b) and passed. The counts below are its
table. No path exception covers a clk-to-clk path in either mode, and the
622 clk-to-clk pairs that ``test_mode`` at 1 removes in the shift mode all
end at endpoints that the functional mode times at 850 ps.

============================================ ===== ========= =============================================
Exception                                    Mode  Endpoints Startpoints
============================================ ===== ========= =============================================
``set_case_analysis 0 scan_en``              func  3,301     port ``scan_en``
``set_case_analysis 0 test_mode``            func  673       ports ``test_mode``, ``rst_n``, ``apb_rst_n``
max delay and hold false path, ``rst_n``     func  633       port ``rst_n``
max delay and hold false path, ``apb_rst_n`` func  4         port ``apb_rst_n``
``apb_clk`` to ``clk`` pair                  func  36        registers of ``apb_clk``
``clk`` to ``apb_clk`` pair                  func  35        registers of ``clk``
``set_case_analysis 1 scan_en``              shift 3,301     port ``scan_en``
``set_case_analysis 1 test_mode``            shift 673       port ``test_mode``, registers of both clocks
max delay and hold false path, ``rst_n``     shift 630       port ``rst_n``
max delay and hold false path, ``apb_rst_n`` shift 45        port ``apb_rst_n``
``apb_clk`` to ``clk`` pair                  shift 36        registers of ``apb_clk``
``clk`` to ``apb_clk`` pair                  shift 35        registers of ``clk``
============================================ ===== ========= =============================================

The clock-to-clock pairs cover exactly the 36 and 35 endpoints of the
crossings that the sign-off configuration lists, so they were left as they
are. The reset exceptions cover the bypass paths that synthesis merged into
the registers' reset gates. Narrowing them would leave those paths without a
bound, which the sign-off command's constraint check does not allow, so they
were left as well.
