#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Builds the testbench with Verilator and runs every run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

BUILD=build/bench
THREADS=3
PERIOD_NS=0.703
RUN_SECONDS=60

prepare_only=0
list_only=0
only=""
design=()
while [ $# -gt 0 ]; do
  case "$1" in
    --prepare) prepare_only=1 ;;
    --list)    list_only=1 ;;
    --only)    only="$2"; shift ;;
    --design)  design+=("$2"); shift ;;
    *)
      echo "usage: $0 [--prepare] [--list] [--only TEXT] [--design FILE]..." >&2
      exit 2
      ;;
  esac
  shift
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The runs are the plusargs entries of the bench in design.json, so that
# local runs and sign-off run the same list.
if ! mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]') || \
   [ ${#runs[@]} -eq 0 ]; then
  echo "no bench plusargs in design.json" >&2
  exit 1
fi
if [ "$list_only" -eq 1 ]; then
  printf '%s\n' "${runs[@]}"
  exit 0
fi

mkdir -p "$BUILD/logs"

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------

# The kit's bank model ORs a write into the old word. The copy here writes
# the word plainly, as the sign-off simulation does, and is otherwise unchanged.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$BUILD/fakeram_256x64.v"
if grep -q '| (mem\[addr_in\])' "$BUILD/fakeram_256x64.v" || \
   ! grep -q 'mem\[addr_in\] <= wd_in;' "$BUILD/fakeram_256x64.v"; then
  echo "the write line of fakeram_256x64.v was not found, so the model was not corrected" >&2
  exit 1
fi

icg_model=$(grep -l '^module ICGx1_ASAP7_75t_R' "$FLOW_HOME"/platforms/asap7/verilog/stdcell/*.v | head -n 1)
if [ -z "$icg_model" ]; then
  echo "no model of ICGx1_ASAP7_75t_R in the kit" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

{
  echo "$icg_model"
  echo "$BUILD/fakeram_256x64.v"
  [ -f tb/models/fakeram7_128x64.sv ] && echo "tb/models/fakeram7_128x64.sv"
  if [ ${#design[@]} -gt 0 ]; then
    printf '%s\n' "${design[@]}"
  else
    echo "rtl/bullfinch_pkg.sv"
    ls rtl/*.sv | grep -v '^rtl/bullfinch_pkg.sv$'
  fi
  ls tb/*.sv
} > "$BUILD/files.f"

if [ "$prepare_only" -eq 1 ]; then
  echo "file list in $BUILD/files.f"
  exit 0
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
       --top-module bullfinch_tb -j "$THREADS" --Mdir "$BUILD/obj" \
       -o bullfinch_tb -f "$BUILD/files.f" > "$BUILD/logs/build.log" 2>&1; then
  grep -m 5 '%Error' "$BUILD/logs/build.log"
  echo "build failed, see $BUILD/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when its last line of its own (the simulator's lines start
# with "- ") is BENCH PASS, with no failure, error or assertion before it.
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  if [ -n "$only" ] && [[ "$plusargs" != *"$only"* ]]; then
    continue
  fi
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/logs/${name//[^A-Za-z0-9_=,.-]/_}.log"

  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$RUN_SECONDS" "$BUILD/obj/bullfinch_tb" $plusargs "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  verdict=pass
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || \
     grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log"; then
    verdict=FAIL
  fi

  figures=$(grep '^FIGURE ' "$log" | awk '{printf "%s %s  ", $2, $3}')
  printf '%-4s  %-34s %6.2f s  %s\n' "$verdict" "$name" "$seconds" "$figures"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    first=$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log")
    echo "      ${first:-exit status $status, no message}"
  fi
done
printf 'runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
