# Galjoen-RF

Galjoen-RF is the operand register file of one GPU sub-core, built in ASAP7 for
a clock of 850 ps (1.18 GHz). It holds 16 resident warps of 32 registers of 32
lanes (64 KB in 64 SRAM macros), with a last-result file and an operand file in
flops for the active warps in front of the banked main file. It accepts one
decoded instruction a cycle and delivers three 1,024-bit operands four cycles
later, and takes back one ALU result a cycle and masked load write-backs. The
top level `galjoen_rf` holds the spine (tags, source choice, bank arbitration,
victims, load buffer, APB registers and counters) and eight copies of the
hardened four-lane partition `grf_slice`.

![Top level, final layout](doc/images/galjoen_rf_final.png)

The routed top level, drawn without its grid, its signal wires and the layers
above M7: two rows of four partitions about the spine, lane strips along the
north and south edges, and the clock's trunk from the south-west corner pin
along the spine to the eight partition taps and the spine's own trees. The
partition's final layout is drawn the same way in
`doc/images/grf_slice_final.png`.

## Status

Release 1.5 takes back the top's own power that release 1.4's rebuild had
added, with no change of function, RTL, partition or target (specification
section 16). Release 1.4 built the top again for its trunk layers and reset
bypass cells, and its own logic then drew 10.31 mW on the frozen top and
10.23 mW on the ECO'd top, where release 1.3's drew 10.02 and 10.01 mW. The
power reports of the two release runs put the rise in two groups of inserted
cells (`runs/2026-12-27-top-power.rst`):

- The setup repair before detailed routing sized every cell for slack and
  area although no end failed, and put larger buffers on the load data
  buses. It now changes the cells of failing paths alone.
- The top ECO's hold floor of 10.7 ps, sized on a trial layout, kept more
  hold than sign-off's 3 ps aim on the partitions' result inputs (777 hold
  cells there, release 1.3: 166). The floor is now 8.5 ps.

The top's own logic now draws 10.01 mW on the frozen top and 9.93 mW on the
ECO'd top, so the block draws 438.95 mW and 441.41 mW, against release 1.3's
438.96 and 441.48 mW. Both power goals stay open.

Release 1.2 took one load a cycle, where release 1.1 took
one every two cycles, as an ECO on the frozen routed databases: the frozen
RTL, layout scripts and sign-off configurations still build and judge those
databases, the change is a patch (`eco/load_rate.patch`) that make applies to
a copy of the RTL, and a script on each level's routed database adds the
ECO's cells (`make eco`, specification section 13). Each partition has a
second load register, filled and written in turn by two pointers, and the
spine keeps at most three loads pending with a ready computed from
registers. No port, partition pin, macro, outline or target changed. The
locked testbench's load-stream run takes 32 loads in 32 cycles (release 1.1:
52).

The release 1.5 runs (`runs/2026-12-27-release-1.5.rst`) built the working
folder at the layout files of commit b992680 from release 1.4's databases:
the top from its global route on, the load-rate ECO on it and the hand-off
views. The
partition's databases and views came out byte for byte as in release 1.4,
and `signoff run --record` judged all four configurations in that folder,
with the specification's locked files beside it. The frozen configurations
read SIGNOFF OPEN at both levels, on their power goals and the top's levels
check as before. The ECO's configurations read **SIGNOFF OPEN** at both
levels (partition 24 checks passed, top 28), on items that
`signoff/pending` lists, so the design is not signed off at release 1.5. At
the partition the locked testbench's directed and retention runs fail, and
with them its gate-level runs, coverage and mutants: both runs capture a
load that they never write, which release 1.1's single load register
allowed and two registers filled in turn cannot serve (specification section
13.1, `doc/design_review.rst` row 33). Both power goals stay open, at
53.93 mW and 441.41 mW. The function configuration of the shipping partition
gives SIGNOFF PARTIAL with its four checks passed (run `release-1.4`, on the
same partition). The ECO's own goals are met, and so is every own target of
the table below on the ECO'd layouts. The ECO's cells on the final layouts
are drawn in `doc/images/grf_slice_load_rate_eco.png` and
`doc/images/galjoen_rf_load_rate_eco.png`.

