#!/bin/bash
# Fill self-test

set -u
cd "$(dirname "$0")/.."
work=${FILL_SELFTEST_DIR:-build/fill_selftest}
python=${PYTHON_EXE:-python3}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Run the fill script and compare its verdict and output with the expected ones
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

if [[ -z $python ]] || ! "$python" -c 'import klayout.db' 2> /dev/null; then
  echo "PYTHON_EXE ('$python') cannot import klayout.db, so the fill cannot be tested"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build the small layouts
# The good one has a die, a standard cell, a macro that draws up to Metal4 and a Metal2 wire. The others lack the
# top cell, already hold fill, or sit inside a wrapper.
cat > "$work/layouts.py" <<'EOF'
import sys
import klayout.db as db

folder = sys.argv[1]


def block(name="bokaro_ina"):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 300000, 200000))
    cell = layout.create_cell("sg13g2_inv_1")
    cell.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 1440, 3780))
    cell.shapes(layout.layer(1, 0)).insert(db.Box(200, 300, 1200, 1500))
    cell.shapes(layout.layer(8, 0)).insert(db.Box(0, -220, 1440, 220))
    macro = layout.create_cell("RM_IHPSG13_1P_256x32_c2_bm_bist")
    macro.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 60000, 40000))
    for number in (1, 8, 10, 30, 50):
        macro.shapes(layout.layer(number, 0)).insert(db.Box(1000, 1000, 59000, 39000))
    for row in range(20):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(20000, 20000 + row * 3780)),
                                    db.Vector(1440, 0), db.Vector(0, 0), 50, 1))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Vector(200000, 120000))))
    top.shapes(layout.layer(10, 0)).insert(db.Box(150000, 10000, 150200, 190000))
    top.shapes(layout.layer(126, 0)).insert(db.Box(0, 90000, 300000, 100000))
    return layout, top


layout, top = block()
layout.write(f"{folder}/good.gds")
layout, top = block("other_top")
layout.write(f"{folder}/no_top.gds")
layout, top = block()
top.shapes(layout.layer(30, 22)).insert(db.Box(5000, 5000, 7000, 7000))
layout.write(f"{folder}/filled.gds")
layout, top = block()
wrapper = layout.create_cell("chip")
wrapper.insert(db.CellInstArray(top.cell_index(), db.Trans()))
layout.write(f"{folder}/wrapped.gds")
EOF
echo "Building the test layouts"
if ! "$python" "$work/layouts.py" "$work"; then
  echo "Could not build the test layouts"
  echo "0 passed, 1 failed"
  exit 1
fi

# Check the filled good layout against the rules that the fill must keep
cat > "$work/inspect.py" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("bokaro_ina")
die = top.bbox()


def flat(number, purpose, cells=None):
    index = layout.find_layer(number, purpose)
    region = db.Region()
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        if cells is not None:
            shapes.unselect_all_cells()
            shapes.select_cells(cells)
        region.insert(shapes)
    return region


faults = []
outlines = db.Region([instance.bbox() for instance in top.each_inst() if not instance.cell.name.startswith("bokaro")])
macro = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith("RM_")])
for number, space in ((1, 0.42), (8, 0.42), (10, 0.42), (30, 0.42), (50, 0.42), (67, 0.6), (126, 3.1)):
    fill, drawn = flat(number, 22), flat(number, 0)
    if fill.is_empty():
        faults.append(f"no fill on {number}/22")
        continue
    # A separation check leaves out shapes that overlap, so the overlap is checked on its own.
    if not (fill & drawn).is_empty():
        faults.append(f"fill on {number}/22 overlaps {number}/0")
    if not fill.separation_check(drawn, round(space * 1000)).is_empty():
        faults.append(f"fill on {number}/22 comes within {space} um of {number}/0")
    if not fill.space_check(round(0.42 * 1000)).is_empty():
        faults.append(f"fill on {number}/22 is closer than 0.42 um to itself")
    if not (fill - db.Region(die)).is_empty():
        faults.append(f"fill on {number}/22 leaves the die")
    if number in (1, 8, 10, 30, 50) and fill.interacting(macro).count():
        faults.append(f"fill on {number}/22 lies over the macro")
    if number == 1 and fill.interacting(outlines.sized(1000)).count():
        faults.append("Activ fill comes within 1 um of a cell")
if not flat(134, 22).is_empty():
    faults.append("fill on TopMetal2")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["bokaro_ina"]:
    faults.append(f"top cells {', '.join(tops)}")

# Compare the rectangles written for the extraction with the metal fill
if len(sys.argv) > 2:
    written = {}
    for line in open(sys.argv[2]):
        name, *corners = line.split()
        written.setdefault(name, []).append(tuple(int(value) for value in corners))
    metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
    for name, number in metals.items():
        index = layout.find_layer(number, 22)
        drawn = []
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                drawn.append((box.left, box.bottom, box.right, box.top))
                shapes.next()
        if sorted(drawn) != sorted(written.get(name, [])):
            faults.append(f"{len(written.get(name, []))} {name} rectangles written for {len(drawn)} drawn")
print("\n".join(faults) or "fill keeps the rules")
sys.exit(1 if faults else 0)
EOF

# Good layout
expect pass "Wrote [0-9]+ metal fill rectangles" "fill of a small block" \
  "$python" scripts/fill.py "$work/good.gds" "$work/good_filled.gds" --threads 2 --boxes "$work/good.boxes"
expect pass "fill keeps the rules" "rules and fill rectangles of the filled small block" \
  "$python" "$work/inspect.py" "$work/good_filled.gds" "$work/good.boxes"
