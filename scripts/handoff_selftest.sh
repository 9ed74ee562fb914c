#!/usr/bin/env bash
# Hand-off manifest self-test

set -uo pipefail

cd "$(dirname "$0")/.."

WORK=${HANDOFF_SELFTEST_DIR:-build/handoff_selftest}
CORNERS="slow fast typ"
MANIFEST="python3 scripts/handoff_manifest.py"
passed=0
failed=0

# Build a small hand-off folder with every view
make_views() {
  rm -rf "$WORK"
  mkdir -p "$WORK/views"/{gds,lef,netlist,scan,liberty,spef,sdc}
  echo "layout" > "$WORK/views/gds/bokaro_ina.gds"
  echo "abstract" > "$WORK/views/lef/bokaro_ina.lef"
  echo "pins" > "$WORK/views/lef/pins.tsv"
  echo "netlist" > "$WORK/views/netlist/bokaro_ina.v"
  echo "chains" > "$WORK/views/scan/chains.tsv"
  echo "order" > "$WORK/views/scan/chain_order.tsv"
  echo "database" > "$WORK/final.odb"
  local items=""
  for corner in $CORNERS; do
    echo "library $corner" > "$WORK/views/liberty/bokaro_ina_$corner.lib"
    echo "parasitics $corner" > "$WORK/views/spef/bokaro_ina_$corner.spef"
    for mode in func shift; do
      echo "constraints $mode $corner" > "$WORK/views/sdc/bokaro_ina_${mode}_$corner.sdc"
      local folder="$WORK/views/timing/$mode/$corner"
      mkdir -p "$folder"
      for report in setup hold max_slew max_capacitance ports electrical; do
        echo "$report" > "$folder/$report.rpt"
      done
      printf 'mode\tcorner\tkind\tslack_ns\n%s\t%s\tsetup\t-0.2000\n%s\t%s\thold\t0.0100\n' \
        "$mode" "$corner" "$mode" "$corner" > "$folder/summary.tsv"
      items+="{\"name\": \"setup/$mode/long_$corner\", \"text\": \"0.5 ns (at least 0)\"},"
      items+="{\"name\": \"output_setup/$mode/long_$corner\", \"text\": \"-0.2 ns (at least 0)\"},"
      items+="{\"name\": \"hold/$mode/long_$corner\", \"text\": \"0.01 ns (at least 0)\"},"
    done
  done
  local gds odb
  gds=$(sha256sum "$WORK/views/gds/bokaro_ina.gds" | cut -d' ' -f1)
  odb=$(sha256sum "$WORK/final.odb" | cut -d' ' -f1)
  cat > "$WORK/report.json" <<EOF
{"top": "bokaro_ina", "verdict": "PASS", "release": false,
 "inputs": {"build/flow/final.gds": "$gds", "build/flow/final.odb": "$odb"},
 "checks": {"slack": {"status": "pass", "items": [${items%,}]}}}
EOF
  printf '[files]\ngds = "build/flow/final.gds"\nodb = "build/flow/final.odb"\n' > "$WORK/config.toml"
}

write_manifest() {
  $MANIFEST write "$WORK/views" --report "$WORK/report.json" --config "$WORK/config.toml" --odb "$WORK/final.odb" \
    --corners slow=long_slow fast=long_fast typ=long_typ
}

check_manifest() {
  $MANIFEST check "$WORK/views" --corners $CORNERS
}

# Expect a command to pass, or to fail with a given message
expect() {
  local name=$1 outcome=$2 message=$3
  shift 3
  local output status
  output=$("$@" 2>&1)
  status=$?
  echo "$output" | sed 's/^/    /'
  if [ "$outcome" = pass ] && [ "$status" -eq 0 ]; then
    echo "ok: $name passes"
    passed=$((passed + 1))
  elif [ "$outcome" = fail ] && [ "$status" -ne 0 ] && grep -q "$message" <<< "$output"; then
    echo "ok: $name fails with '$message'"
    passed=$((passed + 1))
  else
    echo "MISS: $name should $outcome${message:+ with '$message'}, exit status $status"
    failed=$((failed + 1))
  fi
}

