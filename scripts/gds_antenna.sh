#!/bin/bash
# The kit's antenna rule on a GDS, with the gates and wire inside macros and
# partitions, and with a diode or driver counted only from the metal that
# joins it (the kit's deck counts a diode anywhere on the net). Sign-off's
# antenna check judges the routed database, which does not see the wire
# inside a macro. The deck is edited from the kit's at run time.
#   scripts/gds_antenna.sh GDS TOPCELL WORKDIR
# Prints "ANTENNA PASS ..." or "ANTENNA FAIL ..." with every marker by rule,
# and writes WORKDIR/markers.txt, one line per marker: rule, the centre of the
# gate in um, and the cumulative ratio. Exits 1 on a marker, and 2 on a failed
# edit, a crash or an unread report.
set -uo pipefail
gds=$(realpath -m "$1")
topcell=$2
work=$(realpath -m "$3")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [ ! -f "$decks/antenna.drc" ] || [ ! -f "$gds" ]; then
    echo "ANTENNA FAIL: missing $decks/antenna.drc or $gds"
    exit 2
fi
mkdir -p "$work"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
# Each edit must have taken
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$decks'"; do
    if ! grep -qF "$pattern" "$work/strict.drc"; then
        echo "ANTENNA FAIL: the deck edit for '$pattern' did not take"
        exit 2
    fi
done
rm -f "$work/antenna.lyrdb"
if ! klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
        -rd report="$work/antenna.lyrdb" > "$work/antenna.log" 2>&1; then
    echo "ANTENNA FAIL: klayout stopped, see $work/antenna.log"
    exit 2
fi
rm -f "$work/markers.txt"
python3 - "$work/antenna.lyrdb" "$topcell" "$work/markers.txt" <<'PY'
import re
import sys
import xml.etree.ElementTree as ET

path, topcell, listing = sys.argv[1], sys.argv[2], sys.argv[3]
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    print(f"ANTENNA FAIL: report not read: {error}")
    sys.exit(2)
rules = [c.findtext("name") for c in root.iter("category")]
if not any(rule and rule.startswith("Ant.b_") for rule in rules):
    print(f"ANTENNA FAIL: report holds no Ant.b rule ({len(rules)} categories)")
    sys.exit(2)
items = root.find("items")
# Cumulative ratio named by each rule's layer
sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
markers = []
lines = []
for item in (items if items is not None else []):
    rule = (item.findtext("category") or "").strip("'")
    texts = [v.text or "" for v in item.iter("value")]
    shape = next((t for t in texts if t.startswith(("polygon", "box"))), "")
    figures = dict(re.findall(r"\[#(\w+)\] float: ([-0-9.e+]+)", " ".join(texts)))
    key = sums.get(rule.split("_", 1)[-1])
    ratio = f", {key} {float(figures[key]):.1f}" if key in figures else ""
    markers.append(f"  {rule} at {shape[:80]}{ratio}")
    points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[0-9.]+,-?[0-9.]+", shape)]
    if not points:
        print(f"ANTENNA FAIL: marker of {rule} without a shape")
        sys.exit(2)
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    lines.append(f"{rule} {(min(xs) + max(xs)) / 2:.3f} {(min(ys) + max(ys)) / 2:.3f} "
                 f"{float(figures[key]) if key in figures else -1:.1f}\n")
for marker in markers:
    print(marker)
with open(listing, "w") as out:
    out.writelines(lines)
if markers:
    print(f"ANTENNA FAIL: {len(markers)} markers in {topcell}")
    sys.exit(1)
print(f"ANTENNA PASS: 0 markers in {topcell} ({len(rules)} rules)")
PY
