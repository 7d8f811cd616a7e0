.. ============================================================================
.. integration.rst
.. Notes for placing Galjoen-RF in the chip
.. ============================================================================

==============================
Galjoen-RF integration notes
==============================

1. Design
=========

Galjoen-RF is delivered as a hard block with the issue, result control, APB
and test pins on its west edge, the load write-back on its east edge, the
lane buses on its north and south edges and ``clk`` at its south-west corner (the specification, section 9.2). Its ports
and their behaviour are given in the interface document, and its port
budgets in the specification, section 11.1.

2. Clock latency
================

The port budgets count from the block's mean clock arrival, which at the slow
corner lies between the shortest and the longest insertion delay from the
``clk`` pin, 500.9 ps and 596.1 ps in flat timing of run ``release-1.1``
(the specification, section 10.3). The
chip's registers that drive or capture the block's ``clk`` ports must
therefore be clocked with a similar latency from the same clock source, so
that their edge falls within 20 ps of the block's mean arrival at every
corner.

An offset beyond this window comes out of the chip's side of the budget. A
launching register that is late, or a capturing register that is early,
loses the difference from its share of the period. A launching register that
is early, or a capturing register that is late, loses the difference from its
hold margin and must be padded on the chip's side, because the block's ports
are closed against a minimum external delay of 0 ps from the mean arrival.

The lane buses leave the block at the partitions' pins on the north and south
edges, so the chip's registers for ``res_data`` and ``opd_src0..2`` should
stand near those edges. The APB ports follow the same rule in ``apb_clk``,
whose budget leaves ample room.

3. Resets
=========

Both resets are asserted asynchronously and released synchronously inside the
block, so the chip can drive them from any clean source. Both clocks must run
while either reset is asserted, for at least the lengths given in the
interface document, section 8.2, and either may stop outside a reset
(section 8.1 there). The order of release is free.

The block follows each release on its own. After ``rst_n`` the ready outputs
rise three edges after the block's synchronized reset, and the chip must wait
for them rather than count edges. After ``apb_rst_n`` an APB master may start
at once: an access set up in the first two ``apb_clk`` cycles after the
release waits until the APB logic leaves reset at the third edge, as the
interface document lists in section 8.4. After either reset the APB side sends CTRL
to the core again, so software that wrote CTRL before a core reset does not
need to write it again. A counter read that meets a core reset ends with
``apb_pslverr`` and can be repeated. A reset of one domain alone
leaves the other running, but the core takes CTRL's reset value from the
resend that ends an APB reset.

4. Port budgets
===============

Every ``clk`` interface of the block has a fixed share of the 850 ps period
(the specification, section 11.1). Every ready output comes straight from a
register, and its output budget is that of its interface. The chip must meet
these budgets at the slow corner with its own registers clocked as in
section 2, and must not add logic between the block's lane pins and its own
registers beyond what the budgets allow. The resets need only their wire
bounded.

5. Power
========

The block's supply pins are its VDD and VSS straps on M9, which run from edge
to edge at the width, pitch and offset of the specification, section 9.3
(1.600 um wide at 10.800 um, VDD and VSS 1.000 um apart, the first 5.400 um
from the west edge), above straps of the same form on M8. The chip's grid
must continue these straps at the same pitch and offset. The block's static drop budget (the specification, section 11.3) counts
from its M9 straps, so the chip's drop down to them is outside it and must be budgeted
separately. M8 and M9 carry the block's grid and no signal, and the kit has
no higher routing layer, so no signal of the chip crosses the block.

The static drop of run ``release-1.1`` is given below. It was computed with
every M9 strap held at the supply (ideal sources along the straps), not at
the chip's bumps, so the chip's own drop to the straps adds to it.

========= ========= ========= =========
Rail      Partition Top       Sum
========= ========= ========= =========
VDD       0.37%     1.73%     2.10%
VSS       0.31%     1.68%     1.99%
========= ========= ========= =========

