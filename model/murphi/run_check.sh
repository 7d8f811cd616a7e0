#!/bin/sh
# ==============================================================================
# run_check.sh
# Build and run one model configuration
# ==============================================================================

# Usage: run_check.sh BUILD_DIR NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must end with.

set -u

build=$1
name=$2
model=$3
expect=$4
shift 4

here=$(dirname "$0")
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

# Constant overrides
script=""
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  script="$script s/^\(  $constant *\): [^;]*;/\1: $value;/;"
  if ! grep -q "^  $constant *:" "$here/$model.m"; then
    echo "$name: FAIL (no constant $constant in $model.m)"
    exit 1
  fi
done
sed -e "$script" "$here/$model.m" > "$build/$name.m"

# The message model's quiescent rule lets a stuck state stand for a deadlock.
# The pipeline model always has an idle edge and checks draining itself.
# The states are small, so they are stored unpacked for speed.
if [ "$model" = messages ]; then
  deadlock=stuck
else
  deadlock=off
fi

if ! rumur --threads 4 --pack-state off --deadlock-detection "$deadlock" --output "$build/$name.c" "$build/$name.m" > "$build/$name.gen.log" 2>&1; then
  echo "$name: FAIL (model does not compile, see $build/$name.gen.log)"
  exit 1
fi
if ! cc -O3 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
  echo "$name: FAIL (verifier does not build, see $build/$name.cc.log)"
  exit 1
fi

timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
summary=$(grep -E "states, [0-9]+ rules fired" "$build/$name.log" | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "$name: FAIL (time-out after $limit s)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: pass, $summary"
    exit 0
  fi
  echo "$name: FAIL (exit $status), $(grep -E 'failed|deadlock|not hit' "$build/$name.log" | head -1 | sed 's/^[[:space:]]*//')"
  exit 1
fi

if [ $status -eq 1 ] && grep -q "$expect" "$build/$name.log"; then
  echo "$name: fails as it must ($expect), $summary"
  exit 0
fi
echo "$name: FAIL (exit $status, expected the error '$expect')"
exit 1
