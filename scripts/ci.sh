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
# Result
# ----------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
