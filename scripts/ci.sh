#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Integration checks of both levels
# =============================================================================
set -uo pipefail

THREADS=${THREADS:-8}
BUILD=${BUILD:-build}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED ($((SECONDS - started)) s)"
    fi
}

# Function: benches, mutants and coverage on the frozen RTL
step "signoff grf_slice lock,design,bench,mutants,coverage" \
    signoff run signoff/grf_slice.toml --only lock,design,bench,mutants,coverage -j "$THREADS" --out "$BUILD/ci/grf_slice"
step "signoff galjoen_rf lock,design,bench,mutants,coverage" \
    signoff run signoff/galjoen_rf.toml --only lock,design,bench,mutants,coverage -j "$THREADS" --out "$BUILD/ci/galjoen_rf"

# Layout of the partition to its routed views, then the top, through
# detailed routing and the timing ECO; the routing and ECO stages fail on any
# router violation
step "flow grf_slice" make final-grf_slice views-grf_slice BUILD="$BUILD" THREADS=4
step "flow galjoen_rf" make final-galjoen_rf BUILD="$BUILD" THREADS=4

# The hand-off views of both levels (GDS, LEF, Liberty a corner, netlist,
# SPEF, SDC a mode) from the final databases
step "hand-off views" make views BUILD="$BUILD" THREADS=4

# Routed slack: a miss must stand in the pending list
step "slack grf_slice" python3 scripts/check_slack.py grf_slice "$BUILD/grf_slice/reports/6_final.rpt" signoff/pending
step "slack galjoen_rf" python3 scripts/check_slack.py galjoen_rf "$BUILD/galjoen_rf/reports/6_final.rpt" signoff/pending

# Equivalence of the routed netlists with the RTL, and a changed gate found
step "equivalence grf_slice" make equiv-final-grf_slice BUILD="$BUILD" THREADS=4
step "equivalence galjoen_rf" make equiv-final-galjoen_rf BUILD="$BUILD" THREADS=4
step "equivalence on a changed gate" make equiv-mutant-grf_slice BUILD="$BUILD" THREADS=4

# Flat timing of both levels, cell mix and hold buffers against the targets,
# and each check seen to fail on a bad input
step "flat timing" make check-flat-timing BUILD="$BUILD" THREADS=4
step "cells" make check-cells BUILD="$BUILD"
step "timing exceptions" make exceptions BUILD="$BUILD" THREADS=4
step "timing exceptions on a bad constraint" make exceptions-mutant BUILD="$BUILD" THREADS=4
step "partition views against flat timing" make abstract-vs-flat BUILD="$BUILD" THREADS=4
step "views without guard bands" make abstract-vs-flat-mutant BUILD="$BUILD" THREADS=4
step "top views against flat timing" make top-view-vs-flat BUILD="$BUILD" THREADS=4
step "top views with a shifted setup table" make top-view-vs-flat-mutant BUILD="$BUILD" THREADS=4
step "flat timing on a broken netlist" make check-flat-timing-mutant BUILD="$BUILD" THREADS=4
step "flat timing against a tighter target" make check-flat-timing-tight BUILD="$BUILD" THREADS=4
step "cells on a changed layout" make check-cells-mutant BUILD="$BUILD"
step "hold cells with the ECO's delay cells over the target" make check-cells-mend-mutant BUILD="$BUILD"
step "hold cells of a round named with a letter" make check-cells-round-mutant BUILD="$BUILD"
step "hold cells named outside the rule" make check-cells-name-mutant BUILD="$BUILD"
step "cells with a pending row that names no miss" make check-pending-mutant BUILD="$BUILD"
step "static drop on reports over the target" make check-ir-mutant BUILD="$BUILD"

# Constraints and taps on the placed layouts
step "early grf_slice" \
    signoff run signoff/grf_slice.toml --early "$BUILD/grf_slice/3_3_place.def" -j "$THREADS" --out "$BUILD/ci/grf_slice.early"
step "early galjoen_rf" \
    signoff run signoff/galjoen_rf.toml --early "$BUILD/galjoen_rf/3_3_place.def" -j "$THREADS" --out "$BUILD/ci/galjoen_rf.early"

