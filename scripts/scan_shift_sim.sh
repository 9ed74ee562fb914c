#!/usr/bin/env bash
# Gate-level scan shift simulation

set -euo pipefail

cd "$(dirname "$0")/.."

NETLIST=${1:-${SCAN_SHIFT_NETLIST:-build/flow/final.v}}
WORK=${SCAN_SHIFT_DIR:-build/scan_shift}
TIME_LIMIT=${SCAN_SHIFT_TIME_LIMIT:-3600}
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
WRAPPERS=tests/scan_shift/delayed_flops.v
total_start=$SECONDS

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
design_files=(
  "$NETLIST"
  "$WRAPPERS"
  "$CELL_MODELS/sg13g2_udp.v"
  "$SRAM_MODELS/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$SRAM_MODELS/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tests/scan_shift/scan_shift_tb.v
)
for file in "${design_files[@]}" "$CELL_MODELS/sg13g2_stdcell.v" tests/scan_shift/trace_chains.py; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$WORK"
echo "Netlist $NETLIST, work folder $WORK"

# Trace the chains from scan_in to scan_out
echo "Tracing the scan chains"
python3 tests/scan_shift/trace_chains.py "$NETLIST" --lengths "$WORK/lengths.txt" | tee "$WORK/trace.log" \
  || fail "the chains do not trace, see $WORK/trace.log"
read -r -a lengths < "$WORK/lengths.txt"

# Check that every flop type in the netlist has a delayed wrapper
mapfile -t wrapped < <(sed -n -E 's/^module (sg13g2_[a-z0-9_]+) .*/\1/p' "$WRAPPERS")
mapfile -t used < <(sed -n -E 's/^ *(sg13g2_(s?dfr|sdfbb)[a-z0-9_]*) .*/\1/p' "$NETLIST" | sort -u)
for cell in "${used[@]}"; do
  [[ " ${wrapped[*]} " == *" $cell "* ]] || fail "flop $cell has no wrapper in $WRAPPERS"
done
echo "Flop types ${used[*]} wrapped with an output delay"

# Rename the wrapped flops in a copy of the kit's cell models
rename=""
for cell in "${wrapped[@]}"; do
  rename+="s/^module $cell /module ${cell}_zero_delay /;"
done
sed -E "$rename" "$CELL_MODELS/sg13g2_stdcell.v" > "$WORK/sg13g2_stdcell_renamed.v"
[ "$(grep -c '_zero_delay ' "$WORK/sg13g2_stdcell_renamed.v")" -eq "${#wrapped[@]}" ] \
  || fail "the cell models do not define every wrapped flop once"

# Compile
start=$SECONDS
echo "Compiling $NETLIST with iverilog -g2012"
if ! iverilog -g2012 -s scan_shift_tb -o "$WORK/scan_shift.vvp" "${design_files[@]}" \
  "$WORK/sg13g2_stdcell_renamed.v" > "$WORK/compile.log" 2>&1; then
  grep -i -m 20 error "$WORK/compile.log" || tail -20 "$WORK/compile.log"
  fail "iverilog could not compile the netlist, see $WORK/compile.log"
fi
echo "Compiled in $((SECONDS - start)) s"

# Simulate
start=$SECONDS
echo "Simulating with ${lengths[*]}, time limit $TIME_LIMIT s"
status=0
timeout "$TIME_LIMIT" vvp -n "$WORK/scan_shift.vvp" "${lengths[@]}" 2>&1 | tee "$WORK/simulation.log" || status=$?
echo "Simulated in $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"

# Judge the run by the bench verdict
verdict=$(grep -E '^SCAN-SHIFT (PASS|FAIL)' "$WORK/simulation.log" | tail -n 1 || true)
[ "$verdict" = "SCAN-SHIFT PASS" ] || fail "no pass from the bench, see $WORK/simulation.log"
echo "Run time $((SECONDS - total_start)) s"
echo "SCAN-SHIFT PASS"
