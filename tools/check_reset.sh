#!/usr/bin/env bash
# ============================================================================
# check_reset.sh
# Four-state reset of the netlist in Poppy
# ============================================================================

set -u
cd "$(dirname "$0")/.."

NETLIST=build/bullfinch_compact/6_final.v
WORK=build/checks/reset
RESET_CYCLES=8
AFTER_CYCLES=32
RUN_SECONDS=300

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) NETLIST="$2"; shift ;;
    --work)    WORK="$2"; shift ;;
    *)
      echo "usage: $0 [--netlist FILE] [--work FOLDER]" >&2
      exit 2
      ;;
  esac
  shift
done

fail() {
  echo "FAIL  check could not run: $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
[ -f "$NETLIST" ] || fail "no netlist $NETLIST"
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Models and testbench
# ----------------------------------------------------------------------------

python3 scripts/cell_models.py "$NETLIST" "$WORK/cells.v" > "$WORK/models.log" 2>&1 ||
  fail "$(cat "$WORK/models.log")"

# The macros drive X, so that no control output can lean on a word that
# reset does not clear.
cat > "$WORK/macros.v" << 'EOF'
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
                       input [63:0] wd_in, input clk, input ce_in);
  assign rd_out = 'x;
endmodule

module fakeram7_128x64 (output [63:0] rd_out, input [6:0] addr_in, input we_in,
                        input [63:0] wd_in, input clk, input ce_in);
  assign rd_out = 'x;
endmodule
EOF

# Every flop starts unknown, and so does core_rst_n until the reset starts.
cat > "$WORK/reset_tb.sv" << EOF
\`timescale 1ns/1ps

module reset_tb;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         cmd_valid = 1'b0;
  logic [1:0]   cmd_type = '0;
  logic [127:0] cmd_data = '0;
  wire          cmd_ready;
  logic         vtx_ready = 1'b0;
  wire          vtx_valid;
  wire  [191:0] vtx_data;
  wire  [7:0]   vtx_tag;

  bullfinch dut (.*);

  always #5 core_clk = ~core_clk;

  initial begin
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int cycle = 0; cycle < $RESET_CYCLES; cycle++) begin
      @(negedge core_clk);
      \$display("DURING %0d %b %b", cycle, cmd_ready, vtx_valid);
    end
    core_rst_n = 1'b1;
    for (int cycle = 0; cycle < $AFTER_CYCLES; cycle++) begin
      @(negedge core_clk);
      \$display("AFTER %0d %b %b", cycle, cmd_ready, vtx_valid);
    end
    \$display("RESET DONE");
    \$finish;
  end
endmodule
EOF

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

start=$(date +%s)
timeout "$RUN_SECONDS" poppy sim "$WORK/reset_tb.sv" "$WORK/macros.v" "$WORK/cells.v" "$NETLIST" \
  --top reset_tb -nospecify --threads 3 > "$WORK/run.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "poppy ran past $RUN_SECONDS s, see $WORK/run.log"
[ "$status" -eq 0 ] || fail "poppy exited with $status, see $WORK/run.log"
grep -qx 'RESET DONE' "$WORK/run.log" || fail "the run did not finish, see $WORK/run.log"
[ "$(grep -c '^AFTER ' "$WORK/run.log")" -eq "$AFTER_CYCLES" ] ||
  fail "the run gave no value for some cycle after reset, see $WORK/run.log"

# ----------------------------------------------------------------------------
# Control outputs after release
# ----------------------------------------------------------------------------

echo "$(grep -c '^DURING ' "$WORK/run.log") cycles of reset from unknown state, vtx_ready at 0," \
     "$AFTER_CYCLES cycles after release, $(( $(date +%s) - start )) s"
failed=0
for column in 3:cmd_ready 4:vtx_valid; do
  field=${column%%:*}
  port=${column#*:}
  values=$(awk -v field="$field" '$1 == "DURING" || $1 == "AFTER" { printf "%s", $field }' "$WORK/run.log")
  unknown=$(awk -v field="$field" '$1 == "AFTER" && $field !~ /^[01]$/ { count++ } END { print count + 0 }' "$WORK/run.log")
  if [ "$unknown" -eq 0 ]; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%s  %-9s unknown in %d of %d cycles after release  (reset %s, after %s)\n' \
    "$verdict" "$port" "$unknown" "$AFTER_CYCLES" "${values:0:$RESET_CYCLES}" "${values:$RESET_CYCLES}"
done

echo "$((2 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
