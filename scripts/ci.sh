#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
export THREADS

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED after $((SECONDS - start)) s"
  fi
}

# ----------------------------------------------------------------------------
# Free space
# ----------------------------------------------------------------------------

# Stop before the first step when build/ cannot hold the run. On a full
# disk every simulation and stage fails with write errors that hide the
# cause.
CI_FREE_GB=${CI_FREE_GB:-15}
mkdir -p build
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
# Model and test cases
# ----------------------------------------------------------------------------

step model python3 -m pytest -q -p no:cacheprovider model/test_model.py

# ----------------------------------------------------------------------------
# Lock, design, testbench, coverage and mutants
# ----------------------------------------------------------------------------

step function signoff run signoff/bullfinch.toml \
  --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci_function

# ----------------------------------------------------------------------------
# Flow at full size through detailed routing
# ----------------------------------------------------------------------------

# The stages fail on an unconstrained endpoint, an unmatched constraint, an
# illegal macro, an unconnected supply, an unrouted net, a router violation
# or a negative slack that signoff/pending does not list.
step flow make finish THREADS="$THREADS"

step early signoff run signoff/bullfinch.toml \
  --early build/bullfinch/3_3_place.def -j "$THREADS" --out build/signoff/ci_early

step floorplan python3 scripts/check_floorplan.py

step equivalence make equivalence

# ----------------------------------------------------------------------------
# Release 1.1, the ECO on the routed layout
# ----------------------------------------------------------------------------

# The patch applies to a copy of the sources, whose model, bench, coverage
# and mutants run as the release's do. The ECO stage then runs on the
# release's final database through its detailed route, and its netlist is
# proved equal to the patched RTL.
step eco_source make eco-source THREADS="$THREADS"

step eco_model python3 -m pytest -q -p no:cacheprovider build/eco1/src/model/test_model.py

step eco_function signoff run signoff/bullfinch_eco1.toml \
  --only lock,design,bench,coverage,mutants -j "$THREADS" --out build/signoff/ci_eco_function

step eco_mutants bash build/eco1/src/scripts/flag_mutants.sh

step eco_flow make eco-finish THREADS="$THREADS"

step eco_equivalence make eco-equivalence THREADS="$THREADS"

# ----------------------------------------------------------------------------
# Release 1.2, the power recovery on the routed layout of release 1.1
# ----------------------------------------------------------------------------

# The stage resizes cells on release 1.1's final database, routes the nets
# whose pins changed through its detailed route, and its netlist is proved
# equal to the patched RTL.
step eco2_flow make eco2-finish THREADS="$THREADS"

step eco2_equivalence make eco2-equivalence THREADS="$THREADS"

# ----------------------------------------------------------------------------
# Release 1.3, the 1.6 GHz grade
# ----------------------------------------------------------------------------

# The grade is release 1.1's RTL implemented anew at 625 ps in release
# 1.0's outline and pins. Its flow runs through its detailed route, its
# constraints are held to the grade's limits on its placement, and its
# netlist is proved equal to its RTL.
step grade_flow make grade-finish THREADS="$THREADS"

step grade_early signoff run signoff/bullfinch_1600.toml \
  --early build/bullfinch_1600/3_3_place.def -j "$THREADS" --out build/signoff/ci_grade_early

step grade_floorplan python3 scripts/check_floorplan.py --grade-settings flow/settings_1600.tcl \
  --floorplan build/bullfinch_1600/2_2_scan_swap.def --placed build/bullfinch_1600/3_3_place.def \
  --routed build/bullfinch_1600/6_final.def --outline-of build/bullfinch/6_final.def

step grade_equivalence make grade-equivalence THREADS="$THREADS"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
