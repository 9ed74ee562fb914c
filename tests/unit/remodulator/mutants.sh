#!/usr/bin/env bash
# Remodulator mutant check

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
list=${1:?usage: mutants.sh MUTANT_LIST [RTL_DIR]}
rtl=${2:-$root/rtl}
build=${MUTANT_BUILD:-$root/build/unit/remodulator_mutants/$(basename "$list" .txt)}
limit=${MUTANT_TIMEOUT:-600}
export THREADS=${THREADS:-2}

if [ ! -f "$list" ] || [ ! -f "$rtl/remodulator.sv" ]; then
  echo "mutants: missing $list or $rtl/remodulator.sv"
  exit 1
fi
for tool in verilator python3 sed timeout; do
  command -v "$tool" > /dev/null || { echo "mutants: $tool not found"; exit 1; }
done
rm -rf "$build"
mkdir -p "$build"

# Run the unit test on one copy of the sources, 0 when every run passes
run_test() {
  local name=$1
  timeout "$limit" make --no-print-directory -C "$here" RTL="$build/$name/rtl" BUILD="$build/$name" test \
    < /dev/null > "$build/$name.log" 2>&1
}

# Check the unmutated copy first, since a failing original catches every mutant
echo "mutants: $rtl against $(basename "$list")"
mkdir -p "$build/original"
cp -r "$rtl" "$build/original/rtl"
if ! run_test original; then
  tail -20 "$build/original.log"
  echo "mutants: the unmutated sources fail the unit test"
  exit 1
fi
echo "  original: $(tail -1 "$build/original.log")"

caught=0
survived=0
broken=0
total=0
while read -r name expression; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  total=$((total + 1))
  mkdir -p "$build/$name"
  cp -r "$rtl" "$build/$name/rtl"

  # Apply the mutant and fail it if the file does not change
  if ! sed -i -e "$expression" "$build/$name/rtl/remodulator.sv" 2> "$build/$name.sed"; then
    echo "  $name: BROKEN, sed failed: $(cat "$build/$name.sed")"
    broken=$((broken + 1))
    continue
  fi
  if cmp -s "$rtl/remodulator.sv" "$build/$name/rtl/remodulator.sv"; then
    echo "  $name: BROKEN, the expression changes nothing"
    broken=$((broken + 1))
    continue
  fi

  # Count a mutant that does not build as broken, since it tests nothing
  run_test "$name"
  status=$?
  if grep -q "^== remodulator build" "$build/$name.log" && [ ! -x "$build/$name/obj/Vremodulator_tb" ]; then
    echo "  $name: BROKEN, does not build"
    broken=$((broken + 1))
  elif [ $status -eq 124 ]; then
    echo "  $name: CAUGHT, time-out after $limit s"
    caught=$((caught + 1))
  elif [ $status -ne 0 ]; then
    failing=$(grep -l '^failed' "$build/$name"/*.result 2> /dev/null | xargs -r -n1 basename | sed 's/\.result$//')
    echo "  $name: CAUGHT by $(echo $failing | wc -w) of $(ls "$build/$name"/*.result | wc -l) runs ($(echo $failing))"
    caught=$((caught + 1))
  else
    echo "  $name: SURVIVED"
    survived=$((survived + 1))
  fi
done < "$list"

echo "mutants: $caught of $total caught, $survived survived, $broken broken"
[ "$total" -gt 0 ] && [ "$survived" -eq 0 ] && [ "$broken" -eq 0 ]
