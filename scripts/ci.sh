#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Each layout is built at the thread count of its recorded layout, so that
# CI builds the same layout as the release run. The sign-off runs of the
# function take THREADS.
THREADS=${THREADS:-6}
export THREADS
RELEASE_10_THREADS=6
ECO_THREADS=8
GRADE_THREADS=8
COMPACT_THREADS=8
FIX_THREADS=8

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
step start model python3 -m pytest -q -p no:cacheprovider model/test_model.py
step start eco_source make eco-source THREADS="$ECO_THREADS"
step start fix_source make fix-source THREADS="$FIX_THREADS"

# ----------------------------------------------------------------------------
# Chain 1: releases 1.0, 1.1, 1.2, the derivative and its metal fix
# ----------------------------------------------------------------------------

# Releases 1.1 and 1.2 start from the routed database of the release before
# them, so they run in order. The stages fail on an unconstrained endpoint,
# an unmatched constraint, an illegal macro, an unconnected supply, an
# unrouted net, a router violation or a negative slack that
# signoff/pending does not list.
layouts() {
  step layouts flow make finish THREADS="$RELEASE_10_THREADS"
  touch "$RESULTS/release_10.ended"
  step layouts early signoff run signoff/bullfinch.toml \
    --early build/bullfinch/3_3_place.def -j "$THREADS" --out build/signoff/ci_early
  step layouts floorplan python3 scripts/check_floorplan.py
  step layouts equivalence make equivalence THREADS="$RELEASE_10_THREADS"

  step layouts eco_flow make eco-finish THREADS="$ECO_THREADS"
  step layouts eco_equivalence make eco-equivalence THREADS="$ECO_THREADS"

  step layouts eco2_flow make eco2-finish THREADS="$ECO_THREADS"
  step layouts eco2_equivalence make eco2-equivalence THREADS="$ECO_THREADS"

  # The derivative is release 1.1's RTL laid out anew in its own outline,
  # with spare cells. Its floorplan check takes that outline from its
  # settings.
  step layouts compact_flow make compact-finish THREADS="$COMPACT_THREADS"
  step layouts compact_early signoff run signoff/bullfinch_compact.toml \
    --early build/bullfinch_compact/3_3_place.def -j "$THREADS" --out build/signoff/ci_compact_early
  step layouts compact_floorplan python3 scripts/check_floorplan.py --grade-settings flow/settings_compact.tcl \
    --floorplan build/bullfinch_compact/2_2_scan_swap.def --placed build/bullfinch_compact/3_3_place.def \
    --routed build/bullfinch_compact/6_final.def
  step layouts compact_equivalence make compact-equivalence THREADS="$COMPACT_THREADS"

  # Release 1.5 maps its changed logic onto the derivative's spare gates
  # and routes only the nets that change. It places nothing, so the
  # derivative's early sign-off stands for it.
  step layouts fix_flow make fix-finish THREADS="$FIX_THREADS"
  step layouts fix_floorplan python3 scripts/check_floorplan.py --grade-settings flow/settings_compact.tcl \
    --floorplan build/bullfinch_compact/2_2_scan_swap.def --placed build/bullfinch_compact/3_3_place.def \
    --routed build/compact_eco1/6_final.def
  step layouts fix_equivalence make fix-equivalence THREADS="$FIX_THREADS"
  step layouts fix_mutants bash build/compact_eco1/src/scripts/wrap_mutants.sh
}

# ----------------------------------------------------------------------------
# Chain 2: function checks and the 1.6 GHz grade
# ----------------------------------------------------------------------------

# Lock, design, testbench, coverage and mutants of release 1.0 and of the
# patched sources of releases 1.1 and 1.5, then the grade, which is release
# 1.1's RTL at 625 ps in release 1.0's outline and pins.
function_and_grade() {
  step function function signoff run signoff/bullfinch.toml \
    --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci_function
  step function eco_model python3 -m pytest -q -p no:cacheprovider build/eco1/src/model/test_model.py
  step function eco_function signoff run signoff/bullfinch_eco1.toml \
    --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci_eco_function
  step function eco_mutants bash build/eco1/src/scripts/flag_mutants.sh
  step function fix_model python3 -m pytest -q -p no:cacheprovider build/compact_eco1/src/model/test_model.py
  step function fix_function signoff run signoff/bullfinch_compact_eco1.toml \
    --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci_fix_function

  step function grade_flow make grade-finish THREADS="$GRADE_THREADS"
  step function grade_early signoff run signoff/bullfinch_1600.toml \
    --early build/bullfinch_1600/3_3_place.def -j "$THREADS" --out build/signoff/ci_grade_early
  while [ ! -e "$RESULTS/release_10.ended" ]; do
    sleep 10
  done
  step function grade_floorplan python3 scripts/check_floorplan.py --grade-settings flow/settings_1600.tcl \
    --floorplan build/bullfinch_1600/2_2_scan_swap.def --placed build/bullfinch_1600/3_3_place.def \
    --routed build/bullfinch_1600/6_final.def --outline-of build/bullfinch/6_final.def
  step function grade_equivalence make grade-equivalence THREADS="$GRADE_THREADS"
}

# The grade's floorplan check reads release 1.0's final DEF, which chain 1
# builds first, so chain 2 waits for that step to end.
layouts &
layouts_pid=$!
function_and_grade &
function_pid=$!
wait "$layouts_pid" "$function_pid"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

echo "ci: wall time of each step, s"
cat "$RESULTS"/start.results "$RESULTS"/layouts.results "$RESULTS"/function.results \
  | awk '{printf "ci:   %-22s %-7s %5d\n", $1, $2, $3}'
passed=$(cat "$RESULTS"/*.results | grep -c " passed ")
failed=$(cat "$RESULTS"/*.results | grep -c " FAILED ")
expected=29
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((passed + failed)) of $expected steps reported a result"
  failed=$((failed + expected - passed - failed))
fi
echo "ci: total $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
