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

Release 1.1 lowers the block's operand power at unchanged function,
interfaces, clock, targets and outline. Its run `release-1.1` (`make
signoff` on a fresh clone of commit 350f221 with an empty build folder,
recorded in `runs/2026-12-25-release-1.1.rst`) ends in **SIGNOFF OPEN** at
both levels: every check passes but the power goals of the specification's
limits, which stand in `signoff/pending` with their figures. The partition
`grf_slice` draws 53.62 mW on its workload against 53.0 mW, and the block
438.96 mW against 437.0 mW; the top's own logic draws 10.02 mW against the
13.0 mW that the goal leaves it. With `--release`, which allows nothing open,
both levels read SIGNOFF FAIL on these goals alone. Every other target of the
table below is met, those that the `signoff` command measures and those that
the project's own checks measure, and `make signoff` passed all 22 of its
steps. The design is therefore not signed off at release 1.1; release 1.0
(commit f5b076d) stays signed off and buildable.

The block's power fell from 448.99 mW to 438.96 mW on the locked benches.
The top's load buffer had copied the load ports into its free entries on
every cycle, and its 2,130 registers now take a clock gate for each lane of
an entry that opens only when a load is pushed into it; the event counters
are gated by their events. The partition's load and immediate registers are
gated, the leaves of its ungated registers are smaller, and a macro's write
clock stays off for a load that leaves both of its lanes out. The top's hold
repair now pads only what misses, with the flat-timing margin confined to
the load buffer's inputs, which took its hold cells from 10,838 to 8,000
(`runs/2026-12-25-power.rst`). The partition's goal is missed because its
bench loads a result on 99.7% and a source on 89.7% of its cycles, so most of
its registers and leaves switch on nearly every cycle whatever their gates;
three further attempts are recorded with their figures.

The figures below come from run `release-1.1` unless a row says otherwise.
Sign-off figures are the `signoff` command's; flat timing, the cell mix, the
clock figures, the summed drop, the floorplan figures, the views against flat
timing, the operand energy and the exception record are the project's own
checks (`make targets`, `make abstract-vs-flat`, `make top-view-vs-flat`,
`make energy`, `make exceptions`, `make clock-report-LEVEL`, `make
check-floorplan-LEVEL`).

