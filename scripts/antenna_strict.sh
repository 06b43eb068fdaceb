#!/usr/bin/env bash
# usage: scripts/antenna_strict.sh GDS OUT_FOLDER [TOP_CELL]
#        scripts/antenna_strict.sh --report REPORT.lyrdb
set -uo pipefail

limit=200
allowance=220
via_limit=20
threads=${THREADS:-2}

give_up() {
  echo "FAIL run            $1"
  echo "antenna_strict: FAIL (could not run)"
  exit 1
}

if [ "${1:-}" = "--report" ]; then
  [ $# -eq 2 ] || give_up "--report needs the report"
  report=$2
else
  [ $# -ge 2 ] && [ $# -le 3 ] || give_up "needs a GDS and an output folder"
  gds=$(realpath -e "$1" 2>/dev/null) || give_up "no GDS at $1"
  mkdir -p "$2" || give_up "cannot make $2"
  out=$(realpath "$2")
  top_cell=${3:-$(basename "$(dirname "$gds")")}
  report=$out/$top_cell.lyrdb
  decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
  [ -f "$decks/antenna.drc" ] || give_up "no antenna deck under $decks"

  # The kit's deck takes any diffusion on a net as its protection, even a
  # driver that only a higher metal joins. This copy counts each layer's
  # area unless a diode is already joined on that layer or below it.
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
  grep -q "put('has_diode', 0)" "$out/strict.drc" && grep -q '"d" => diode, var =>' "$out/strict.drc" \
    && grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || give_up "the kit's deck no longer takes the edit"

  rm -f "$report"
  start=$(date +%s)
  klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top_cell" -rd report="$report" \
    -rd threads="$threads" > "$out/klayout.log" 2>&1 || give_up "klayout stopped, see $out/klayout.log"
  echo "ok   deck on $top_cell in $(( ($(date +%s) - start) / 60 )) min"
fi

[ -s "$report" ] || give_up "no report at $report"

python3 - "$report" "$limit" "$allowance" "$via_limit" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as tree

report = sys.argv[1]
limit, allowance, via_limit = map(float, sys.argv[2:5])
metals = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
vias = ["v1", "v2", "v3", "v4", "tv1", "tv2"]

try:
    items = tree.parse(report).getroot().find("items")
    if items is None:
        raise tree.ParseError("no items")
except (tree.ParseError, OSError) as error:
    print(f"FAIL run            cannot read {report}: {error}")
    print("antenna_strict: FAIL (could not run)")
    sys.exit(1)

# The deck reports each gate polygon once for each layer over the limit.
# Polygons of one net carry the same ratios, so they are taken together.
nets = {}
others = {}
for item in items:
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if not value.startswith("[#")), "")
    if not category.startswith(("Ant.b_", "Ant.d_")):
        others.setdefault(category, []).append(f"{cell} {shape}")
        continue
    ratios = {}
    for value in values:
        found = re.match(r"\[#(\w+)_ratio\] float: (\S+)", value)
        if found:
            ratios[found.group(1)] = float(found.group(2))
    points = [tuple(map(float, point.split(","))) for point in re.findall(r"[-\d.]+,[-\d.]+", shape)]
    nets.setdefault((cell, tuple(sorted(ratios.items()))), set()).update(points)

over = []
via_over = []
for (cell, profile), points in nets.items():
    ratios = dict(profile)
    metal = sum(ratios.get(layer, 0.0) for layer in metals)
    via = sum(ratios.get(layer, 0.0) for layer in vias)
    layers = " ".join(f"{layer} {ratios[layer]:.1f}" for layer in metals if ratios.get(layer, 0.0) > 0)
    xs, ys = zip(*points) if points else ((0.0,), (0.0,))
    location = f"{cell} ({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f}) um"
    if metal > limit:
        over.append((metal, location, layers))
    if via > via_limit:
        via_over.append((via, location))

failed = False
print(f"ok   {len(nets)} nets reported, highest metal ratio {max([entry[0] for entry in over] or [0]):.1f}")
for metal, location, layers in sorted(over, reverse=True):
    verdict = "FAIL" if metal > allowance else "ok  "
    failed |= metal > allowance
    print(f"{verdict} ratio {metal:7.1f}  {location}  {layers}")
for via, location in sorted(via_over, reverse=True):
    failed = True
    print(f"FAIL via ratio {via:.1f} over {via_limit:.0f}  {location}")
for category, shapes in sorted(others.items()):
    failed = True
    print(f"FAIL {category}: {len(shapes)}, first at {shapes[0]}")

standing = sum(1 for entry in over if entry[0] <= allowance)
print(f"antenna_strict: {'FAIL' if failed else 'PASS'} ({len(over)} over {limit:.0f}, {standing} of them up to {allowance:.0f})")
sys.exit(1 if failed else 0)
PYTHON
