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

The whole `signoff run` of both levels ends in **SIGNOFF PASS**, also with
`--release`: the partition `grf_slice` and the top `galjoen_rf`, which reads
the partition's run. `signoff/pending` and `tb/pending` are empty. Both
levels' runs cover the `func` and `shift` modes at every corner and are
recorded in `runs/signoff.csv`. Every target of the specification in the
table below is met, those that the `signoff` command measures and those that
the project's own checks measure. Release 1.0 is described in its own
section below.

The previous release run (`release-1.0-2`) had missed three of the own
targets: the hold cells took 7.17% of the flat cell area, a port-path
register of the top stood 46.0 ps from the block's mean clock arrival at SS,
and the partition's views read 4.6 ps more hold slack than flat timing on
the operand outputs at FF. Most of the hold cells drove scan inputs, because
the chains were stitched by location before the clock tree. The partition's
chains are now ordered again once its tree stands, so that few shift steps
capture on a later edge than they launch on, which took its hold cells from
3,654 to 1,678. The spine's registers are balanced 7 ps ahead of the
partitions' latest register, and the partition's FF views carry a guard band
for the spine's mean arrival lying before the block's
(`runs/2026-12-25-order.rst`).

The figures below come from run `release-1.0-3` of `runs/runs.rst`: `make
signoff` on a fresh clone of commit f5b076d with an empty build folder
(RTL of 3722b9b, `ACTIVE_WARPS` = 8), recorded in
`runs/2026-12-25-release-3.rst`. Sign-off figures are the `signoff`
command's; flat timing, the cell mix, the clock figures, the summed drop, the
floorplan figures, the views against flat timing, the operand energy and the
exception record are the project's own checks (`make targets`, `make
abstract-vs-flat`, `make energy`, `make exceptions`, `make
clock-report-LEVEL`, `make check-floorplan-LEVEL`).

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Outline, top die aspect | 2.4 to 2.6 | 2.53 (596.160 x 235.440 um) | floorplan check |
| Die area, partition | 12,700 um2 | 12,233 um2 | sign-off, grf_slice |
| Die area, top | 143,000 um2 | 140,360 um2 | sign-off, galjoen_rf |
| Clock period, partition | 850 ps | setup +15.2 ps, hold +6.2 ps (worst corner) | sign-off, grf_slice |
| Clock period, top | 850 ps | setup +26.5 ps, hold +8.9 ps (worst corner), partitions by their views | sign-off, galjoen_rf |
| Flat timing, both levels | >= 0 ps | setup +37.7 ps at SS; hold +32.6 SS / +11.6 FF, both modes | `make check-flat-timing` |
| Insertion delay from the corner pin | 650 ps | 602.4 ps at SS | flat timing |
| Skew | 120 ps | 102.6 ps (flat, all registers and macro clock pins) | flat timing |
| Partition taps within | 20 ps | 1.4 ps | flat timing |
| Corner pin to a tap, partition tree (own split) | 390 ps, 260 ps | 356.0 ps, 246.6 ps at SS | flat timing |
| Port-path registers from the mean clock arrival | 5% of the period, 42.5 ps | 36.2 ps at SS at the top's clock tree stage (23.5 TT, 15.0 FF); partition 28.3 ps | `make clock-report-LEVEL` |
| Hold cells (repair buffers and ECO delay cells) | < 7% of cell area | 4.55% flat (2.67% partition, 22.9% top alone) | `make check-cells` |
| SLVT share | 35% | 2.71% flat | `make check-cells` |
| Partition utilization | 63% | 62.8% placed | floorplan check |
| Plain channels | 12 um | 0 um between partitions; 6.48 um lane strips at the die edges | floorplan check |
| Static IR drop, per rail | 3% | 0.34% partition + 1.75% top = 2.09% (VDD); 0.33% + 1.70% = 2.02% (VSS) | sign-off ir, `make check-ir` |
| Router DRC | 0 | 0 at both levels | flow |
| Layout DRC | no rule beyond a stock block's | none at either level (288 of 1,440 windows at the top) | sign-off drc |
| Partition views against flat timing (section 11.2) | no view slack above flat | every row pessimistic, by 0.8 ps at least (0.9 ps on the FF operand-output hold) | `make abstract-vs-flat` |
| Top's views against flat timing (integration notes, section 7) | no view slack above flat | every port class pessimistic at SS and FF, by 0.19 ps at least, with the top's guard bands | `make top-view-vs-flat` |
| Operand energy (a line item, no limit) | -- | 437.1 pJ per issued instruction, 449.0 mW at TT, both estimates (macros' typical view and 3.5 mW) | `make energy` |
| Reader wait in T | 18 T cycles | 14 worst in the load-stream run, 11 in the back-to-back case | bench `+test=load_rate,reader_wait`, `+test=cases` |
| Timing exceptions on clk-to-clk paths | none | none; 4,024 endpoints under exceptions in `func`, each listed | `make exceptions` |
| Issue rate, conflict-free | 100% | 100% | bench `+test=workload` |
| Issue to operands | 7 cycles | 4 cycles | bench `+test=pipeline` |
| Cells, eight partitions and the top | about 189,000 planned (twice that the limit) | 188,597 synthesized (21,932 a partition, 13,141 at the top), 256,485 placed and routed with buffers | sign-off, `make check-cells` |

The block's planned size is about 189,000 synthesized cells, from the first
synthesis at `ACTIVE_WARPS` = 8; nothing is added to reach the first estimate
of 330,000. The SDC sets no slew limit on clock paths, so no clock-pin slew
target applies beyond Liberty's, which sign-off's electrical check judges.

Open items and known weaknesses:

- The partition's views are 0.9 ps pessimistic against flat timing on the
  operand outputs' hold at FF, the row that the new FF band covers, and
  0.8 ps on the inputs' setup at SS, the least of any row. The views' guard bands
  for the budgets' reference register are a bound on how far the spine's mean
  clock arrival lies from the block's (12.5 ps after it at SS and 3.9 ps
  before it at FF in this run). A change to the spine's tree or the
  partition's must pass `make abstract-vs-flat` again, which fails where a
  band no longer covers it.
- The load path takes at least one load every two cycles (32 back-to-back
  loads in 52 cycles), not one a cycle: a captured load holds the partitions'
  load register until it wins its port. Reaching one a cycle needs a second
  load register in each partition.
- Two top-level mutants survive the sign-off mutant check, and both are
  equivalent at the ports from the mutant runs' starts
  (`runs/2026-12-24-mutants.rst`): a slot's way order kept through reset,
  which a property check proved stays a strict order from zero and one
  starts, so it only relabels ways; and the counter snapshot taken one edge
  earlier, which the specification (section 7) leaves free.
- The message Murphi model checks the load rule's record and single hold in
  every order of events but has no cycles, so the starvation and reader-wait
  bounds are checked in the pipeline model alone, at two loads and two
  sources (`model/murphi/README.rst`).
- The register-file macro has a typical Liberty view only, so paths through
  it and its power and drop are estimates (the sign-off notes say so). The
  operand energy counts 3.5 mW a macro on top of its Liberty power: without
  it the block takes 224.8 pJ an instruction.
- The partition's and the top's sustained workloads have different operand
  mixes (the specification, section 12.5), so the energy figure adds
  partitions and spine measured on different traffic.
- Static drop is computed with ideal supplies on the top's M9 straps, not at
  bumps.
- The top's own scan chains are stitched by location only; 217 of its hold
  cells drive scan inputs.
- The top's own Liberty views carry guard bands from `make
  top-view-vs-flat` (`runs/2026-12-25-top-view.rst`). The largest is 31 ps
  on the APB inputs at SS, where flat timing adds delay for address bits that
  switch together at one gate of the decode, which a view cannot hold, so
  the chip must hold its APB inputs that much longer. Only SS and FF in the
  functional mode were compared; the TT views carry the SS bands.
- The clock split between the top and the partition was derived again for
  the wider partition (260 ps in the partition in place of 230 ps); the
  insertion delay stays within 650 ps.

## Release 1.0

Version 1.0 is built from commit f5b076d: its RTL (frozen at 3722b9b),
constraints, flow scripts and sign-off configurations. Later commits add
guard bands to the top's Liberty views and their check against flat timing
(58af503), which change only the top's hand-off Liberty views, and
change the message Murphi model, the CI entry point's package step,
documents, records and pictures; the layout build and the sign-off runs read
none of them.
The release run (`runs/2026-12-25-release-3.rst`) ran `make signoff` on a
fresh clone of that commit with an empty build folder, which built both
levels to GDS and the hand-off views (`make views`), ran `signoff run` on
each level and the project's own checks, and then `signoff run --release` on
each level. Two earlier release runs are recorded: on f1e6052
(`runs/2026-12-25-release.rst`), which left the top open on rule M4.W.3, and
on 4093e52 (`runs/2026-12-25-release-2.rst`), which missed three own
targets.

| Item | Result |
|---|---|
| `grf_slice` sign-off | SIGNOFF PASS, 28 checks; `--release`: SIGNOFF PASS, 29 checks |
| `galjoen_rf` sign-off | SIGNOFF PASS, 29 checks; `--release`: SIGNOFF PASS, 30 checks |
| Own checks of `make signoff` | 21 of 21 steps passed |
| Hand-off views | built from the clean clone: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner and SDC a mode for each level, the partition's port budgets, flat timing reports; the top's Liberty views written again with their guard bands (58af503) from the same final database |
| `signoff/pending` | empty |
| `tb/pending` | none: no testbench check is pending |

Closed: the sign-off of both levels with and without `--release`, every
target of the table above, the hand-off views and their notes
(`doc/integration.rst`, section 7), the operand energy table (the
specification, section 12). Open: the items listed under Status. The figures
of this README come from that run; the comparison of each with the run is in
its record.

## RTL freeze

The RTL is frozen at the files of 3722b9b, the last commit that changed
`rtl/`: the tag unit's bounded reader wait, whose reason (a failing model
check and an unbounded wait in the bench) `runs/2026-12-24-reader-wait.rst`
gives. Later RTL changes need a reason from a report, a review or a failing
test. Coverage runs in CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `galjoen_pkg.sv` holds `ACTIVE_WARPS` |
| `tb/`, `model/` | top-level and partition benches, reference model, Murphi models, scan and reset checks |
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
layout, the floorplan and scan targets with the outline's aspect, the hand-off
constraints check on a bad input, and the scan shift and four-state reset
simulations.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the
partition and then on the top (recording the runs), and the project's own
checks. The own target checks (cells, clock figures, views against flat
timing) fail on a miss unless `signoff/pending` lists it under
`targets:LEVEL:ITEM` with its reason, and fail on such a row that names no
miss (`make check-pending-mutant`). `make views` writes the hand-off views of each level (GDS, LEF,
Liberty a corner, netlist, SPEF, and an SDC a mode with every value resolved
and no file sourced) under `build/LEVEL/handoff/`. `make exceptions` lists
the endpoints under each of the top's timing exceptions, and `make pictures`
copies the final overviews into `doc/images/`. `make abstract-vs-flat`
compares the top's timing on the partition's views with flat timing and
fails where a view reads more slack than flat. `make top-view-vs-flat` does
the same for the top's own hand-off views, in a harness of registers around
the top at SS and FF, and `make energy` splits the
sign-off power runs into the operand energy table. Single
stages are `make place-LEVEL`, `make eco-LEVEL`, `make final-LEVEL`,
`make gds-LEVEL` and `make model` (the Murphi models, outside CI).
