#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# The layout is built at the thread count of its recorded run, so that CI
# builds the same layout as the release run. The sign-off runs of the
# function take THREADS.
THREADS=${THREADS:-6}
export THREADS
LAYOUT_THREADS=8

RESULTS=build/ci
rm -rf "$RESULTS"
mkdir -p "$RESULTS"

# A step prints one line when it ends and appends its result to its
# chain's file: name, passed or FAILED, wall seconds.
step() {
  local chain=$1
  local name=$2
  shift 2
  local start=$SECONDS
  if "$@" > "$RESULTS/$name.log" 2>&1; then
    echo "$name passed $((SECONDS - start))" >> "$RESULTS/$chain.results"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "$name FAILED $((SECONDS - start))" >> "$RESULTS/$chain.results"
    echo "ci: $name FAILED after $((SECONDS - start)) s, log follows"
    tail -n 40 "$RESULTS/$name.log" | sed "s/^/ci: $name: /"
  fi
}

# ----------------------------------------------------------------------------
# Free space
# ----------------------------------------------------------------------------

# Stop before the first step when build/ cannot hold the run. On a full
# disk every simulation and stage fails with write errors that hide the
# cause.
CI_FREE_GB=${CI_FREE_GB:-15}
free_gb=$(df -Pk build/. | awk 'NR == 2 && $4 ~ /^[0-9]+$/ {print int($4 / 1048576)}')
if [ -z "$free_gb" ]; then
  echo "ci: could not read the free space under build/"
  exit 1
fi
if [ "$free_gb" -lt "$CI_FREE_GB" ]; then
  echo "ci: $free_gb GB free under build/, the run needs $CI_FREE_GB GB"
  exit 1
fi
echo "ci: $free_gb GB free under build/"

# ----------------------------------------------------------------------------
# Shared start
# ----------------------------------------------------------------------------

# The patched copy of the sources is made once, before both chains read it.
step start source make source THREADS="$LAYOUT_THREADS"

# ----------------------------------------------------------------------------
# Chain 1: the layout
# ----------------------------------------------------------------------------

# The stages fail on an unconstrained endpoint, an unmatched constraint, an
# illegal macro, an unconnected supply, an unrouted net, a router violation
# or a negative slack that signoff/pending does not list.
layout() {
  step layout flow make finish THREADS="$LAYOUT_THREADS"
  step layout early signoff run signoff/bullfinch_compact.toml \
    --early build/bullfinch_compact/3_3_place.def -j "$THREADS" --out build/signoff/ci_early
  step layout floorplan python3 scripts/check_floorplan.py --grade-settings flow/settings_compact.tcl \
    --floorplan build/bullfinch_compact/2_2_scan_swap.def --placed build/bullfinch_compact/3_3_place.def \
    --routed build/bullfinch_compact/6_final.def
  step layout equivalence make equivalence THREADS="$LAYOUT_THREADS"
  step layout macro_hold python3 scripts/check_macro_hold.py --netlist build/bullfinch_compact/6_final.v \
    --work build/checks/ci_macro_hold
}

# ----------------------------------------------------------------------------
# Chain 2: the function
# ----------------------------------------------------------------------------

# Model tests, then lock, design, testbench, coverage and mutants of the
# patched sources, and the mutant scripts of the two functional patches.
function_checks() {
  step function model python3 -m pytest -q -p no:cacheprovider build/bullfinch_compact/src/model/test_model.py
  step function function signoff run signoff/bullfinch_compact.toml \
    --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci_function
  step function flag_mutants bash build/bullfinch_compact/src/scripts/flag_mutants.sh
  step function wrap_mutants bash build/bullfinch_compact/src/scripts/wrap_mutants.sh
}

layout &
layout_pid=$!
function_checks &
function_pid=$!
wait "$layout_pid" "$function_pid"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

echo "ci: wall time of each step, s"
cat "$RESULTS"/start.results "$RESULTS"/layout.results "$RESULTS"/function.results \
  | awk '{printf "ci:   %-22s %-7s %5d\n", $1, $2, $3}'
passed=$(cat "$RESULTS"/*.results | grep -c " passed ")
failed=$(cat "$RESULTS"/*.results | grep -c " FAILED ")
expected=10
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((passed + failed)) of $expected steps reported a result"
  failed=$((failed + expected - passed - failed))
fi
echo "ci: total $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
