#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

cd "$(dirname "$0")/.."

WORK=${FOUR_STATE_DIR:-build/four_state}
TIME_LIMIT=${FOUR_STATE_TIME_LIMIT:-1800}
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
  echo "FOUR-STATE FAIL: $*"
  exit 1
}

# Check the tools
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Take the RTL from design.json, or the given files with the kit's cell models
if [ $# -eq 0 ]; then
  mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  design_files+=(tests/unit/common/sg13g2_slgcp_1.sv)
  echo "Design: RTL from design.json, clock gate model tests/unit/common/sg13g2_slgcp_1.sv"
else
  design_files=("$@" "$CELL_MODELS/sg13g2_stdcell.v" "$CELL_MODELS/sg13g2_udp.v")
  echo "Design: $*, with the kit's standard-cell models"
fi
design_files+=(
  "$SRAM_MODELS/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$SRAM_MODELS/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tests/four_state/four_state_tb.v
)
for file in "${design_files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Compile
mkdir -p "$WORK"
start=$SECONDS
echo "Compiling ${#design_files[@]} files with iverilog -g2012 into $WORK"
if ! iverilog -g2012 -s four_state_tb -o "$WORK/four_state.vvp" "${design_files[@]}" > "$WORK/compile.log" 2>&1; then
  cat "$WORK/compile.log"
  fail "iverilog could not compile the design, see $WORK/compile.log"
fi
echo "Compiled in $((SECONDS - start)) s"

# Simulate
start=$SECONDS
echo "Simulating, time limit $TIME_LIMIT s"
status=0
timeout "$TIME_LIMIT" vvp -n "$WORK/four_state.vvp" 2>&1 | tee "$WORK/simulation.log" || status=$?
echo "Simulated in $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"

# Judge the run by the bench verdict
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$WORK/simulation.log" | tail -n 1 || true)
[ "$verdict" = "FOUR-STATE PASS" ] || fail "no pass from the bench, see $WORK/simulation.log"
echo "FOUR-STATE PASS"