The figures below come from the release 1.5 runs, and release 1.4's from run
`release-1.4`, unless a row says otherwise. Sign-off figures are the
`signoff` command's; flat timing, the cell mix, the clock figures, the
trunk's layers, the summed drop, the floorplan figures, the views against
flat timing, the operand energy and the exception record are the project's
own checks, run on the ECO'd levels (`make eco-targets`, `make
eco-abstract-vs-flat`, `make eco-top-view-vs-flat`, `make eco-energy`, `make
eco-exceptions`, `make eco-clock-report-LEVEL`, `make
eco-clock-layers-galjoen_rf`) and on the frozen levels (the same without
`eco-`, and `make check-floorplan-LEVEL`, whose placement the ECO keeps).

| Target (the specification's) | Limit | Release 1.5 | Release 1.4 | Source |
|---|---|---|---|---|
| Load stream, 32 loads (ECO goal) | 34 cycles | **32 cycles** | 32 cycles | bench `+test=load_rate`, sign-off |
| Cells added by the ECO (ECO goal) | 1,099 partition, 352 top, as derived for release 1.3 | 986 partition, 100 top | 986, 94 | sign-off `frozen` |
| Operand power, partition (goal) | 53.0 mW | **53.93 mW, open** | 53.93 mW | sign-off, grf_slice_load_rate |
| Operand power, block (goal) | 437.0 mW | **441.41 mW, open** (top's own 9.93 mW; frozen block 438.95 mW, top's own 10.01 mW) | 441.71 mW (10.23 mW; frozen 439.24 mW, 10.31 mW) | sign-off, galjoen_rf_load_rate and galjoen_rf |
| Operand energy (a line item, no limit) | -- | 425.8 pJ an issued instruction, estimate | 426.3 pJ | `make eco-energy` |
| Outline, top die aspect | 2.4 to 2.6 | 2.53 (596.160 x 235.440 um), frozen | same | sign-off `frozen` |
| Die area, partition | 12,700 um2 | 12,233 um2 | same | sign-off |
| Die area, top | 143,000 um2 | 140,360 um2 | same | sign-off |
| Clock period, partition | 850 ps | setup +6.5 ps, hold +3.6 ps | same | sign-off |
| Clock period, top | 850 ps | setup +1.7 ps, hold +5.0 ps, partitions by their views (frozen top +4.2, +4.7 ps) | +5.2, +4.8 ps (frozen +2.0, +3.8 ps) | sign-off |
| Flat timing, both levels | >= 0 ps | setup +5.4 ps at SS; hold +29.0 SS / +10.2 FF, both modes | +5.5 ps; +38.4 / +10.8 ps | `make eco-targets` |
| Insertion delay from the corner pin | 650 ps | 597.6 ps at SS | 598.2 ps | flat timing |
| Skew | 120 ps | 96.3 ps | 96.7 ps | flat timing |
| Partition taps within | 20 ps | 6.1 ps | 6.4 ps | flat timing |
| Corner pin to a tap, partition tree (own split) | 390 ps, 260 ps | 360.6 ps, 237.2 ps at SS | 361.3, 237.2 ps | flat timing |
| Clock trunk and H-tree on M6-M7 | every net from the corner pin to the taps | 904.2 um on M6, 351.5 um on M7, no wire off them beyond pin access | 904.2, 351.1 um, none off them | `make eco-clock-layers-galjoen_rf` |
| Port-path registers from the mean clock arrival | 42.5 ps | 39.5 ps top, 38.9 ps partition, at SS on the final databases | 39.5, 38.9 ps | `make eco-clock-report-LEVEL` |
| Clock-pin slew at TT | 60 ps | 30.5 ps top, 44.9 ps partition | 30.5, 44.9 ps | `make eco-clock-report-LEVEL` |
| Hold cells (repair buffers and every hold round's delay cells) | < 7% of cell area | 5.52% flat (4.34% partition, 19.0% top alone) | 5.54% (4.34%, 19.0%) | `make eco-targets` |
| SLVT share | 35% | 1.54% flat | 2.27% | `make eco-targets` |
| Partition utilization | 63% | 62.8% placed, frozen; 67% of the core with the ECO's cells at the end | same | floorplan check, routed report |
| Plain channels | 12 um | 0 um between partitions; 6.48 um lane strips, frozen | same | floorplan check |
| Static IR drop, per rail | 3% | 0.37% + 1.74% = 2.11% (VDD); 0.31% + 1.69% = 2.00% (VSS) | 2.11% (VDD); 2.00% (VSS) | sign-off ir, `make eco-targets` |
| Router DRC | 0 | 0 at both levels | same | flow |
| Layout DRC | no rule beyond a stock block's | none at either level | none at either level | sign-off drc |
| Partition views against flat timing | no view slack above flat | every row pessimistic, by 0.64 ps at least (the operands' hold at FF) | by 0.92 ps at least | `make eco-abstract-vs-flat` |
| Top's views against flat timing | no view slack above flat | every port class pessimistic at SS and FF, by 0.20 ps at least (APB outputs' setup at SS and FF) | by 0.15 ps at least | `make eco-top-view-vs-flat` |
| Reader wait in T | 18 T cycles | 16 worst in the load-stream run | same | bench `+test=load_rate,reader_wait` |
| First APB access after `apb_rst_n` | specification section 8.2 | 2, 1, 0 wait cycles for a setup at E0, E1, E2 and later, at eight release phases | same | load-rate bench `+test=apb_reset_waits` |
| Timing exceptions on clk-to-clk paths | none | none; 4,110 endpoints under exceptions in `func`, each listed | none; 4,110 | `make eco-exceptions` |
| Bounds on the raw resets, `func` | the registers that their reason names | 7 endpoints under the `rst_n` bound, 3 under `apb_rst_n`'s | same | `make exceptions` |
| Crossings from `rst_n` | each listed with the registers that it reaches | 11 of 11 entries passed, none open-ended | same | sign-off `crossings` |
| Issue rate, conflict-free | 100% | 100% | same | bench `+test=workload` |
| Issue to operands | 7 cycles | 4 cycles | same | bench `+test=pipeline` |
| Cells, eight partitions and the top | about 189,000 planned; limits 44,000 a partition and 27,000 at the top, twice the planned counts | 186,606 synthesized from the patched RTL (21,937 a partition, 11,110 at the top), 265,241 placed and routed | 186,606; 265,411 | sign-off, `make eco-targets` |

The power and energy figures rest on the register-file macro's typical-only
Liberty and the 3.5 mW that the sign-off adds to each macro, so they are
estimates. For a chip's power budget the energy per issued instruction of the
specification, section 12.4, is the figure to scale by the chip's issue rate,
not the average power, which adds the partitions at their bench's 0.90
instructions a cycle to the top at its bench's 0.50. The partitions' part of
it comes from the partition bench, which serves 43% of its operands from the
caches and reads the main file 1.14 times an instruction; the top's bench
reads it 2.06 times, so for traffic like the top's the macros' share, about
four fifths of the total, should be scaled by the chip's main-file reads an
instruction.

The top's own placement, whose cells the overview above is too coarse to
draw, is shown in `doc/images/galjoen_rf_spine_west.png` and
`doc/images/galjoen_rf_spine_east.png`: the tag, issue and APB logic at the
west end, the load buffer at the east end, and the repair and hold buffers
along the buses between them.

Open items and known weaknesses:

- The locked partition testbench's directed and retention runs fail on the
  ECO'd partition, and with them its gate-level runs, coverage and mutants in
  the partition's ECO configuration: both runs capture loads that they never
  write. Two load registers filled and written in turn need every capture to
  be written once and in order (specification, section 13.1); the spine keeps
  that rule, and the top's runs and the load-rate testbenches pass. A top-only
  change that kept the partition as it was, a third 1,065-bit entry in the
  load buffer, overflowed the routing at the spine's east end
  (`runs/2026-12-26-load-rate-eco.rst`). The configuration
  `grf_slice_load_rate_function` judges the patched partition's coverage and
  mutants with the runs that pass.
- The power goals of both levels, now 53.93 mW and 441.41 mW (frozen levels
  53.62 mW and 438.95 mW): the ECO's second register, its gate and leaves
  and its repair's 667 hold cells add 0.31 mW a partition, and the top's own
  logic draws 9.93 mW (frozen 10.01 mW) against its 13.0 mW share. Three
  attempts of release 1.1 are recorded.
- The load-rate testbench's APB reset run checks the one wait cycle that
  release 1.2's specification gave to an access set up in the synchronized
  APB reset, and finds two for a setup at the first edge after the release.
  The specification now gives that count (section 8.2), which the run
  `apb_reset_waits` checks; the old run stays in as a listed miss
  (`load_rate_top_apb_reset`).
- `ld_ready` falls for one cycle when the instruction at the head of the issue
  buffer names the oldest pending load's register, because the ready counts
  only a win that no decision word can hold back.
- The partition's ECO sign-off reads hold +3.6 ps (release 1.1: +7.1 ps) on
  the second register's paths. In the hold round's order the flow's
  extraction still reads these ends up to 1.9 ps more optimistic than
  sign-off's, which the round's aim allows for; timing the ECO on wires cut
  as sign-off cuts them would remove that at its cause.
- The frozen top's mutant check left two survivors among its 50 mutants (the
  check passed its bars): the counter read capture below, and the way-order
  mutant shown equivalent at the ports in release 1.0's mutant record. The
  APB bypass cell's reset input stuck at 0, which release 1.4's run left
  alive, is caught by the load-rate testbench's run `test_mode_resets`, an
  extra bench of both top configurations; the locked testbench alone, which
  never drives test mode, catches 29 of 30.
- The ECO configuration's mutant check of the top passed with one survivor of
  50, the counter read capture below; the locked testbench alone catches 29
  of 30 and 17 of 20, and `test_mode_resets` the rest.
- The top's hold floor of 8.5 ps was chosen among ECO runs on one routed
  top (`runs/2026-12-27-top-power.rst`). Sign-off's hold there did not
  follow the floor in order (+2.1 to +7.0 ps for floors of 8.0 to 10.7 ps),
  since the end that it reads worst changes with each repair, so a change of
  the top before its ECO needs the floor checked against sign-off again.
- The counter read capture mutant of release 1.0 survives both top
  configurations' mutant checks, since no port or cell shows its capture
  edge. The counter check (`tb/checks/galjoen_rf_counter_check.sv`)
  fails every locked top run on it in RTL simulation, but the mutant check
  simulates a flattened design that keeps neither the counters' instance nor
  their signal names, so the check binds to nothing there (specification,
  section 14.4). The ORF way-order survivor is caught by the gate check
  (specification, section 5.3).
- The partition's views read every port class 0.64 ps pessimistic at least
  (the operands' hold at FF), and the top's views 0.20 ps (the APB outputs'
  setup at SS and FF).
- The message Murphi model checks the load rule's record and single hold in
  every order of events but has no cycles (`model/murphi/README.rst`). The
  models' two-register configurations ran beside the patch and ended after
  it was committed; they found no fault in the design. Their failing
  sequences are the load-rate testbench's `model_cases` run, added after the
  release run and run by CI; in one of them the RTL's ready stays low a cycle
  longer than the models', as its sure win specifies.
- The register-file macro has a typical Liberty view only, so paths through
  it and its power and drop are estimates.
- Static drop is computed with ideal supplies on the top's M9 straps, not at
  bumps.
- The top's own scan chains are stitched by location only; the ECO's
  registers follow their twins on the chains.

## Release 1.5

Version 1.5 is built from commit b992680 (`make signoff` builds it from an
empty folder; the release runs rebuilt the stages that changed). It limits
the top's setup repair before detailed routing to failing paths (2ef9bce,
110d9cd), sets the top ECO's hold floor to 8.5 ps (c8641b6) with the ECO's
frozen-placement exceptions of the new top (fbcdb22), and looks for another
failing row in the bad-input run of the partition views' check (b992680).
Later commits change documents, records and pictures only, which no layout
stage or sign-off run reads.

| Item | Result |
|---|---|
| `grf_slice_load_rate` sign-off | SIGNOFF OPEN, 24 checks passed, open: bench, gatesim, coverage and mutants (the locked runs that leave captures unwritten) and goals (power_mw 53.93 mW); hold +3.6 ps, cells added 986 against 1,099 |
| `galjoen_rf_load_rate` sign-off | SIGNOFF OPEN, 28 checks passed, open: levels (the partition's OPEN) and goals (power_mw 441.41 mW); setup +1.7 ps, hold +5.0 ps, bench_load_stream_cycles 32, cells added 100 against 352; mutants 30 of 30 and 19 of 20 |
| `grf_slice`, `galjoen_rf` sign-off of the frozen levels | SIGNOFF OPEN at both, 27 checks passed each; the partition open on its power goal (53.62 mW), the top on its levels check and power goal (438.95 mW), setup +4.2 ps, hold +4.7 ps; mutants 30 of 30 and 18 of 20 |
| `grf_slice_load_rate_function` | not run again: the partition is release 1.4's, byte for byte (run `release-1.4`: SIGNOFF PARTIAL, the four checks passed) |
| Lock check | passed in every run, with the locked files beside the working folder |
| Own checks | the top's steps of `make signoff`, frozen and ECO'd, passed in the working folder: targets, exceptions, views against flat timing and without guard bands, energy, clock reports and trunk layers, floorplan, scan shift, reset checks and equivalence |
| `make ci` (`.ci/run`, empty home folder) on a fresh clone of fbcdb22 | 53 of 54 steps passed in 103 minutes, beside the sign-off runs; the failed step, the partition views' bad-input run, looked for a row that this top no longer fails, and passes at b992680 in the working folder. The final DEFs of every frozen and ECO'd level equal the working folder's |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner and SDC a mode of each level, frozen and ECO'd (`make views`, `make eco-views`) |

Closed: the top's own power back at or under release 1.3's figures, with
the cause of the rise found and mended in both top configurations, and the
APB bypass mutant caught by both top configurations' mutant checks. Open:
the items listed under Status.

Release 1.4's layout stays buildable from 8771b96. Release 1.5 changes the
top's global route script, routing hook and ECO settings in place, so
release 1.4's versions run at 8771b96.

## Release 1.4

Release 1.4 (specification section 15) changed the frozen top, which was
built again from its RTL, and the load-rate ECO on it; the partition and its
ECO were as in release 1.3:

- The top's clock trunk and H-tree, the 20 nets from the corner pin to the
  eight partition taps, route on M6 and M7 alone but for pin access, and the
  spine's trees keep M4 to M7. `make clock-layers-galjoen_rf` reports the
  layers of each net and fails on any other wire; on release 1.3's top it
  finds 13 (15.1 um on M4 in the spine's tracks, and each tap's drop to its
  partition on M5), on release 1.4's none.
- The hold share counts every cell that a hold repair or a scripted hold
  round inserts, by one naming rule. The partition ECO's hold round had been
  left out, so release 1.3's shares were 4.34% and 5.49%, not the 4.29% and
  5.44% reported. `make check-cells-round-mutant` fails the old count.
- The test-mode bypass of each reset stage is one kept cell, so in the
  functional mode `rst_n` reaches only the reset synchronizer, the release
  stages and the ready flops. The crossing entry that took every crossing
  from `rst_n` is gone, and the functional reset bounds end at those seven
  registers (three for `apb_rst_n`), which `make exceptions` lists. Release
  1.3's netlist judged by the new configuration fails the crossing check with
  637 unlisted crossings from `rst_n`.
- Closing the rebuilt top took three more changes, each traced to its cause
  (`runs/2026-12-27-top-closure.rst`): the spine's clock gates stand at the
  centres of their registers, the top's timing ECO repairs hold to 10.7 ps
  (the flow's extraction read the partitions' result inputs up to 7.2 ps more
  optimistic than sign-off), and the ECO's room logic crosses the spine once.
- The interface and the integration notes state ten points exactly: the
  outcome of every APB access, withdrawn valids and ignored inputs, the bank
  ports of a source waiting for a result's row, unchanged CTRL writes, the
  load-stall count after a reset, stopped clocks, STATUS bit 0 after a core
  reset, CTRL after an APB reset, and the ready's pending count.

Version 1.4 is built by `make signoff` from commit 8771b96. It holds the top's
trunk and H-tree to M6 and M7 (eaa09e6, 9e96013) and checks their layers,
counts every hold round's cells (25fb57f), keeps the reset bypass as one cell
with the crossing entries and reset bounds narrowed to the registers that
the resets reach (bba4b25, a2a9c37), and closes the rebuilt top with the
spine's clock gates at their registers (e2b46f2), the top ECO's hold floor
and ready margin (473c118), the room bits' single crossing (5b20a53), its
frozen-placement exceptions (cec0c3c and 5b20a53) and the views' guard
bands (8771b96). The interface and integration documents changed in
085bf13. Later commits change documents, records and pictures only, which no
layout stage or sign-off run reads.

| Item | Result |
|---|---|
| `grf_slice_load_rate` sign-off | SIGNOFF OPEN, 24 checks passed, open: bench, gatesim, coverage and mutants (the locked runs that leave captures unwritten) and goals (power_mw 53.93 mW); hold +3.6 ps, cells added 986 against 1,099 |
| `galjoen_rf_load_rate` sign-off | SIGNOFF OPEN, 28 checks passed, open: levels (the partition's OPEN) and goals (power_mw 441.71 mW); setup +5.2 ps, hold +4.8 ps, bench_load_stream_cycles 32, cells added 94 against 352; mutants 29 of 30 and 19 of 20 |
| `grf_slice_load_rate_function`, `--only design,bench,coverage,mutants` | SIGNOFF PARTIAL, the four checks passed: 30 of 30 and 20 of 20 mutants caught, 100% of lines and branches |
| `grf_slice`, `galjoen_rf` sign-off of the frozen levels in the same run | SIGNOFF OPEN at both, 27 checks passed each; the partition open on its power goal (53.62 mW), the top on its levels check and power goal (439.24 mW), setup +2.0 ps, hold +3.8 ps |
| Lock check | passed in every run, with the locked files beside the clone |
| Own checks of `make signoff` | 44 of 44 steps passed, 213 minutes beside the CI run, the frozen levels' and the ECO's |
| `make ci` (`.ci/run`, empty home folder) on a fresh clone of 8771b96, beside the release run | 54 of 54 steps passed in 100.5 minutes; the final DEFs of every frozen and ECO'd level identical to the release run's and the working folder's |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner and SDC a mode of each ECO'd level (`make eco-views`) |

Closed: the trunk and H-tree on M6 and M7 with a check of their routed
layers, the hold share with every round's cells counted, the reset bypass
kept apart with the crossing entries and reset bounds narrowed to the
registers that their reasons name, and the ten documentation points. Open:
the items that its run record lists.

Release 1.3's layout stays buildable from d1792cb, release 1.2's from
c4cff41 and release 1.1's from 350f221. Release 1.4 changed the top's
scripts, constraints and ECO logic in place, so release 1.3's versions run
at d1792cb.

## Release 1.3

Version 1.3 is built by `make eco` from commit d1792cb on release 1.1's
databases, with release 1.2's patch. It corrects the first APB access's wait
cycles in the specification and the interface and adds their testbench run
(8fd56af), adds the function configuration of the shipping partition
(939f454), the partition's hold round and the hold record's measurement of
the partition (bafb7b6, 5296c92), the cells-added bounds by one rule
(ec7134a), the counter snapshot check (f0e4cc7) and the pending rows' text
(d1792cb). Later commits change documents, records and pictures only, which
no layout stage or sign-off run reads.

| Item | Result |
|---|---|
| `grf_slice_load_rate` sign-off | SIGNOFF OPEN, 23 checks passed, open: bench, gatesim, coverage and mutants (the locked runs that leave captures unwritten) and goals (power_mw 53.93 mW); hold +3.6 ps, cells added 986 against 1,099 |
| `galjoen_rf_load_rate` sign-off | SIGNOFF OPEN, 27 checks passed, open: levels (the partition's OPEN) and goals (power_mw 441.48 mW); bench_load_stream_cycles 32, cells added 326 against 352; one mutant survivor of 50 |
| `grf_slice_load_rate_function`, `--only design,bench,coverage,mutants` | SIGNOFF PARTIAL, the four checks passed: 30 of 30 and 20 of 20 mutants caught, 100% of lines and branches |
| `grf_slice`, `galjoen_rf` sign-off of release 1.1 in the same run | SIGNOFF OPEN at both, 26 checks passed each, open on the items of run release-1.1 |
| Lock check | not applicable in the release run, whose clone had no locked files beside it; `--only lock` on each of the five configurations after the run, and `signoff lock`, passed |
| Own checks of `make signoff` | 42 of 42 steps passed, 157 minutes, release 1.1's and the ECO's |
| `make ci` (`.ci/run`, empty home folder) on a fresh clone of f0e4cc7, beside the release run | 49 of 49 steps passed in 71 minutes; the final DEFs of every frozen and ECO'd level identical to the release run's |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner and SDC a mode of each ECO'd level (`make eco-views`) |

Closed: the first APB access's wait count (specification corrected, run
`apb_reset_waits`), the partition's sign-off hold (+3.6 ps against the 3 ps
asked for), the function checks of the shipping partition in the project's
own runs, the cells-added bounds' rule. Open: the items listed under Status,
with the counter read capture mutant still a survivor of the mutant check.

## Release 1.2

Version 1.2 is the ECO'd design, built by `make eco` from commit c4cff41
on release 1.1's databases. It adds the specification's section 13 and the
interface's load rules (b5898e1), the review of the change (e85ac33, design
review section 7), the patch and its testbenches (6ccc921), the ECO logic and
scripts (c7a1f5b), and the ECO's sign-off configurations, pending rows and
make targets (79bca36, e62d715, c4cff41). Later commits change documents,
records, pictures, the ECO's picture script and the Murphi models
(c227967), which no layout stage or sign-off run reads, and add the
load-rate testbench's `model_cases` run (3fed570), which the release run did
not have and CI runs.

| Item | Result |
|---|---|
| `grf_slice_load_rate` sign-off | SIGNOFF OPEN, 24 checks passed, open: bench, gatesim, coverage and mutants (the locked runs that leave captures unwritten) and goals (power_mw 53.93 mW); the ECO's goal of cells added met |
| `galjoen_rf_load_rate` sign-off | SIGNOFF OPEN, 28 checks passed, open: levels (the partition's OPEN) and goals (power_mw 441.45 mW); bench_load_stream_cycles 32 and cells added met |
| `grf_slice`, `galjoen_rf` sign-off of release 1.1 in the same run | SIGNOFF OPEN at both, 26 checks passed each, open on the items of run release-1.1 |
| Own checks of `make signoff` | 41 of 41 steps passed, 109 minutes, release 1.1's and the ECO's |
| `make ci` on a fresh clone of c4cff41 | 48 of 48 steps passed in 51 minutes, the ECO'd levels' final DEFs identical to the release run's |
| ECO | partition 951 cells added (276 synthesized), 1 removed, 139 resized, 23 moved, 2,527 nets rerouted; top 326 added (70 synthesized), 15 removed, 68 resized, 61 moved, 760 nets rerouted (`runs/2026-12-26-load-rate-eco.rst`) |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner and SDC a mode of each ECO'd level (`make eco-views`) |

Closed: one load a cycle (32 loads in 32 cycles), the top's hold at
sign-off (+4.0 ps against release 1.1's +0.4 ps, with the ECO's hold aim set
from `runs/2026-12-26-top-hold.rst`), the immediate gate's mutant (caught by
the gate check), every own target on the ECO'd layouts. Open: the items
listed under Status.

## Release 1.1

Version 1.1 is built from commit 350f221. It changes the RTL (9ee0998: clock
gates on the load buffer's entries, the counters, the partition's load and
immediate registers, and half-macro write clocks, for the reason that the
power record gives, after a review recorded in `doc/design_review.rst`,
section 6), the partition's clock tree (3934631), the top's tree for its
clock gates and the APB view bands (f96421c), the top's hold repair
(d138de4, d2f7581) and the locked limits with the power goals (bbf153e).
Later commits change documents, records, pictures and the picture script
only, which no layout stage or sign-off run reads.

| Item | Result |
|---|---|
| `grf_slice` sign-off | SIGNOFF OPEN, 27 checks passed, open: goals (power_mw 53.62 mW); `--release`: SIGNOFF FAIL on goals alone, 28 checks passed |
| `galjoen_rf` sign-off | SIGNOFF OPEN, 27 checks passed, open: levels (the partition's OPEN) and goals (power_mw 438.96 mW); `--release`: SIGNOFF FAIL on levels and goals alone, 28 checks passed |
| Own checks of `make signoff` | 22 of 22 steps passed, 54.3 minutes |
| `make ci` on a fresh clone of 350f221 | 35 of 35 steps passed in 33.8 minutes, final DEFs identical to the release run's |
| Hand-off views | built from the clean clone: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner and SDC a mode for each level, the partition's port budgets, flat timing reports |
| `signoff/pending` | the two power goals |

Closed: every target of the table above but the power goals, the hand-off
views, the review findings of release 1.0 (the spine pictures, and the
energy figure that a chip budget should take). Open: the items listed under
Status.

## Release 1.0

Version 1.0 is built from commit f5b076d and was signed off in run
`release-1.0-3` (`runs/2026-12-25-release-3.rst`): SIGNOFF PASS at both
levels, also with `--release`, every own target met and `signoff/pending`
empty. Its figures stand in `runs/2026-12-25-release-1.1.rst` beside release
1.1's. Two earlier
release runs are recorded: on f1e6052 (`runs/2026-12-25-release.rst`) and on
4093e52 (`runs/2026-12-25-release-2.rst`).

## RTL freeze

Release 1.4 changes the frozen RTL in bba4b25: the test-mode bypass of each
reset stage becomes one kept cell (`rtl/grf_reset_bypass.sv`), for the
reason that the exception record (section 5) and design review row 41 give.
Releases 1.2 and 1.3 left the frozen RTL as it was: the change is the patch
`eco/load_rate.patch`, which `make eco-src` applies to a copy in
`build/eco/src/`, and the ECO logic that the layout takes
(`eco/*_load_eco.sv`).

The RTL was frozen at the files of 3722b9b; release 1.1 changes it in 9ee0998
for operand power, with the power record of release 1.0
(`runs/2026-12-25-power-record.rst`) as its reason and the review of the
design review record, section 6. Later RTL changes need a reason from a
report, a review or a failing test. Coverage runs in CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `galjoen_pkg.sv` holds `ACTIVE_WARPS` |
| `eco/` | the load-rate patch to the RTL, and each level's ECO logic with its file list and constraints |
| `tb/`, `model/` | top-level and partition benches, the load-rate testbenches, reference model, Murphi models, scan, reset and clock-gate checks |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | Tcl library and per-level setup, floorplan, grid, placement, clock, routing and ECO scripts |
| `mk/`, `Makefile` | make stages with content stamps, checks and the integration run |
| `scripts/` | floorplan, slack, clock, scan and netlist scripts |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review record |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: command lines, the synthesis script, hooks, and their versions in `tools/README.rst` |

## Building and testing

The flow needs the ASAP7 platform of the OpenROAD flow scripts (`FLOW_HOME`),
the tools listed in `tools/README.rst`, Python 3 with NumPy (the partition's
scan chain order), and the sign-off command `signoff`,
which is required: it judges the benches, coverage, mutants, constraints,
timing and layouts of each level.

The test command, which CI runs, is:

    make ci

It runs the benches, mutants and coverage of both levels through the sign-off
command, builds both levels from RTL through detailed routing and the timing
ECO and writes their hand-off views, checks the routed slack against
`signoff/pending`, proves the routed netlists equal to the RTL, runs flat
timing, the cell-mix check and the exception record and the views against flat
timing with their bad-input runs, the early constraint check on each placed
layout, the floorplan and scan targets with the outline's aspect, the layers
of the top's clock trunk and H-tree, the hand-off constraints check on a bad
input, and the scan shift and four-state reset simulations. It then runs the load-rate testbenches on the patched RTL and
their load-stream run on the frozen RTL, the ECO's function checks through
the sign-off command, the function checks alone of the shipping partition
(`signoff/grf_slice_load_rate_function.toml`, whose verdict is PARTIAL), the
ECO on both routed levels with its slack, and the ECO'd netlists'
equivalence with the patched RTL, scan shift and reset checks.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the
partition and then on the top (recording the runs), and the project's own
checks, then builds the ECO on both levels, runs `signoff run` on the ECO's
partition and top configurations, the function checks of the shipping
partition, and the project's own checks on the ECO'd levels. The own target checks (cells, clock figures, views against flat
timing) fail on a miss unless `signoff/pending` lists it under
`targets:LEVEL:ITEM` with its reason, and fail on such a row that names no
miss (`make check-pending-mutant`). `make views` writes the hand-off views of each level (GDS, LEF,
Liberty a corner, netlist, SPEF, and an SDC a mode with every value resolved
and no file sourced) under `build/LEVEL/handoff/`. `make exceptions` lists
the endpoints under each of the top's timing exceptions, and `make pictures`
copies the final overviews and the top's spine pictures into `doc/images/`.
`make clock-layers-galjoen_rf` reports the routed layers of each net from the
corner pin to the partition taps and fails on wire off M6 and M7 beyond pin
access (`make clock-layers-mutant` moves one wire to M4). `make abstract-vs-flat`
compares the top's timing on the partition's views with flat timing and
fails where a view reads more slack than flat. `make top-view-vs-flat` does
the same for the top's own hand-off views, in a harness of registers around
the top at SS and FF, and `make energy` splits the
sign-off power runs into the operand energy table. Single
stages are `make place-LEVEL`, `make eco-LEVEL`, `make final-LEVEL`,
`make gds-LEVEL` and `make model` (the Murphi models, outside CI).

The load-rate ECO is built by `make eco` (both levels, in `build/load_rate/`
under the frozen flow's stage names, from the frozen final databases), its
hand-off views by `make eco-views`, and its pictures by `make eco-pictures`.
`make eco-CHECK` runs any of the project's checks on the ECO'd levels with the
patched RTL (`eco-targets`, `eco-equiv-final-LEVEL`, `eco-scan-sim-LEVEL`,
`eco-clock-report-LEVEL`, `eco-clock-layers-galjoen_rf` and the others),
`make load-rate-sim` the load-rate
testbenches on the patched RTL, and `make load-rate-sim-frozen` their
load-stream run on release 1.1's RTL, where it must fail. `make
hold-estimate-grf_slice-MODE` compares the flow's hold at FF with the ECO'd
partition's sign-off end by end, and `make hold-estimate` does the same for
the frozen top.