head -n -1 "$work/good.boxes" > "$work/short.boxes"
expect fail "rectangles written for" "fill rectangles with one missing" \
  "$python" "$work/inspect.py" "$work/good_filled.gds" "$work/short.boxes"

# Timing-aware fill: a larger space from the wires in the --avoid file
# The Metal2 wire of the small block stands for a near-critical wire. The plain fill comes within 0.42 um of it,
# which the check with --avoid must refuse, and the fill with --avoid must keep the larger space.
echo "Metal2 150000 10000 150200 190000" > "$work/avoid.boxes"
expect fail "FILL FAIL: Metal2 fill breaks its rules: .*near-critical wires" "the plain fill checked against a near-critical wire" \
  "$python" scripts/fill.py --check "$work/good_filled.gds" --avoid "$work/avoid.boxes"
expect pass "Wrote [0-9]+ metal fill rectangles" "fill of the small block away from a near-critical wire" \
  "$python" scripts/fill.py "$work/good.gds" "$work/avoid_filled.gds" --threads 2 --avoid "$work/avoid.boxes" \
  --boxes "$work/avoid_filled.boxes"
cat > "$work/avoid_space.py" <<'EOF'
import sys
import klayout.db as db

sys.path.insert(0, "scripts")
import fill

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("bokaro_ina")
space = round(fill.AVOID_SPACE["Metal2"] * 1000)
wire = db.Region(db.Box(150000, 10000, 150200, 190000))
near = db.Region(top.begin_shapes_rec(layout.layer(10, 22))) & wire.sized(space - 1)
print(f"{near.count()} Metal2 fill shapes within {space} nm of the near-critical wire")
sys.exit(1 if near.count() or space <= 420 else 0)
EOF
expect pass "^0 Metal2 fill shapes within" "the larger space from the near-critical wire" \
  "$python" "$work/avoid_space.py" "$work/avoid_filled.gds"
expect fail "^[1-9][0-9]* Metal2 fill shapes within" "the larger space on the plain fill" \
  "$python" "$work/avoid_space.py" "$work/good_filled.gds"
echo "Metal2 150000 10000 150200" > "$work/bad_avoid.boxes"
expect fail "FILL FAIL: .*bad_avoid.boxes line 1" "fill with an unreadable near-critical wire" \
  "$python" scripts/fill.py "$work/good.gds" "$work/bad_avoid_filled.gds" --avoid "$work/bad_avoid.boxes"

# Repeatability: the same input gives the same files
expect pass "Wrote [0-9]+ metal fill rectangles" "second fill of the small block" \
  "$python" scripts/fill.py "$work/good.gds" "$work/good_filled_2.gds" --threads 2 --boxes "$work/good_2.boxes"
expect pass "^same$" "the two fills of the small block, byte for byte" \
  bash -c "cmp '$work/good_filled.gds' '$work/good_filled_2.gds' && cmp '$work/good.boxes' '$work/good_2.boxes' && echo same"
expect fail "^differ$" "the same comparison on two different fills" \
  bash -c "cmp -s '$work/good_filled.gds' '$work/avoid_filled.gds' && echo same || { echo differ; exit 1; }"

# Fill over a wire, made from the good result
cat > "$work/spoil.py" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("bokaro_ina")
top.shapes(layout.layer(10, 22)).insert(db.Box(149500, 50000, 150500, 51000))
layout.write(sys.argv[2])
layout.create_cell("bokaro_ina_fill_unused").shapes(layout.layer(5, 22)).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[3])
EOF
"$python" "$work/spoil.py" "$work/good_filled.gds" "$work/spoiled.gds" "$work/two_tops.gds"
expect fail "fill on 10/22 overlaps 10/0" "rules on a block with fill over a wire" \
  "$python" "$work/inspect.py" "$work/spoiled.gds"
expect fail "top cells (bokaro_ina, bokaro_ina_fill_unused|bokaro_ina_fill_unused, bokaro_ina)" \
  "rules on a block with an unplaced fill cell" "$python" "$work/inspect.py" "$work/two_tops.gds"
expect fail "no fill on" "rules on the unfilled small block" \
  "$python" "$work/inspect.py" "$work/good.gds"
expect pass "Checked" "the fill script's own check of the filled small block" \
  "$python" scripts/fill.py --check "$work/good_filled.gds"
expect fail "FILL FAIL: Metal2 fill breaks its rules: within 0.42 um of 10/0" "the fill script's own check of fill over a wire" \
  "$python" scripts/fill.py --check "$work/spoiled.gds"

# Bad inputs
expect fail "FILL FAIL: cannot read" "fill of a missing GDS" \
  "$python" scripts/fill.py "$work/missing.gds" "$work/missing_filled.gds"
expect fail "FILL FAIL: .* has no cell bokaro_ina" "fill of a GDS without the top cell" \
  "$python" scripts/fill.py "$work/no_top.gds" "$work/no_top_filled.gds"
expect fail "FILL FAIL: .* already holds Metal3 fill" "fill of a GDS that holds fill" \
  "$python" scripts/fill.py "$work/filled.gds" "$work/filled_again.gds"
expect fail "FILL FAIL: bokaro_ina is placed inside another cell" "fill of a block inside a wrapper" \
  "$python" scripts/fill.py "$work/wrapped.gds" "$work/wrapped_filled.gds"
expect fail "FILL FAIL: no fill rules for TopMetal2" "fill of TopMetal2" \
  "$python" scripts/fill.py "$work/good.gds" "$work/top_metal2.gds" --layers TopMetal2
for output in missing_filled no_top_filled filled_again wrapped_filled top_metal2 bad_avoid_filled; do
  if [[ -e $work/$output.gds ]]; then
    echo "  WRONG: a failed fill left $work/$output.gds"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
