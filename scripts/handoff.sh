#!/usr/bin/env bash
# Views for the chip top

set -euo pipefail

cd "$(dirname "$0")/.."

export FLOW_BUILD=${FLOW_BUILD:-build/flow}
HANDOFF_DIR=${HANDOFF_DIR:-build/handoff}
SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff/full}
SIGNOFF_CONFIG=${SIGNOFF_CONFIG:-signoff/bokaro_ina.toml}
HANDOFF_JOBS=${HANDOFF_JOBS:-3}
CORNERS=${CORNERS:-slow fast typ}
MODES="func shift"
SIGNOFF_REPORTS="setup hold max_slew max_capacitance"
total_start=$SECONDS

fail() {
  echo "HANDOFF FAIL: $*"
  exit 1
}

# Name each corner as sign-off does, from its cell library
signoff_corner() {
  local variable
  variable="$(tr '[:lower:]' '[:upper:]' <<< "$1")_LIB_FILES"
  [ -n "${!variable:-}" ] || fail "$variable is not set: run through make"
  local library
  library=$(basename "$(awk '{print $1}' <<< "${!variable}")" .lib)
  echo "${library#sg13g2_stdcell_}"
}

# Run the sessions of one step, a few at a time
run_parallel() {
  local step=$1
  shift
  local pids=() names=() status=0
  for job in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$HANDOFF_JOBS" ]; do
      sleep 2
    done
    eval "$job" &
    pids+=($!)
    names+=("$job")
  done
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || { echo "Failed: ${names[$index]}"; status=1; }
  done
  [ "$status" -eq 0 ] || fail "$step: a session failed, see $HANDOFF_DIR/logs"
}

# Check the tools and inputs
for tool in openroad sta python3 git sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
inputs=("$FLOW_BUILD/final.odb" "$FLOW_BUILD/final_filled.gds" "$SIGNOFF_OUT/report.json" "$SIGNOFF_CONFIG" "${TECH_LEF:?}")
for corner in $CORNERS; do
  long=$(signoff_corner "$corner")
  inputs+=("$SIGNOFF_OUT/parasitics/$long.spef" "$FLOW_BUILD/views/bokaro_ina_$corner.lib")
  for mode in $MODES; do
    for report in $SIGNOFF_REPORTS; do
      inputs+=("$SIGNOFF_OUT/timing/$mode/$long/$report.rpt")
    done
  done
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing or empty $file"
done
for corner in $CORNERS; do
  [ "$FLOW_BUILD/views/bokaro_ina_$corner.lib" -nt "$FLOW_BUILD/final.odb" ] \
    || fail "the $corner Liberty view is older than final.odb: run make views"
done
dirty=$(git status --porcelain --untracked-files=no -- flow scripts tests/scan_shift signoff Makefile)
[ -z "$dirty" ] || fail "flow files differ from the commit, so the views would not follow from it: $dirty"
echo "Inputs: $FLOW_BUILD, $SIGNOFF_OUT, commit $(git rev-parse --short HEAD)"

rm -rf "$HANDOFF_DIR"
mkdir -p "$HANDOFF_DIR"/{logs,work,gds,liberty,spef,sdc,scan}
OPENROAD="openroad -exit -no_init -no_splash -threads 1"

# Write the netlist and the raw abstract
start=$SECONDS
echo "Writing the netlist and the abstract from $FLOW_BUILD/final.odb"
HANDOFF_DIR=$HANDOFF_DIR $OPENROAD flow/handoff.tcl > "$HANDOFF_DIR/logs/handoff.log" 2>&1 \
  || { tail -5 "$HANDOFF_DIR/logs/handoff.log"; fail "flow/handoff.tcl failed"; }
echo "Wrote them in $((SECONDS - start)) s"

# Fix up and check the abstract
python3 scripts/handoff_lef.py "$HANDOFF_DIR/work/bokaro_ina_raw.lef" --tech "$TECH_LEF" \
  --lef "$HANDOFF_DIR/lef/bokaro_ina.lef" --pins "$HANDOFF_DIR/lef/pins.tsv" | tee "$HANDOFF_DIR/logs/lef.log" \
  || fail "the abstract does not check, see $HANDOFF_DIR/logs/lef.log"