| Target (the specification's) | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Operand power, partition (goal) | 53.0 mW | **53.62 mW, open** | 54.19 mW | sign-off, grf_slice |
| Operand power, block (goal) | 437.0 mW | **438.96 mW, open** (top's own 10.02 mW) | 448.99 mW (15.44 mW) | sign-off, galjoen_rf |
| Operand energy (a line item, no limit) | -- | 423.5 pJ an issued instruction, estimate | 437.1 pJ | `make energy` |
| Outline, top die aspect | 2.4 to 2.6 | 2.53 (596.160 x 235.440 um) | same | floorplan check |
| Die area, partition | 12,700 um2 | 12,233 um2 | same | sign-off, grf_slice |
| Die area, top | 143,000 um2 | 140,360 um2 | same | sign-off, galjoen_rf |
| Clock period, partition | 850 ps | setup +16.9 ps, hold +7.1 ps | +15.2, +6.2 ps | sign-off, grf_slice |
| Clock period, top | 850 ps | setup +6.4 ps, hold +0.4 ps, partitions by their views | +26.5, +8.9 ps | sign-off, galjoen_rf |
| Flat timing, both levels | >= 0 ps | setup +15.7 ps at SS; hold +21.1 SS / +3.7 FF, both modes | +37.7; +32.6 / +11.6 ps | `make check-flat-timing` |
| Insertion delay from the corner pin | 650 ps | 596.1 ps at SS | 602.4 ps | flat timing |
| Skew | 120 ps | 95.2 ps | 102.6 ps | flat timing |
| Partition taps within | 20 ps | 4.6 ps | 1.4 ps | flat timing |
| Corner pin to a tap, partition tree (own split) | 390 ps, 260 ps | 360.6 ps, 235.5 ps at SS | 356.0, 246.6 ps | flat timing |
| Port-path registers from the mean clock arrival | 42.5 ps | 34.6 ps top, 38.4 ps partition, at SS | 36.2, 28.3 ps | `make clock-report-LEVEL` |
| Clock-pin slew at TT | 60 ps | 47.6 ps top, 44.9 ps partition | -- | `make clock-report-LEVEL` |
| Hold cells (repair buffers and ECO delay cells) | < 7% of cell area | 4.66% flat (3.45% partition, 18.4% top alone) | 4.55% | `make check-cells` |
| SLVT share | 35% | 2.12% flat | 2.71% | `make check-cells` |
| Partition utilization | 63% | 62.8% placed | same | floorplan check |
| Plain channels | 12 um | 0 um between partitions; 6.48 um lane strips | same | floorplan check |
| Static IR drop, per rail | 3% | 0.37% + 1.73% = 2.10% (VDD); 0.31% + 1.68% = 1.99% (VSS) | 2.09%, 2.02% | sign-off ir, `make check-ir` |
| Router DRC | 0 | 0 at both levels | same | flow |
| Layout DRC | no rule beyond a stock block's | none at either level | same | sign-off drc |
| Partition views against flat timing | no view slack above flat | every row pessimistic, by 0.93 ps at least | 0.8 ps | `make abstract-vs-flat` |
| Top's views against flat timing | no view slack above flat | every port class pessimistic at SS and FF, by 0.21 ps at least, with the top's guard bands | 0.19 ps | `make top-view-vs-flat` |
| Reader wait in T | 18 T cycles | 14 worst in the load-stream run | same | bench `+test=load_rate,reader_wait` |
| Timing exceptions on clk-to-clk paths | none | none; 4,126 endpoints under exceptions in `func`, each listed | 4,024 | `make exceptions` |
| Issue rate, conflict-free | 100% | 100% | same | bench `+test=workload` |
| Issue to operands | 7 cycles | 4 cycles | same | bench `+test=pipeline` |
| Cells, eight partitions and the top | about 189,000 planned (twice that the limit) | 187,430 synthesized (22,026 a partition, 11,222 at the top), 257,207 placed and routed | 188,597; 256,485 | sign-off, `make check-cells` |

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

- The power goals of both levels (above), listed in `signoff/pending`. The
  partition's bench drives a result on nearly every cycle and a source on
  nine in ten, so the three result stages, the operand registers and their
  leaves switch whatever their gates. Of the attempts recorded, hold repair
  that pads only what misses took the partition to 53.54 mW and, with the
  LRF entries' write data gated outside test mode, to 53.41 mW, but moved the
  partition's latest register 11 ps later, which put the top's spine 51.1 ps
  from the mean arrival against 42.5 ps; it was not kept.
- The top's sign-off hold slack is 0.4 ps at FF. The top's hold repair now
  stops at a floor of 3 ps on its own estimate, and flat timing reads the
  same paths at +3.7 ps or more; the 12 ps margin is kept only at the load
  buffer's inputs.
- The load buffer's free entries keep stale data, which the partitions'
  `ld_data` pins show in cycles without `ld_capture`; the interface (section
  6.2) uses them only after a capture, and no top-level port changes.
- The partition's views are 0.93 ps pessimistic against flat timing at
  least, and the top's 0.21 ps. The top's APB hold bands were raised to 43 ps
  (SS) and 22 ps (FF) on this layout, so the chip must hold its APB inputs
  that much longer; only SS and FF in the functional mode were compared.
- The load path takes at least one load every two cycles (32 back-to-back
  loads in 52 cycles), not one a cycle: a captured load holds the partitions'
  load register until it wins its port. Reaching one a cycle needs a second
  load register in each partition.
- Three mutants survive the sign-off mutant check, within its bars
  (control mutants caught: 95% partition, 90% top). The top's two are those
  of release 1.0, equivalent at the ports (`runs/2026-12-24-mutants.rst`).
  The partition's new one holds the immediate register's gate enable at 1,
  which clocks that register on every cycle and changes no output, since the
  register is read only through a loaded immediate select; the check's
  proof did not decide it, and no bench can tell it by function. The
  counters' high halves, which count only after 65,536 events, add logic
  that no short run reaches.
- The message Murphi model checks the load rule's record and single hold in
  every order of events but has no cycles, so the starvation and reader-wait
  bounds are checked in the pipeline model alone (`model/murphi/README.rst`).
- The register-file macro has a typical Liberty view only, so paths through
  it and its power and drop are estimates. Without the added 3.5 mW a macro
  the block takes 211.2 pJ an instruction.
- Static drop is computed with ideal supplies on the top's M9 straps, not at
  bumps.
- The top's own scan chains are stitched by location only.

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
empty. Its figures stand in the table above beside release 1.1's. Two earlier
release runs are recorded: on f1e6052 (`runs/2026-12-25-release.rst`) and on
4093e52 (`runs/2026-12-25-release-2.rst`).

## RTL freeze

The RTL was frozen at the files of 3722b9b; release 1.1 changes it in 9ee0998
for operand power, with the power record of release 1.0
(`runs/2026-12-25-power-record.rst`) as its reason and the review of the
design review record, section 6. Later RTL changes need a reason from a
report, a review or a failing test. Coverage runs in CI.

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
copies the final overviews and the top's spine pictures into `doc/images/`. `make abstract-vs-flat`
compares the top's timing on the partition's views with flat timing and
fails where a view reads more slack than flat. `make top-view-vs-flat` does
the same for the top's own hand-off views, in a harness of registers around
the top at SS and FF, and `make energy` splits the
sign-off power runs into the operand energy table. Single
stages are `make place-LEVEL`, `make eco-LEVEL`, `make final-LEVEL`,
`make gds-LEVEL` and `make model` (the Murphi models, outside CI).
