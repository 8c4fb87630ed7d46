#!/bin/bash
set -u -o pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 GDS TOPCELL OUTDIR"
    exit 2
fi
gds=$(realpath -e "$1") || { echo "ANTENNA STRICT FAIL: no file $1"; exit 1; }
topcell=$2
out=$3
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/strict.drc" "$out/antenna.lyrdb"

# STRICT DECK
# The kit's deck is edited at run time. Every net is held to the limit
# without a diode, and a net that has a diode counts as ratio zero.
D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$D'|" "$D/antenna.drc" > "$out/strict.drc" || {
    echo "ANTENNA STRICT FAIL: cannot read $D/antenna.drc"
    exit 1
}

# A kit release that moves any of these lines would leave the plain deck.
edits=0
grep -q "put('has_diode', 0)" "$out/strict.drc" && edits=$((edits + 1))
grep -q '{ "d" => diode, var =>' "$out/strict.drc" && edits=$((edits + 1))
grep -qF 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" && edits=$((edits + 1))
grep -qF "script_dir = '$D'" "$out/strict.drc" && edits=$((edits + 1))
if grep -qF 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc" || [ $edits -ne 4 ]; then
    echo "ANTENNA STRICT FAIL: $edits of 4 edits applied to the kit's antenna deck"
    exit 1
fi

# RUN
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
    -rd log="$out/antenna.log" -rd threads=${THREADS:-2} > "$out/klayout.log" 2>&1
status=$?
echo "klayout finished in $(( $(date +%s) - start )) s with status $status"
if [ $status -ne 0 ]; then
    tail -5 "$out/klayout.log"
    echo "ANTENNA STRICT FAIL: the deck did not run through"
    exit 1
fi

# REPORT
# Markers of the metal rules carry the net's ratios. One whose ratio for
# its own layer is at most ALLOWED stands. Every other marker fails.
ALLOWED=220 $PYTHON_EXE - "$out/antenna.lyrdb" <<'PYTHON'
import collections
import os
import re
import sys
import xml.etree.ElementTree as tree

allowed = float(os.environ["ALLOWED"])
tags = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"antenna_strict: {message}")
    print("ANTENNA STRICT FAIL")
    sys.exit(1)


try:
    root = tree.parse(sys.argv[1]).getroot()
except (OSError, tree.ParseError) as error:
    fail(f"cannot read the report: {error}")
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    fail("the report has no categories or no items section")

limits = {}
for category in root.find("categories").iter("category"):
    name = category.findtext("name", "").strip()
    found = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", category.findtext("description", ""))
    limits[name] = float(found.group(1)) if found else None
if not any(name.startswith("Ant.b_") for name in limits):
    fail("the report lists no Ant.b category, so the deck did not reach the metal rules")

counts = collections.Counter()
standing = collections.Counter()
failing = []
worst = 0.0
for item in root.find("items").iter("item"):
    category = item.findtext("category", "").strip().strip("'")
    if category not in limits:
        fail(f"marker in unknown category {category}")
    counts[category] += 1
    ratios = {}
    for value in item.iter("value"):
        found = re.match(r"\[#(\w+)\] float: (\S+)", (value.text or "").strip())
        if found:
            ratios[found.group(1)] = float(found.group(2))
    ratio = None
    layer = category.split("_", 1)[1] if "_" in category else ""
    if category.startswith("Ant.b_"):
        if tags.get(layer) not in ratios:
            fail(f"marker in {category} without its ratio {tags.get(layer)}")
        ratio = ratios[tags[layer]]
        worst = max(worst, ratio)
    if ratio is not None and limits[category] == 200.0 and ratio <= allowed:
        standing[category] += 1
    else:
        shown = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
        polygon = next((value.text for value in item.iter("value") if (value.text or "").startswith("polygon")), "")
        failing.append(f"{category} {shown} at {polygon[:80]}")

print(f"{sum(counts.values())} markers, {sum(standing.values())} standing (ratio up to {allowed:g}), {len(failing)} failing")
for category in sorted(counts):
    print(f"  {category:<16} limit {limits[category]}  markers {counts[category]}  standing {standing[category]}")
if worst:
    print(f"highest metal ratio {worst:.1f}")
for line in failing[:20]:
    print(f"  {line}")
if failing:
    print("ANTENNA STRICT FAIL")
    sys.exit(1)
print("ANTENNA STRICT PASS")
PYTHON