# Trace the scan chains of the netlist
python3 tests/scan_shift/trace_chains.py "$HANDOFF_DIR/netlist/bokaro_ina.v" --lengths "$HANDOFF_DIR/work/lengths.txt" \
  --order "$HANDOFF_DIR/scan/chain_order.tsv" --summary "$HANDOFF_DIR/scan/chains.tsv" | tee "$HANDOFF_DIR/logs/chains.log" \
  || fail "the chains do not trace, see $HANDOFF_DIR/logs/chains.log"

# Write the constraints of each mode at each corner
start=$SECONDS
echo "Writing the constraints, $HANDOFF_JOBS sessions at a time"
sessions=()
for corner in $CORNERS; do
  long=$(signoff_corner "$corner")
  for mode in $MODES; do
    sessions+=("HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SPEF=$SIGNOFF_OUT/parasitics/$long.spef \
      HANDOFF_SDC=$HANDOFF_DIR/sdc/bokaro_ina_${mode}_$corner.sdc $OPENROAD flow/handoff_sdc.tcl \
      > $HANDOFF_DIR/logs/sdc_${mode}_$corner.log 2>&1")
  done
done
run_parallel constraints "${sessions[@]}"
echo "Wrote ${#sessions[@]} constraint files in $((SECONDS - start)) s"

# Time the shipped netlist with the shipped constraints
start=$SECONDS
echo "Timing the ports, one corner and mode a session"
sessions=()
for corner in $CORNERS; do
  long=$(signoff_corner "$corner")
  for mode in $MODES; do
    sessions+=("HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SPEF=$SIGNOFF_OUT/parasitics/$long.spef \
      HANDOFF_SDC=$HANDOFF_DIR/sdc/bokaro_ina_${mode}_$corner.sdc HANDOFF_NETLIST=$HANDOFF_DIR/netlist/bokaro_ina.v \
      HANDOFF_REPORTS=$HANDOFF_DIR/timing/$mode/$corner sta -no_init -no_splash -threads 1 -exit flow/handoff_timing.tcl \
      > $HANDOFF_DIR/logs/timing_${mode}_$corner.log 2>&1")
  done
done
run_parallel timing "${sessions[@]}"
echo "Timed ${#sessions[@]} sessions in $((SECONDS - start)) s"

# Copy the run's own files
echo "Copying the layout, Liberty views, parasitics and sign-off reports"
cp "$FLOW_BUILD/final_filled.gds" "$HANDOFF_DIR/gds/bokaro_ina.gds"
for corner in $CORNERS; do
  long=$(signoff_corner "$corner")
  cp "$FLOW_BUILD/views/bokaro_ina_$corner.lib" "$HANDOFF_DIR/liberty/"
  cp "$SIGNOFF_OUT/parasitics/$long.spef" "$HANDOFF_DIR/spef/bokaro_ina_$corner.spef"
  for mode in $MODES; do
    for report in $SIGNOFF_REPORTS; do
      cp "$SIGNOFF_OUT/timing/$mode/$long/$report.rpt" "$HANDOFF_DIR/timing/$mode/$corner/"
    done
  done
done
rm -rf "$HANDOFF_DIR/work"

# Write and check the manifest
corner_names=()
for corner in $CORNERS; do
  corner_names+=("$corner=$(signoff_corner "$corner")")
done
python3 scripts/handoff_manifest.py write "$HANDOFF_DIR" --report "$SIGNOFF_OUT/report.json" --config "$SIGNOFF_CONFIG" \
  --odb "$FLOW_BUILD/final.odb" --corners "${corner_names[@]}" || fail "the manifest was not written"
python3 scripts/handoff_manifest.py check "$HANDOFF_DIR" --corners $CORNERS || fail "the views do not check"
echo "Run time $((SECONDS - total_start)) s"
echo "HANDOFF PASS: $HANDOFF_DIR"