# Floorplan and scan targets, and the check seen to fail on a bad layout
step "floorplan grf_slice" make check-floorplan-grf_slice BUILD="$BUILD"
step "floorplan galjoen_rf" make check-floorplan-galjoen_rf BUILD="$BUILD"
step "floorplan check on a bad layout" make check-floorplan-mutant BUILD="$BUILD"
step "floorplan check on the 2.06:1 outline" make check-floorplan-aspect-mutant BUILD="$BUILD"
step "clock trunk layers galjoen_rf" make clock-layers-galjoen_rf BUILD="$BUILD"
step "clock trunk layers with a wire moved to M4" make clock-layers-mutant BUILD="$BUILD"
step "hand-off constraints check on the working constraints" make check-handoff-sdc-mutant BUILD="$BUILD"

# Scan shift and four-state reset simulations
step "scan shift grf_slice" make scan-sim-grf_slice BUILD="$BUILD" THREADS=4
step "scan shift galjoen_rf" make scan-sim-galjoen_rf BUILD="$BUILD" THREADS=4
step "reset check grf_slice" make xcheck-grf_slice BUILD="$BUILD"
step "reset check galjoen_rf" make xcheck-galjoen_rf BUILD="$BUILD"

# =============================================================================
# Load-rate ECO
# =============================================================================
# The patched RTL in the load-rate testbenches, and their load-stream check
# seen to fail on the frozen RTL
step "load-rate benches" make load-rate-sim BUILD="$BUILD"
step "load-rate check on the frozen RTL" make load-rate-sim-frozen BUILD="$BUILD"

# Function of the patched RTL: benches, mutants and coverage
step "signoff grf_slice_load_rate lock,design,bench,mutants,coverage" \
    signoff run signoff/grf_slice_load_rate.toml --only lock,design,bench,mutants,coverage -j "$THREADS" \
    --out "$BUILD/ci/grf_slice_load_rate"
step "signoff galjoen_rf_load_rate lock,design,bench,mutants,coverage" \
    signoff run signoff/galjoen_rf_load_rate.toml --only lock,design,bench,mutants,coverage -j "$THREADS" \
    --out "$BUILD/ci/galjoen_rf_load_rate"

# The shipping partition's function checks alone: the locked testbench's
# runs that pass on the patched RTL, the clock-gate check and the
# partition's load-rate testbench; the verdict is PARTIAL
step "signoff grf_slice_load_rate_function design,bench,coverage,mutants" \
    signoff run signoff/grf_slice_load_rate_function.toml --only design,bench,coverage,mutants -j "$THREADS" \
    --out "$BUILD/ci/grf_slice_load_rate_function"

# The ECO scripts on both routed levels, through their routing, timing
# repair and final databases; a router violation fails them
step "ECO flow" make eco BUILD="$BUILD" THREADS="$THREADS"
step "ECO slack grf_slice" python3 scripts/check_slack.py grf_slice "$BUILD/load_rate/grf_slice/reports/6_final.rpt" signoff/pending
step "ECO slack galjoen_rf" python3 scripts/check_slack.py galjoen_rf "$BUILD/load_rate/galjoen_rf/reports/6_final.rpt" signoff/pending

# The ECO's routed netlists against the patched RTL
step "ECO equivalence grf_slice" make eco-equiv-final-grf_slice BUILD="$BUILD" THREADS=4
step "ECO equivalence galjoen_rf" make eco-equiv-final-galjoen_rf BUILD="$BUILD" THREADS=4
step "ECO clock trunk layers galjoen_rf" make eco-clock-layers-galjoen_rf BUILD="$BUILD"

# Scan shift through the ECO's chains and the patched RTL's reset check
step "ECO scan shift grf_slice" make eco-scan-sim-grf_slice BUILD="$BUILD" THREADS=4
step "ECO scan shift galjoen_rf" make eco-scan-sim-galjoen_rf BUILD="$BUILD" THREADS=4
step "ECO reset check grf_slice" make eco-xcheck-grf_slice BUILD="$BUILD"
step "ECO reset check galjoen_rf" make eco-xcheck-galjoen_rf BUILD="$BUILD"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