The register file macros are counted at 5.47 mW each, their Liberty power
plus the 3.5 mW assumed for an SRAM macro (the specification, section
12.5). The block's average power and energy per issued instruction are given in the
specification, section 12. On run ``release-1.1`` the block drew 439.0 mW
at TT on the sustained workload (449.0 mW at release 1.0), 423.5 pJ per
issued instruction (437.1 pJ), of which the SRAM macros took 331.6 pJ. A
chip's budget should scale the energy per instruction by its issue rate, and
the macros' share by its main-file reads an instruction (the specification,
section 12.4). These figures rest on the macro's typical-only Liberty and the
assumed 3.5 mW, and are estimates. The block's clock gates are all opened by
``test_mode``, so in the test modes every register is clocked on every edge
and the block draws more than these figures.

6. Scan and modes
=================

The block has two modes. In the functional mode ``scan_en`` and ``test_mode``
must be held at 0, ``scan_in`` can be tied to 0 and ``scan_out`` left
unconnected. In the shift mode both are 1 and both clocks run at 10 ns, with
the ports timed as in the specification, section 11.1.

The block has 36 chains, listed below, each inside one clock domain, so the
chip needs no lockup latch at the block's chain ports.

=========== ============= ====================================================
Chains      Clock         Flops
=========== ============= ====================================================
0 to 2      ``clk``       the spine's ``clk`` flops
3           ``apb_clk``   the spine's ``apb_clk`` flops
4p+c+4      ``clk``       chain c of partition p, for p = 0 to 7 and c = 0 to 3
=========== ============= ====================================================

The synchronizers and the asynchronously cleared ready flops are on no chain.
Each chain's ``scan_out`` port is driven by a buffer of its own beside the
chain's last flop. The partition's chains are ordered again once its clock
tree is built, so their order follows the clock arrival as much as the
location (the specification, section 8.3). The order of every flop is
written by the layout flow to ``build/LEVEL/reports/scan_order.txt`` and the
chain lengths to ``scan_chains.txt`` beside it.
On run ``release-1.0-3`` the scan shift simulation (``make scan-sim-LEVEL``)
shifted a pattern through every chain of both routed netlists, and the
four-state reset check (``make xcheck-LEVEL``) found no control output
unknown after reset.
``test_mode`` bypasses the reset synchronizers, so the resets reach the flops
directly, and it turns on every clock gate. The chip must hold both resets
still while the chains shift.

7. Hand-off views
=================

``make views`` writes every view below from the final database of each level,
under ``build/LEVEL/handoff/``, and ``make check-flat-timing`` writes the flat
timing reports beside the top's views. Each is built from the committed files
alone. The figures in this section come from run ``release-1.0-3``
(``runs/2026-12-25-release-3.rst``).

================================ ============================== =========================================
File                             Contents                       Use and limits
================================ ============================== =========================================
``LEVEL.gds``                    layout, merged with the kit's  the top holds the eight partitions and
                                 cells                          the kit's cells. The register file
                                                                macro's cell is empty, since the kit
                                                                gives it no layout, and the chip's
                                                                merge must supply it. The vias onto
                                                                the macro's M4 supply pins have M4
                                                                plates inside the pins (0.120 x
                                                                0.024 um), which keep the kit's
                                                                rules without the macro; the pins
                                                                themselves are 0.096 um high, which
                                                                the kit's rule M4.W.3 flags where a
                                                                layout of the macro draws them
