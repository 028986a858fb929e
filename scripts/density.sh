#!/usr/bin/env bash
# ============================================================================
# density.sh : layer densities of a GDS by the kit's deck
# ============================================================================

set -u -o pipefail

build=${BUILD_DIR:-build/sifaka_rpe}
gds=${1:-$build/final.gds}
top=${DESIGN:-sifaka_rpe}
threads=${THREADS:-2}
out=${CHECK_DIR:-$build/checks}
work=$out/density
table=$out/density.txt

# The deck takes a relative report path from the GDS folder
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$table" "$work/density.lyrdb" "$work/density.log" "$work/klayout.log"

# The table is replaced by the FAIL line, so an older table never stands for this run
fail() {
    echo "FAIL density: $*" | tee "$table"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v klayout > /dev/null || fail "klayout is not installed"
python=${PYTHON_EXE:-python3}
command -v "$python" > /dev/null || fail "$python is not installed"

drc_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
deck=$drc_dir/rule_decks/density.drc
default_rules=$drc_dir/rule_decks/sg13g2_tech_default.json
tech_rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
for file in "$deck" "$default_rules"; do
    [ -f "$file" ] || fail "missing $file"
done

[ -f "$gds" ] || fail "missing GDS $gds"
[ -s "$gds" ] || fail "empty GDS $gds"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# ----------------------------------------------------------------------------
# Deck run
# ----------------------------------------------------------------------------

echo "density: klayout -b -r $deck on $gds ($top, $threads threads)"
start=$(date +%s)
klayout -b -r "$deck" \
    -rd input="$gds" \
    -rd topcell="$top" \
    -rd report="$work/density.lyrdb" \
    -rd log="$work/density.log" \
    -rd threads="$threads" \
    > "$work/klayout.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
    tail -n 20 "$work/klayout.log"
    fail "deck exit $status after $seconds s, log $work/klayout.log"
fi

# KLayout exits 0 when the deck fails to save its report, so its log is
# searched for errors as well
if grep -q '^ERROR' "$work/klayout.log"; then
    grep '^ERROR' "$work/klayout.log" | head -n 5
    fail "deck error after $seconds s, log $work/klayout.log"
fi
for file in density.lyrdb density.log; do
    [ -s "$work/$file" ] || fail "deck wrote no $work/$file"
done

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Window size is read as the deck reads it, tech rules over the defaults
"$python" - "$work/density.log" "$work/density.lyrdb" "$default_rules" "$tech_rules" \
    "$gds" "$top" "$seconds" > "$table.new" 2> "$work/parse.log" <<'EOF'
import json
import os
import re
import sys
import xml.etree.ElementTree as ET

log_file, report_file, default_rules, tech_rules, gds, top, seconds = sys.argv[1:]


def fail(message):
    print(f"FAIL density: {message}")
    sys.exit(1)


# Global rules per layer
global_rules = {
    "Activ":     ("AFil.g", "AFil.g1"),
    "GatPoly":   ("GFil.g", None),
    "Metal1":    ("M1.j", "M1.k"),
    "Metal2":    ("M2.j", "M2.k"),
    "Metal3":    ("M3.j", "M3.k"),
    "Metal4":    ("M4.j", "M4.k"),
    "Metal5":    ("M5.j", "M5.k"),
    "TopMetal1": ("TM1.c", "TM1.d"),
    "TopMetal2": ("TM2.c", "TM2.d"),
    "LBE":       (None, "LBE.i"),
}
window_rule = re.compile(r"^(AFil\.g[23]|M[1-5]Fil\.[hk])$")
slit_rule = re.compile(r"^Slt\.i_")

# Deck log
prefix = re.compile(r"Memory Usage \(\d+K\) : (.*)$")
messages = []
with open(log_file, encoding="utf-8", errors="replace") as stream:
    for line in stream:
        match = prefix.search(line.rstrip("\n"))
        if match:
            messages.append(match.group(1).rstrip())

die = None
source = None
total = None
deck_seconds = None
layers = {}
in_report = False
area_line = re.compile(r"^(\w+) +Area += +([\d.]+) µm²$")
density_line = re.compile(r"^(\w+) +Density % = +([\d.]+)%(?: +\[(.*)\])?$")
limit_part = re.compile(r"^(Min|Max) = ([\d.]+)%$")
report_title = re.compile(r"^\s*Density Report\s*#$")
ignored = {"", "Layer areas and percentages (units: um^2)"}
for message in messages:
    match = re.match(r"^Using bbox \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\) for density window origin\.$", message)
    if match:
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        die = (x2 - x1, y2 - y1)
    if message.startswith("Using prBoundary"):
        source = "prBoundary"
    elif message.startswith("Using EdgeSeal.boundary"):
        source = "EdgeSeal boundary"
    elif message.startswith("No prBoundary found"):
        source = "layout extent"
    match = re.match(r"^KLayout DRC run for density table completed in ([\d.]+) seconds$", message)
    if match:
        deck_seconds = float(match.group(1))
        in_report = False
        continue
    if report_title.match(message):
        in_report = True
        continue
    if not in_report or message.strip() in ignored or set(message) <= {"#", "-"}:
        continue
    match = re.match(r"^Total Area += ([\d.]+) um\^2$", message)
    if match:
        total = float(match.group(1))
        continue
    match = area_line.match(message)
    if match:
        layers.setdefault(match.group(1), {})["area"] = float(match.group(2))
        continue
    match = density_line.match(message)
    if match:
        entry = layers.setdefault(match.group(1), {})
        entry["density"] = float(match.group(2))
        entry["min"] = entry["max"] = None
        for part in (match.group(3) or "").split(","):
            if not part.strip():
                continue
            limit = limit_part.match(part.strip())
            if not limit:
                fail(f"unparsed limit '{part.strip()}' in '{message}'")
            entry[limit.group(1).lower()] = float(limit.group(2))
        continue
    fail(f"unparsed line in {log_file}: '{message}'")

if deck_seconds is None:
    fail(f"no completion line in {log_file}")
if die is None or source is None:
    fail(f"no die box or area source in {log_file}")
if total is None or total <= 0:
    fail(f"no total area in {log_file}")
for layer in global_rules:
    entry = layers.get(layer, {})
    for key in ("area", "density"):
        if key not in entry:
            fail(f"no {key} of {layer} in {log_file}")
for layer in layers:
    if layer not in global_rules:
        fail(f"unknown layer {layer} in {log_file}")

# Marker counts
try:
    root = ET.parse(report_file).getroot()
except ET.ParseError as error:
    fail(f"unreadable {report_file}: {error}")
if root.find("items") is None or root.find("categories") is None:
    fail(f"no categories or items in {report_file}")
markers = {}
for item in root.find("items").findall("item"):
    category = item.findtext("category")
    if not category:
        fail(f"marker without a category in {report_file}")
    category = category.strip().strip("'")
    markers[category] = markers.get(category, 0) + 1

# Window size
rules = {}
for path in (default_rules, tech_rules):
    if os.path.isfile(path):
        with open(path, encoding="utf-8") as stream:
            rules.update(json.load(stream).get("drc_rules", {}))
for key in ("AFil_g_w", "MFil_h_w"):
    if key not in rules:
        fail(f"no {key} in {default_rules}")
window = max(float(rules["AFil_g_w"]), float(rules["MFil_h_w"]))

# Results
def percent(value):
    return f"{value:6.2f} %" if value is not None else "       -"


print(f"Layer density of {gds} (top cell {top})")
print(f"Die {die[0]:.2f} x {die[1]:.2f} um, {total:.2f} um2 from the {source}")
print()
print(f"{'layer':<10}  {'density':>8}  {'minimum':>8}  {'maximum':>8}  {'result'}")
counts = {"pass": 0, "under": 0, "over": 0}
for layer, (min_rule, max_rule) in global_rules.items():
    entry = layers[layer]
    under = bool(min_rule and markers.pop(min_rule, 0))
    over = bool(max_rule and markers.pop(max_rule, 0))
    density = entry["density"]
    lowest = entry["min"] if min_rule else None
    highest = entry["max"] if max_rule else None
    if (min_rule and lowest is None) or (max_rule and highest is None):
        fail(f"no limit for {layer} in {log_file}")

    # Limits and densities are logged to 0.01 %, so a tie counts either way
    if under and over:
        fail(f"{layer} is marked both under and over")
    if under:
        result = "under"
        consistent = density <= lowest
    elif over:
        result = "over"
        consistent = density >= highest
    else:
        result = "pass"
        consistent = (lowest is None or density >= lowest) and (highest is None or density <= highest)
    if not consistent:
        fail(f"{layer} logged at {density:.2f} % but marked {result} in {report_file}")
    counts[result] += 1
    print(f"{layer:<10}  {percent(density)}  {percent(lowest)}  {percent(highest)}  {result}")
print()

window_markers = {name: count for name, count in markers.items() if window_rule.match(name)}
slit_markers = {name: count for name, count in markers.items() if slit_rule.match(name)}
other_markers = {name: count for name, count in markers.items()
                 if name not in window_markers and name not in slit_markers}


def listing(found):
    return ", ".join(f"{name} {count}" for name, count in sorted(found.items())) or "none"


# The deck drops every window that does not lie inside the die, so a die
# narrower than the window leaves the window rules without a single window.
if min(die) < window:
    print(f"Window rules (AFil.g2, AFil.g3, MnFil.h, MnFil.k): NOT CHECKED, the die's shorter "
          f"side is {min(die):.2f} um, under the {window:.0f} um window (markers: {listing(window_markers)})")
else:
    print(f"Window rules (AFil.g2, AFil.g3, MnFil.h, MnFil.k) markers: {listing(window_markers)}")
print(f"Slit rules (Slt.i) markers: {listing(slit_markers)}")
if other_markers:
    print(f"Other rules with markers: {listing(other_markers)}")
print(f"Deck run {deck_seconds:.1f} s by its own log, {seconds} s wall time")
print(f"RECORDED density: {len(global_rules)} layers, {counts['pass']} pass, "
      f"{counts['under']} under the global minimum, {counts['over']} over the global maximum")
EOF
status=$?
if [ $status -ne 0 ]; then
    cat "$work/parse.log"
    grep -q '^FAIL' "$table.new" || echo "FAIL density: parser exit $status, log $work/parse.log" > "$table.new"
    grep '^FAIL' "$table.new" | tee "$table"
    rm -f "$table.new"
    exit 1
fi
mv "$table.new" "$table"
cat "$table"
