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

![Routed top level](doc/images/galjoen_rf_final.png)

The routed top level: two rows of four partitions about the spine, lane pins
on the north and south edges, issue and APB on the west, load write-back on
the east.

## Status

Both levels are **signed off**: the whole `signoff run` of the partition
`grf_slice` ends in SIGNOFF PASS (27 checks) and that of the top `galjoen_rf`,
which reads the partition's run, in SIGNOFF PASS (29 checks), both in the
`func` and `shift` modes at every corner, and both recorded in
`runs/signoff.csv`. Flat timing across both levels and every own target check
pass. `make signoff` on the `eco-final` build ran all 16 of its steps with
none failing, both runs again SIGNOFF PASS with the recorded figures
unchanged. Short excerpts of both runs stand in `runs/2026-12-24-eco.rst`.
The RTL is frozen.

The figures below come from run `eco-final` of `runs/runs.rst`, the build of
the flow files of commit a406058 (partition files unchanged since 0349fd2),
with `ACTIVE_WARPS` = 8. Sign-off figures are the `signoff` command's; flat
timing, the cell mix, the clock figures and the summed drop are the project's
own checks (`make targets`, `make clock-report-LEVEL`).

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Clock period, partition | 850 ps | setup +13.5 ps, hold +4.9 ps (worst corner) | sign-off, grf_slice |
| Clock period, top | 850 ps | setup +58.2 ps, hold +2.4 ps (worst corner), partitions by their views | sign-off, galjoen_rf |
| Flat timing, both levels | >= 0 ps | setup +61.8 ps at SS; hold +22.9 SS / +5.0 FF, both modes | `make check-flat-timing` |
| Insertion delay from the corner pin | 650 ps | 557.7 ps at SS | flat timing |
| Skew | 120 ps | 88.3 ps (flat, all registers and macro clock pins) | flat timing |
| Partition taps within | 20 ps | 1.4 ps | flat timing |
| Partition clock tree | 230 ps | 225.0 ps at SS | flat timing |
| Hold buffers | < 7% of cell area | 5.54% flat (4.79% partition, 13.91% top alone) | `make check-cells` |
| SLVT share | 35% | 1.72% flat | `make check-cells` |
| Partition utilization | 63% | 62% placed, 66% routed | floorplan check |
| Plain channels | 12 um | 0 um between partitions; 6.48 um lane strips at the die edges | floorplan check |
| Static IR drop, per rail | 3% | 0.59% partition + 1.53% top = 2.12% (VDD), 2.12% (VSS) | sign-off ir, `make check-ir` |
| Router DRC | 0 | 0 at both levels | flow |
| Issue rate, conflict-free | 100% | 100% | bench `+test=workload` |
| Issue to operands | 7 cycles | 4 cycles | bench `+test=pipeline` |
| Cells, eight partitions and the top | about 330,000 | 188,628 synthesized, 261,198 placed and routed with buffers | synthesis, `make check-cells` |

The SDC sets no slew limit on clock paths, so no clock-pin slew target
applies beyond Liberty's, which sign-off's electrical check judges; the clock
check reports the clock-pin slew at every corner as well (49.6 ps worst, SS).

Open items and known weaknesses:

- The load path takes at least one load every two cycles (32 back-to-back
  loads in 52 cycles), not one a cycle as the specification first said: a
  captured load holds the partitions' load register until it wins its port.
  The specification now states the rate that the RTL reaches; reaching one a
  cycle needs a second load register in each partition.
- The reader-wait rule lets a reader wait without bound in T while loads to
  its register keep arriving (Murphi model, `model/murphi/README.rst`); the
  bench shows a 42-cycle wait under a 32-load stream. A bounding rule is
  proposed there and not adopted.
- Two top-level mutants survive: an inverted reset of one slot's way order
  (unobservable from the all-zero and all-one starts of the mutant runs; the
  bench catches it from random starts) and an inverted request in the counter
  snapshot (the specification leaves the snapshot edge free). The three
  partition survivors of the first pass are now caught.
- The register-file macro has a typical Liberty view only, so paths through
  it and its power and drop are estimates (the sign-off notes say so).
- Static drop is computed with ideal supplies on the top's M9 straps, not at
  bumps.
- Hold at the partition's `ld_data` inputs has little room between the setup
  and hold windows; the sign-off command reads hold 3 to 6 ps worse than the
  flow on the same database.

## RTL freeze

The RTL is frozen at the files of de453fc, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a failing
test. Coverage runs in CI from the freeze on.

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
routed netlists equal to the RTL, runs flat timing and the cell-mix check with
their bad-input runs, the early constraint check on each placed layout, the
floorplan and scan targets, and the scan shift and four-state reset
simulations.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the
partition and then on the top (recording the runs), and the project's own
checks. `make views` writes the hand-off views of each level (GDS, LEF,
Liberty a corner, netlist, SPEF, SDC) under `build/LEVEL/handoff/`. Single
stages are `make place-LEVEL`, `make eco-LEVEL`, `make final-LEVEL`,
`make gds-LEVEL` and `make model` (the Murphi models, outside CI).
