#!/usr/bin/env bash
# ============================================================================
# check_stall_path.sh
# Stall-path slack of the routed layout at SS and FF
# ============================================================================

set -u
cd "$(dirname "$0")/.."

CHECK_DEF=build/bullfinch_compact/6_final.def
CHECK_SPEF=build/bullfinch_compact/6_final.spef
CHECK_SDC=constraints/func.sdc
CHECK_MODE=func
CHECK_CORNERS="SS FF"
CHECK_STALL_REGISTER='u_vertex_output.ready_sample*'
WORK=build/checks/stall_path
RUN_SECONDS=1200

while [ $# -gt 0 ]; do
  case "$1" in
    --def)  CHECK_DEF="$2"; shift ;;
    --spef) CHECK_SPEF="$2"; shift ;;
    --sdc)  CHECK_SDC="$2"; shift ;;
    --work) WORK="$2"; shift ;;
    *)
      echo "usage: $0 [--def FILE] [--spef FILE] [--sdc FILE] [--work FOLDER]" >&2
      exit 2
      ;;
  esac
  shift
done

command -v openroad > /dev/null || { echo "FAIL  check could not run: openroad is not on PATH"; exit 1; }
mkdir -p "$WORK"
log=$WORK/stall_path.log
export CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_MODE CHECK_CORNERS CHECK_STALL_REGISTER

start=$(date +%s)
timeout "$RUN_SECONDS" openroad -no_init -no_splash -threads 3 -exit scripts/stall_path.tcl > "$log" 2>&1
status=$?
sed -n -e '/^stall register /p' -e '/^        not reached/p' -e '/^\(PASS\|FAIL\)  /p' "$log"

passed=$(grep -c '^PASS  ' "$log")
failed=$(grep -c '^FAIL  ' "$log")
expected=$(( 4 * $(echo "$CHECK_CORNERS" | wc -w) ))
if [ $((passed + failed)) -ne "$expected" ] || { [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; }; then
  reason=$(grep -m 1 -e '^Error' -e '^\[ERROR' "$log")
  [ "$status" -eq 124 ] && reason="openroad ran past $RUN_SECONDS s"
  echo "FAIL  check could not run: ${reason:-exit status $status}, see $log"
  passed=0
  failed=$expected
fi

echo "stall path $(( $(date +%s) - start )) s, worst paths in $log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
