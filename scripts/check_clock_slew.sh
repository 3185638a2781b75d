#!/usr/bin/env bash
# ============================================================================
# check_clock_slew.sh
# Clock-tree pin slew of the routed layout
# ============================================================================

set -u
cd "$(dirname "$0")/.."

CHECK_DEF=build/bullfinch_compact/6_final.def
CHECK_SPEF=build/bullfinch_compact/6_final.spef
FUNC_SDC=constraints/func.sdc
SHIFT_SDC=constraints/shift.sdc
CHECK_CORNERS="SS TT FF"
CHECK_LIMIT=60
WORK=build/checks/clock_slew
RUN_SECONDS=1200

while [ $# -gt 0 ]; do
  case "$1" in
    --def)       CHECK_DEF="$2"; shift ;;
    --spef)      CHECK_SPEF="$2"; shift ;;
    --func-sdc)  FUNC_SDC="$2"; shift ;;
    --shift-sdc) SHIFT_SDC="$2"; shift ;;
    --work)      WORK="$2"; shift ;;
    *)
      echo "usage: $0 [--def FILE] [--spef FILE] [--func-sdc FILE] [--shift-sdc FILE] [--work FOLDER]" >&2
      exit 2
      ;;
  esac
  shift
done

command -v openroad > /dev/null || { echo "FAIL  check could not run: openroad is not on PATH"; exit 1; }
mkdir -p "$WORK"
export CHECK_DEF CHECK_SPEF CHECK_CORNERS CHECK_LIMIT

# ----------------------------------------------------------------------------
# One session a mode, side by side
# ----------------------------------------------------------------------------

start=$(date +%s)
declare -A session
for mode in func shift; do
  sdc=$FUNC_SDC
  [ "$mode" = shift ] && sdc=$SHIFT_SDC
  CHECK_MODE=$mode CHECK_SDC=$sdc timeout "$RUN_SECONDS" \
    openroad -no_init -no_splash -threads 1 -exit scripts/clock_slew.tcl > "$WORK/$mode.log" 2>&1 &
  session[$mode]=$!
done

passed=0
failed=0
corner_count=$(echo "$CHECK_CORNERS" | wc -w)
for mode in func shift; do
  wait "${session[$mode]}"
  status=$?
  log=$WORK/$mode.log
  grep -e "^$mode: " -e '^PASS  ' -e '^FAIL  ' -e '^        no slew' "$log"
  mode_passed=$(grep -c '^PASS  ' "$log")
  mode_failed=$(grep -c '^FAIL  ' "$log")
  if [ $((mode_passed + mode_failed)) -ne "$corner_count" ] || \
     { [ "$status" -ne 0 ] && [ "$mode_failed" -eq 0 ]; }; then
    reason=$(grep -m 1 -e '^Error' -e '^\[ERROR' "$log")
    [ "$status" -eq 124 ] && reason="openroad ran past $RUN_SECONDS s"
    echo "FAIL  $mode could not be checked: ${reason:-exit status $status}, see $log"
    mode_passed=0
    mode_failed=$corner_count
  fi
  passed=$((passed + mode_passed))
  failed=$((failed + mode_failed))
done

echo "clock slew $(( $(date +%s) - start )) s, limit $CHECK_LIMIT ps, logs in $WORK"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
