#!/bin/bash
# Floorplan and flow check self-test

set -u
build=${FLOW_BUILD:-build/flow}
work=$build/selftest
openroad="openroad -exit -no_init -threads ${NUM_CORES:-8}"
passed=0
failed=0
mkdir -p "$work"

# Run a check and compare its verdict and output with the expected ones
expect() {
  local verdict=$1 text=$2 label=$3
  shift 3
  echo "Running: $label"
  "$@" > "$work/last.log" 2>&1
  local status=$?
  local verdict_ok=0
  if [[ $verdict == pass && $status -eq 0 ]] || [[ $verdict == fail && $status -ne 0 ]]; then
    verdict_ok=1
  fi
  if [[ $verdict_ok -eq 1 ]] && grep -q -E -- "$text" "$work/last.log"; then
    echo "  ok: exit $status, found '$text'"
    passed=$((passed + 1))
  else
    echo "  WRONG: exit $status, expected $verdict with '$text'"
    tail -20 "$work/last.log"
    failed=$((failed + 1))
  fi
}

for file in "$build/3_floorplan.odb" "$build/5_global_place.odb"; do
  if [[ ! -f $file ]]; then
    echo "Missing $file: run make global-place first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Good design and settings
expect pass "0 failed" "floorplan check on the placed design" \
  $openroad scripts/check_floorplan.tcl
expect pass "0 failed" "flow check in func" \
  env CHECK_MODE=func $openroad flow/check.tcl

# Wrong chain count and routing layer
sed -e 's/^export DFT_CHAINS = .*/export DFT_CHAINS = 4/' \
  -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal2/' flow/config.mk > "$work/config.mk"
expect fail "FAIL DFT_CHAINS asks for 8" "floorplan check with 4 scan chains" \
  env CHECK_CONFIG="$work/config.mk" $openroad scripts/check_floorplan.tcl
expect fail "FAIL MAX_ROUTING_LAYER is Metal5" "floorplan check with signals on TopMetal2" \
  env CHECK_CONFIG="$work/config.mk" $openroad scripts/check_floorplan.tcl

# Wrong placement: a south SRAM turned upright, a burst pin moved north, a cell in a halo, two SRAMs overlapping, a
# supply pin cut off and a clock gate's test enable left open
cat > "$work/break.tcl" <<'EOF'
read_db $::env(FLOW_BUILD)/5_global_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *u_burst_bank1* $name] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
  }
  if {[string match *u_error_bank0* $name] && [[$inst getMaster] isBlock]} {
    set error_bank $inst
  }
  if {[string match *u_burst_bank0* $name] && [[$inst getMaster] isBlock]} {
    set burst_bank $inst
  }
}
set box [$burst_bank getBBox]
$error_bank setPlacementStatus PLACED
$error_bank setLocation [expr {[$box xMin] + 100000}] [$box yMin]
foreach iterm [$error_bank getITerms] {
  if {[[$iterm getMTerm] getName] eq "VDD!"} {
    $iterm disconnect
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$box xMin] + 10000}] [expr {[$box yMin] - 20000}]
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    [$inst findITerm SCE] disconnect
    break
  }
}
set cut 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [incr cut] == 5000} {
    [$inst findITerm SCD] disconnect
    break
  }
}
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm s_burst_tvalid] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer 500000 [expr {[$die yMax] - 400}] 500400 [$die yMax]
write_db $::env(FLOW_BUILD)/selftest/broken.odb
EOF
$openroad "$work/break.tcl" > "$work/break.log" 2>&1 || { cat "$work/break.log"; echo "0 passed, 1 failed"; exit 1; }
for text in "FAIL u_burst_bank1.* is in MX" "FAIL .*signal pins on their edges and layers: s_burst_tvalid" \
  "FAIL no cell lies in a halo" "FAIL .*clock gates with their test enable on scan_en" \
  "FAIL scan chains run from scan_in to scan_out: chain . stops after"; do
  expect fail "$text" "floorplan check on a broken placement" \
    env CHECK_DB="$work/broken.odb" $openroad scripts/check_floorplan.tcl
done
for text in "FAIL .*u_burst_bank0.* does not overlap .*u_error_bank0" "FAIL .*u_error_bank0.*VDD! is on a supply net"; do
  expect fail "$text" "flow check on a broken placement" \
    env CHECK_MODE=func CHECK_DB="$work/broken.odb" $openroad flow/check.tcl
done

# Constraint naming a missing port, and record outputs left without a delay
sed -e '$a set_input_delay 1.0 -clock clk [get_ports no_such_port]' flow/sdc/func.sdc > "$work/unmatched.sdc"
expect fail "FAIL .*get_ports no_such_port matches nothing" "flow check with an unmatched name" \
  env CHECK_MODE=func CHECK_SDC="$work/unmatched.sdc" $openroad flow/check.tcl
grep -v 'record_outputs$' flow/sdc/func.sdc > "$work/unconstrained.sdc"
expect fail "FAIL check_setup in func is clean" "flow check with unconstrained outputs" \
  env CHECK_MODE=func CHECK_SDC="$work/unconstrained.sdc" $openroad flow/check.tcl

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
