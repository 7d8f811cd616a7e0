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

The design is **not signed off**. Both levels are routed to GDS with no router
violation, but the routed slack misses below stand in `signoff/pending`, and
the whole sign-off run of each level has not been made yet.

The figures below come from run `ci-check` of `runs/runs.rst`, which built
commit de453fc from a fresh clone, with `ACTIVE_WARPS` = 8. Timing is the flow's own analysis on
extracted wires at the slow (SS, 5% OCV) and fast corners, not the sign-off
command's.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Clock period, both levels | 850 ps | top setup +26.7 ps; partition -12.1 ps at SS (routed) | ci-check |
| Hold, SS and FF | >= 0 ps | top -13.1 / -24.3 ps; partition -13.4 / -10.9 ps (routed) | ci-check |
| Router DRC | 0 | 0 at both levels | ci-check |
| Insertion delay from the corner pin | 650 ps | 584 ps at SS | ci-check, clock stage |
| Skew | 120 ps | 92 ps top, 83 ps partition at SS | ci-check, clock stage |
| Partition taps within | 20 ps | 1.1 ps | ci-check, clock stage |
| Partition clock tree | 230 ps | 210 ps at SS | ci-check, clock stage |
| Hold buffers | < 7% of cell area | 4.4% top, 3.7% partition | ci-check, clock stage |
| Partition utilization | 63% | 62% placed, 66% routed | ci-check |
| Plain channels | 12 um | 0 um (abutted rows) | ci-check |
| SLVT share | 35% | 9% top, under 2% partition (synthesis and placement) | ci-check |
| Issue rate, conflict-free | 100% | 100% | bench `+test=workload` |
| Issue to operands | 7 cycles | 4 cycles | bench `+test=pipeline` |
| Result to operands | 3 cycles | 3 cycles | bench `+test=pipeline` |
| Static IR drop | 3% a rail | not run | |
| Cells, eight partitions and the top | about 330,000 | 188,628 synthesized at `ACTIVE_WARPS` = 8, the largest accepted value | ci-check |

Open items:

- Routed slack: the partition misses setup by 12.1 ps at SS on its `ld_data` inputs, and both levels miss hold (top -24.3 ps at FF, partition -13.4 ps at SS). No timing ECO has run yet. Both stand in `signoff/pending`.
- The whole `signoff run` of each level, flat timing across both levels, static IR drop, power, coverage and the gate-level runs have not been run. CI runs the benches, mutants and the early constraint check through the sign-off command.
- The cell count is far below the planned 330,000 even at 8 active warps (`runs/2026-12-24-sizing.rst`).
- The Murphi counterexamples are written as cases in `tests/cases/`, but no bench run reads them yet.
- Mutant survivors, each waiting for a better test: in the partition, `dec_res_take_q` stuck at 1, one macro write-enable pin stuck at 1, and a reset bit of one bank's read enable; at the top, `u_slice3.reset_q` stuck at 1, an inverted reset in the way-order update, and an inverted request in the counter read capture.
- RTL is not frozen.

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
which is required: it judges the benches, mutants, constraints and layouts.

The test command, which CI runs, is:

    make ci

It runs the benches and mutants of both levels through the sign-off command,
builds both levels from RTL through detailed routing, checks the routed slack
against the pending list, proves the routed netlists equal to the RTL, runs
the early constraint check on each placed layout, holds the placed layouts to
the floorplan and scan targets, and runs the scan shift and four-state reset
simulations. Single stages are `make place-LEVEL`, `make final-LEVEL`,
`make gds-LEVEL`, `make views` and `make model` (the Murphi models, outside
CI).
