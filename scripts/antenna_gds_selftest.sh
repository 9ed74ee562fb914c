#!/bin/bash
# Antenna check self-test
# The check runs on three small layouts: an inverter whose input wire is over the limit fails, the same with an
# antenna diode joined on Metal2 passes, and the same with the diode joined only through Metal3 fails, which the
# kit's own deck passes. A kit deck that the check cannot edit fails it too.

set -u
cd "$(dirname "$0")/.."
work=${ANTENNA_SELFTEST_DIR:-build/antenna_selftest}
python=${PYTHON_EXE:-python3}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Run a command and compare its verdict and output with the expected ones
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
  # Each line of the text is a pattern that some line of the output must match
  local found=1 pattern
  while IFS= read -r pattern; do
    grep -q -E -- "$pattern" "$work/last.log" || found=0
  done <<< "$text"
  if [[ $verdict_ok -eq 1 && $found -eq 1 ]]; then
    echo "  ok: exit $status, found '$text'"
    passed=$((passed + 1))
  else
    echo "  WRONG: exit $status, expected $verdict with '$text'"
    tail -20 "$work/last.log"
    failed=$((failed + 1))
  fi
}

if [[ -z $python ]] || ! "$python" -c 'import klayout.db' 2> /dev/null; then
  echo "PYTHON_EXE ('$python') cannot import klayout.db, so the antenna check cannot be tested"
  echo "0 passed, 1 failed"
  exit 1
fi

for case in bare diode_metal2 diode_metal3; do
  expect pass "Wrote" "layout $case" "$python" scripts/antenna_selftest_layout.py "$case" "$work/$case.gds"
done

check() {
  local case=$1
  shift
  "$python" scripts/antenna_gds.py "$work/$case.gds" --top "antenna_$case" --threads 2 --work "$work/$case" \
    --report "$work/$case.txt" "$@"
}
expect fail $'Ant.b_Metal2 gate at .*cumulative ratio 6[0-9]{2}\\.[0-9]\nANTENNA FAIL: 12 antenna markers' \
  "wire without a diode" check bare
expect pass "ANTENNA PASS" "diode joined on Metal2" check diode_metal2
expect fail $'Ant.b_Metal2 gate at .*cumulative ratio 6[0-9]{2}\\.[0-9]\nANTENNA FAIL: 12 antenna markers' \
  "diode joined only through Metal3" \
  check diode_metal3

# The kit's deck passes the diode joined through Metal3
kit_deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
expect pass "Ant.e_Metal2" "kit's deck on the diode joined through Metal3" \
  bash -c "klayout -b -r '$kit_deck' -rd input='$work/diode_metal3.gds' -rd topcell=antenna_diode_metal3 \
    -rd report='$work/kit.lyrdb' -rd threads=2 && ! grep -q '<item>' '$work/kit.lyrdb'"

# A deck that the edits do not match, and a missing GDS
sed -e 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' "$kit_deck" > "$work/changed.drc"
expect fail "matches of .*area.*where the check expects 1" "kit deck that the edits do not match" \
  check bare --deck "$work/changed.drc"
expect fail "the GDS .* is missing" "missing GDS" \
  "$python" scripts/antenna_gds.py "$work/none.gds" --work "$work/none" --report "$work/none.txt"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