``LEVEL.lef``                    abstract                       pins, the supply straps as ``VDD`` and
                                                                ``VSS`` pins (the partition's on M6,
                                                                the top's up to M9), and an obstruction
                                                                over the whole die on every routing
                                                                layer up to the level's top signal
                                                                layer, as the top's sign-off reads it
``LEVEL_{ss,tt,ff}.lib``         timing view a corner           written in a session of its own each,
                                                                from the routed database and its
                                                                extracted wires, without a driving
                                                                cell on the inputs. The partition's
                                                                views carry the guard bands of the
                                                                specification, section 11.2, with
                                                                which they read at least 0.8 ps
                                                                less slack than flat timing on the
                                                                partition's port paths on run
                                                                ``release-1.0-3``. The top's views
                                                                carry the guard bands of its own
                                                                check against flat timing, below.
                                                                Paths through the register file
                                                                macro rest on its typical view,
                                                                derated by 10%
``LEVEL.v``                      routed netlist                 for equivalence and gate-level runs
``LEVEL_{ss,tt,ff}.spef``        extracted wires                the kit's extraction rules hold one
                                                                process corner, so the three files are
                                                                one extraction
``LEVEL.{func,shift}.sdc``       constraints a mode             every value resolved, no file sourced.
                                                                The partition's are its port budgets,
                                                                derived in the specification, section
                                                                11.2
``flat_timing/``                 flat timing of both levels     under the top's folder, the reports
                                                                and figures at SS and FF in both
                                                                modes, and ``flat_timing.txt``, the
                                                                targets against them
================================ ============================== =========================================

``make top-view-vs-flat`` times a harness of registers around the top at SS
and FF, once on the top's views and once on both routed netlists with their
extracted wires, and fails where a view reads more slack than flat timing
(``runs/2026-12-25-top-view.rst``). Flat timing adds delay for APB address
bits that switch together at one gate of the decode, which a view cannot
hold, and each view lumps its pins' wires and the clock wire into pin loads.
The top's views therefore carry the guard bands listed below in ps, with
which every port class reads less slack than flat timing at SS and FF. The
TT view takes the SS bands. The APB bands ask the chip to hold the APB
inputs 43 ps (SS) longer after ``apb_clk`` than the unguarded view did, and
were set on the layout of release 1.1, on which flat timing read the
unguarded views up to 41.5 ps optimistic on that hold.

=============================== ======== ======== ===============================
Tables                          SS, TT   FF       Cause
=============================== ======== ======== ===============================
``apb_p*`` inputs, setup        +31      +14      inputs switching together
``apb_p*`` inputs, hold         +43      +22      inputs switching together
every input, hold               +1       +1       input wire lumped into the pin
every input, setup              +3       +2       clock wire lumped into the pin
every output, early arc         -4       -2       clock wire lumped into the
                                                  pin, output arcs
=============================== ======== ======== ===============================

The H-tree is built by ``flow/galjoen_rf/clock.tcl``, which finds the
partitions, the spine rows and the corner pin by query. On a changed
floorplan it is run again with ``make clock-galjoen_rf``, and the later
stages follow with ``make final-galjoen_rf``. The script places the trunk
from the corner pin along the west edge to the spine, the H-tree to the four
column centres and a tap at each partition's pin, and then builds the
spine's own trees, gives the spine's clock gates (the load buffer's lanes and
the event counters) a gate tap of their own beside their column's spine tap,
and adds delay buffers ahead of each spine and gate tap until its
latest register sees the edge 7 ps ahead of the partitions' latest, which it
reads from the partition's slow view. It stops if it does not find four columns of
partitions.

8. Release 1.2
==============

Release 1.2 is the load-rate ECO of release 1.1. Its hand-off views are built
by ``make eco-views`` under ``build/load_rate/LEVEL/handoff/``, with the same
files, names and ports as release 1.1's. The points below change for an
integrator.

* The load path takes one load a cycle. ``ld_ready`` is 0 while the load
  buffer stays full, while three loads can be pending after the next edge,
  and for one cycle when the instruction at the head of the issue buffer
  names the oldest pending load's register (the specification, section
  13.2).
* A ``grf_slice`` used without this top must write every load that it
  captures, once and in order, before its next reset, since its two load
  registers are filled and written in turn (the specification, section
  13.1). After a scan shift the core is reset before functional use.
* The partition's views take 7 ps on the operands' hold at SS in place of
  5 ps (``flow/grf_slice/load_eco_views.guard``).
* The port budgets, clock latencies, supply pins, outline and pins are those
  of release 1.1.
