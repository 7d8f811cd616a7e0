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

The block is built at the outline of about 2.5:1. The whole `signoff run`
of the partition `grf_slice` ends in **SIGNOFF PASS** (28 checks), and that
of the top `galjoen_rf`, which reads the partition's run, ends in
**SIGNOFF OPEN**: 28 checks pass and the one open item is a row of
`signoff/pending` whose reason starts with `tool:`. The top's run draws no
pins for the register file macro, which has no layout and sits inside the
partition, so the partition's M4 supply vias over the macro's pins stand
alone there and break rule M4.W.3 (3,564 markers). The partition's own run,
which draws the macro's pins, passes DRC, and `make check-blackbox-drc`
stands in at the top: every marker lies on one of the macro's M4 supply pins.
Both runs cover the `func` and `shift` modes at every corner and are recorded
in `runs/signoff.csv`. Flat timing across both levels and every own target
check pass.

The figures below come from run `outline-final` of `runs/runs.rst`: the build
of the layout files of commit 8ecd57d with the GDS merge of ae556da (RTL of
3722b9b), with `ACTIVE_WARPS` = 8, run through sign-off at commit 35e7c8c.
Sign-off figures are the `signoff` command's; flat timing, the cell mix, the
clock figures, the summed drop, the floorplan figures and the exception
record are the project's own checks (`make targets`, `make exceptions`,
`make check-floorplan-LEVEL`).

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Outline, top die aspect | 2.4 to 2.6 | 2.53 (596.160 x 235.440 um) | floorplan check |
| Die area, partition | 12,700 um2 | 12,233 um2 | sign-off, grf_slice |
| Die area, top | 143,000 um2 | 140,360 um2 | sign-off, galjoen_rf |
| Clock period, partition | 850 ps | setup +21.5 ps, hold +2.2 ps (worst corner) | sign-off, grf_slice |
| Clock period, top | 850 ps | setup +17.4 ps, hold +11.0 ps (worst corner), partitions by their views | sign-off, galjoen_rf |
| Flat timing, both levels | >= 0 ps | setup +21.0 ps at SS; hold +33.9 SS / +12.1 FF, both modes | `make check-flat-timing` |
| Insertion delay from the corner pin | 650 ps | 598.8 ps at SS | flat timing |
| Skew | 120 ps | 105.5 ps (flat, all registers and macro clock pins) | flat timing |
| Partition taps within | 20 ps | 4.1 ps | flat timing |
| Corner pin to a tap, partition tree (own split) | 390 ps, 260 ps | 356.6 ps, 242.3 ps at SS | flat timing |
| Hold cells (repair buffers and ECO delay cells) | < 7% of cell area | 6.15% flat (4.99% partition, 17.2% top alone) | `make check-cells` |
| SLVT share | 35% | 3.16% flat | `make check-cells` |
| Partition utilization | 63% | 62.8% placed | floorplan check |
| Plain channels | 12 um | 0 um between partitions; 6.48 um lane strips at the die edges | floorplan check |
| Static IR drop, per rail | 3% | 0.98% partition + 1.75% top = 2.73% (VDD), 2.69% (VSS) | sign-off ir, `make check-ir` |
| Router DRC | 0 | 0 at both levels | flow |
| Layout DRC | no rule beyond a stock block's | partition clean; top open on M4.W.3 (tool row above) | sign-off drc, `make check-blackbox-drc` |
| Reader wait in T | 18 T cycles | 14 worst in the load-stream run, 11 in the back-to-back case | bench `+test=load_rate,reader_wait`, `+test=cases` |
| Timing exceptions on clk-to-clk paths | none | none; 4,024 endpoints under exceptions in `func`, each listed | `make exceptions` |
| Issue rate, conflict-free | 100% | 100% | bench `+test=workload` |
| Issue to operands | 7 cycles | 4 cycles | bench `+test=pipeline` |
| Cells, eight partitions and the top | about 189,000 planned (twice that the limit) | 188,606 synthesized (21,932 a partition, 13,150 at the top), 269,459 placed and routed with buffers | sign-off, `make check-cells` |

The block's planned size is about 189,000 synthesized cells, from the first
synthesis at `ACTIVE_WARPS` = 8; nothing is added to reach the first estimate
of 330,000. The SDC sets no slew limit on clock paths, so no clock-pin slew
target applies beyond Liberty's, which sign-off's electrical check judges.

Open items and known weaknesses:

- The top's DRC item M4.W.3 is open with a `tool:` reason, as above, so the
  top's verdict is SIGNOFF OPEN and not PASS.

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
- The pipeline Murphi model checks the bounded reader-wait rule; the message
  model still checks the first rule (`model/murphi/README.rst`).
- The register-file macro has a typical Liberty view only, so paths through
  it and its power and drop are estimates (the sign-off notes say so).
- Static drop is computed with ideal supplies on the top's M9 straps, not at
  bumps. The partition's drop, 0.98%, stands close to its 1% share.
- Hold at the partition's inputs is thin at sign-off (+2.2 ps); the sign-off
  command reads hold a few picoseconds worse than the flow on the same
  database.
- The clock split between the top and the partition was derived again for
  the wider partition (260 ps in the partition in place of 230 ps); the
  insertion delay stays within 650 ps.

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
the tools listed in `tools/README.rst`, and the sign-off command `signoff`,
which is required: it judges the benches, coverage, mutants, constraints,
timing and layouts of each level.

The test command, which CI runs, is:

    make ci

It runs the benches, mutants and coverage of both levels through the
sign-off command, builds both levels from RTL through detailed routing and the
timing ECO, checks the routed slack against `signoff/pending`, proves the
routed netlists equal to the RTL, runs flat timing, the cell-mix check and
the exception record with their bad-input runs, the early constraint check on
each placed layout, the floorplan and scan targets with the outline's aspect,
the hand-off constraints check on a bad input, and the scan shift and
four-state reset simulations.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the
partition and then on the top (recording the runs), and the project's own
checks, among them `make check-blackbox-drc`, which stands in for the top's
open DRC item. `make views` writes the hand-off views of each level (GDS, LEF,
Liberty a corner, netlist, SPEF, and an SDC a mode with every value resolved
and no file sourced) under `build/LEVEL/handoff/`. `make exceptions` lists
the endpoints under each of the top's timing exceptions, and `make pictures`
copies the final overviews into `doc/images/`. `make abstract-vs-flat`
compares the top's timing on the partition's views with flat timing. Single
stages are `make place-LEVEL`, `make eco-LEVEL`, `make final-LEVEL`,
`make gds-LEVEL` and `make model` (the Murphi models, outside CI).
