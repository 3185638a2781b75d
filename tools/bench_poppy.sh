#!/usr/bin/env bash
# ============================================================================
# bench_poppy.sh
# Four-state testbench runs in Poppy
# ============================================================================

set -u
cd "$(dirname "$0")/.."

LOGS=build/bench/poppy
SEED=${SEED:-1}

scripts/run_bench.sh --prepare > /dev/null || exit 1
mkdir -p "$LOGS"

# One run from the command line, else every run of design.json
if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(scripts/run_bench.sh --list)
fi

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$LOGS/${name//[^A-Za-z0-9_=,.-]/_}.log"

  # shellcheck disable=SC2086
  poppy sim -f build/bench/files.f --top bullfinch_tb --seed "$SEED" \
    $plusargs +period_ns=0.703 > "$log" 2>&1
  status=$?

  last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'pass  %s\n' "$name"
  else
    failed=$((failed + 1))
    printf 'FAIL  %s\n      %s\n' "$name" "$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e 'rror' "$log")"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