echo "Good views"
make_views
expect "writing the manifest" pass "" write_manifest
expect "checking the manifest" pass "" check_manifest

# Write a release run's report on the same layout and database
release_report() {
  local gds odb
  gds=$(sha256sum "$WORK/views/gds/bokaro_ina.gds" | cut -d' ' -f1)
  odb=$(sha256sum "${2:-$WORK/final.odb}" | cut -d' ' -f1)
  cat > "$WORK/release.json" <<EOF
{"top": "bokaro_ina", "verdict": "PASS", "release": $1,
 "inputs": {"build/flow/final.gds": "$gds", "build/flow/final.odb": "$odb"},
 "checks": {"slack": {"status": "pass", "items": []}}}
EOF
}

record_release() {
  $MANIFEST release "$WORK/views" --report "$WORK/release.json" --config "$WORK/config.toml" --odb "$WORK/final.odb"
}

check_release() {
  $MANIFEST check "$WORK/views" --corners $CORNERS --release
}

both_verdicts() {
  grep -q '"release_verdict": "PASS"' "$WORK/views/manifest.json" \
    && grep -q '"signoff_verdict": "PASS"' "$WORK/views/manifest.json"
}

echo "The release run"
expect "a hand-off without a release run" fail "records no release run" check_release
expect "a release run without a report" fail "no release report" record_release
release_report false
expect "a report of a run without --release" fail "is not from a release run" record_release
echo "other database" > "$WORK/other.odb"
release_report true "$WORK/other.odb"
expect "a release run on another database" fail "the release run did not read $WORK/final.odb" record_release
release_report true
expect "recording the release run" pass "" record_release
expect "checking the hand-off with its release run" pass "" check_release
expect "both verdicts in the manifest" pass "" both_verdicts

echo "A missing view"
rm "$WORK/views/liberty/bokaro_ina_fast.lib"
expect "a missing Liberty view" fail "views missing or empty: liberty/bokaro_ina_fast.lib" check_manifest

echo "A stale checksum"
make_views
write_manifest > /dev/null
echo "edited" >> "$WORK/views/sdc/bokaro_ina_func_slow.sdc"
expect "an edited constraint file" fail "differ from their checksum: sdc/bokaro_ina_func_slow.sdc" check_manifest

echo "A file outside the manifest"
make_views
write_manifest > /dev/null
echo "extra" > "$WORK/views/lef/old.lef"
expect "an unlisted file" fail "not in the manifest: lef/old.lef" check_manifest

echo "A layout that sign-off did not read"
make_views
echo "another layout" > "$WORK/views/gds/bokaro_ina.gds"
expect "another GDS" fail "is not the gds that sign-off read" write_manifest

echo "Constraints that time differently from sign-off"
make_views
sed -i 's/-0.2000/-0.1500/' "$WORK/views/timing/shift/typ/summary.tsv"
expect "a shifted port slack" fail "shift typ setup slack is -0.1500 ns" write_manifest

# Build a small abstract, with the pin layer and the second obstruction layer given
make_abstract() {
  mkdir -p "$WORK"
  cat > "$WORK/raw.lef" <<EOF
VERSION 5.8 ;
MACRO bokaro_ina
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER ${1:-Metal2} ;
        RECT  40 0 40.2 0.72 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 2 12.2 48 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  30 2 32.2 48 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  2 2 98 48 ;
    LAYER ${2:-Metal5} ;
     RECT  2 2 98 48 ;
  END
END bokaro_ina
END LIBRARY
EOF
}

check_abstract() {
  python3 scripts/handoff_lef.py "$WORK/raw.lef" --tech "${TECH_LEF:?run through make}" --lef "$WORK/out.lef" \
    --pins "$WORK/pins.tsv"
}

echo "A good abstract"
make_abstract
expect "a small abstract" pass "" check_abstract

echo "An abstract with metal on TopMetal2"
make_abstract Metal2 TopMetal2
expect "an obstruction on TopMetal2" fail "the block draws on TopMetal2" check_abstract

echo "An abstract with a signal pin on Metal4"
make_abstract Metal4
expect "a pin on Metal4" fail "signal pin clk is on Metal4" check_abstract

rm -rf "$WORK"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
