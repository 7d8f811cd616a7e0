#!/usr/bin/env bash
# =============================================================================
# signoff.sh
# Both levels and the load-rate ECO to GDS, sign-off and own checks
# =============================================================================
set -uo pipefail

THREADS=${THREADS:-8}
BUILD=${BUILD:-build}
RECORD=${RECORD:---record}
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

# Layout of the partition, its views, then the top, each to GDS
step "layout grf_slice" make gds-grf_slice views-grf_slice final-grf_slice BUILD="$BUILD" THREADS="$THREADS"
step "layout galjoen_rf" make gds-galjoen_rf final-galjoen_rf BUILD="$BUILD" THREADS="$THREADS"
step "hand-off views" make views BUILD="$BUILD" THREADS="$THREADS"

# The sign-off command, one level at a time: the top's run reads the
# partition's verdict from its default folder.
step "signoff grf_slice" signoff run signoff/grf_slice.toml -j "$THREADS" $RECORD
step "signoff galjoen_rf" signoff run signoff/galjoen_rf.toml -j "$THREADS" $RECORD

# Targets that the command does not measure
step "targets" make targets BUILD="$BUILD" THREADS=4
step "timing exceptions" make exceptions BUILD="$BUILD" THREADS=4
step "partition views against flat timing" make abstract-vs-flat BUILD="$BUILD" THREADS=4
step "views without guard bands" make abstract-vs-flat-mutant BUILD="$BUILD" THREADS=4
step "top views against flat timing" make top-view-vs-flat BUILD="$BUILD" THREADS=4
step "operand energy" make energy BUILD="$BUILD"
step "operand energy on bad reports" make energy-mutant BUILD="$BUILD"
step "clock grf_slice" make clock-report-grf_slice BUILD="$BUILD" THREADS=4
step "clock galjoen_rf" make clock-report-galjoen_rf BUILD="$BUILD" THREADS=4
step "clock trunk layers galjoen_rf" make clock-layers-galjoen_rf BUILD="$BUILD"
step "floorplan grf_slice" make check-floorplan-grf_slice BUILD="$BUILD"
step "floorplan galjoen_rf" make check-floorplan-galjoen_rf BUILD="$BUILD"
step "scan shift grf_slice" make scan-sim-grf_slice BUILD="$BUILD" THREADS=4
step "scan shift galjoen_rf" make scan-sim-galjoen_rf BUILD="$BUILD" THREADS=4
step "reset check grf_slice" make xcheck-grf_slice BUILD="$BUILD"
step "reset check galjoen_rf" make xcheck-galjoen_rf BUILD="$BUILD"
step "equivalence grf_slice" make equiv-final-grf_slice BUILD="$BUILD" THREADS=4
step "equivalence galjoen_rf" make equiv-final-galjoen_rf BUILD="$BUILD" THREADS=4

# =============================================================================
# Load-rate ECO
# =============================================================================
# The ECO scripts on the routed levels above, the sign-off command on each
# ECO'd level, and the project's own checks on them
step "layout ECO" make eco BUILD="$BUILD" THREADS="$THREADS"
step "ECO hand-off views" make eco-views BUILD="$BUILD" THREADS=4
step "signoff grf_slice_load_rate" signoff run signoff/grf_slice_load_rate.toml -j "$THREADS" $RECORD
step "signoff galjoen_rf_load_rate" signoff run signoff/galjoen_rf_load_rate.toml -j "$THREADS" $RECORD
step "signoff grf_slice_load_rate_function design,bench,coverage,mutants" \
    signoff run signoff/grf_slice_load_rate_function.toml --only design,bench,coverage,mutants -j "$THREADS" \
    --out "$BUILD/signoff/grf_slice_load_rate_function"
step "load-rate benches" make load-rate-sim BUILD="$BUILD"
step "load-rate check on the frozen RTL" make load-rate-sim-frozen BUILD="$BUILD"
step "ECO targets" make eco-targets BUILD="$BUILD" THREADS=4
step "ECO timing exceptions" make eco-exceptions BUILD="$BUILD" THREADS=4
step "ECO partition views against flat timing" make eco-abstract-vs-flat BUILD="$BUILD" THREADS=4
step "ECO top views against flat timing" make eco-top-view-vs-flat BUILD="$BUILD" THREADS=4
step "ECO operand energy" make eco-energy BUILD="$BUILD"
step "ECO clock grf_slice" make eco-clock-report-grf_slice BUILD="$BUILD" THREADS=4
step "ECO clock galjoen_rf" make eco-clock-report-galjoen_rf BUILD="$BUILD" THREADS=4
step "ECO clock trunk layers galjoen_rf" make eco-clock-layers-galjoen_rf BUILD="$BUILD"
step "ECO scan shift grf_slice" make eco-scan-sim-grf_slice BUILD="$BUILD" THREADS=4
step "ECO scan shift galjoen_rf" make eco-scan-sim-galjoen_rf BUILD="$BUILD" THREADS=4
step "ECO reset check grf_slice" make eco-xcheck-grf_slice BUILD="$BUILD"
step "ECO reset check galjoen_rf" make eco-xcheck-galjoen_rf BUILD="$BUILD"
step "ECO equivalence grf_slice" make eco-equiv-final-grf_slice BUILD="$BUILD" THREADS=4
step "ECO equivalence galjoen_rf" make eco-equiv-final-galjoen_rf BUILD="$BUILD" THREADS=4

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
