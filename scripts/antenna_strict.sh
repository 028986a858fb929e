#!/usr/bin/env bash
# ============================================================================
# antenna_strict.sh : antenna ratios of a GDS, with a driver or diode counted
#                     only from the metal that joins it
# ============================================================================
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUT_DIR
#
# The kit's antenna deck judges a net with a diode or driver anywhere on it
# by the protected bound on every layer, even where the diode joins the gate
# only through a higher metal, so it passes a gate whose lower metal is
# charged before the diode is joined. This check runs a copy of that deck,
# made at run time in OUT_DIR (nothing of the kit is kept in the project),
# in which, on each layer, the metal of a gate that a diffusion of at least
# 0.16 um^2 (a diode or a driver) already joins on that layer counts as
# zero, and all other metal counts against the unprotected bound (Ant.b,
# 200 for metals; Ant.d, 20 for vias), summed from Metal1 up. It reads the
# whole GDS, macros included, so the metal and gates inside the SRAMs count.
#
# Writes OUT_DIR/strict_antenna.drc, OUT_DIR/antenna.lyrdb, OUT_DIR/klayout.log
# and OUT_DIR/antenna.txt (the count of each rule and each marker), and
# prints PASS or FAIL. A missing tool, GDS or deck, a deck that no longer
# takes the three edits, a klayout error, a missing report or a report
# without the cumulative rules fails.
# THREADS sets klayout's threads (default 4).

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "FAIL antenna: $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/antenna_strict.sh GDS TOPCELL OUT_DIR"
gds=$1
top=$2
out=$3

command -v klayout > /dev/null || fail "klayout is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$gds" ] || fail "no GDS $gds"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no deck $decks/antenna.drc"
mkdir -p "$out" || fail "cannot make $out"
# klayout takes a relative report path from the layout's folder
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/antenna.lyrdb" "$out/antenna.txt" "$out/klayout.log"

# ----------------------------------------------------------------------------
# The stricter deck
# ----------------------------------------------------------------------------

# 1. no net is judged as protected as a whole (has_diode is always 0);
# 2. each layer's evaluation also sees the diffusion that is joined so far;
# 3. a layer's ratio is zero where that diffusion exceeds 0.16 um^2.
deck=$out/strict_antenna.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck" || fail "cannot write $deck"

count() {
    grep -cF -- "$1" "$deck"
}
[ "$(count "area(d) > 0.16 ? 1 : 0")" -eq 0 ] || fail "the deck's diode flag was not removed"
[ "$(count "put('has_diode', 0)")" -eq 1 ] || fail "the deck has no diode flag to remove"
[ "$(count '{ "d" => diode, var =>')" -eq 1 ] || fail "the deck's layer evaluation did not take the diode"
[ "$(count "area(d) > 0.16 ? 0 : area(#{var})")" -eq 1 ] || fail "the deck's layer ratio did not take the diode"
[ "$(count "script_dir = '$decks'")" -eq 1 ] || fail "the deck's script folder was not set"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="${THREADS:-4}" -rd log="$out/klayout.deck.log" > "$out/klayout.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "klayout exited with $status (log $out/klayout.log)"
grep -qE '^ERROR' "$out/klayout.log" && fail "klayout reported an error (log $out/klayout.log)"
[ -s "$out/antenna.lyrdb" ] || fail "klayout wrote no report $out/antenna.lyrdb"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

python3 - "$out/antenna.lyrdb" "$out/antenna.txt" << 'EOF'
import sys
import xml.etree.ElementTree as ET

path, text = sys.argv[1], sys.argv[2]
try:
    root = ET.parse(path).getroot()
except ET.ParseError as error:
    print(f"FAIL antenna: {path} does not parse: {error}")
    sys.exit(1)

listed = root.find('categories')
if listed is None:
    print(f"FAIL antenna: {path} lists no rules")
    sys.exit(1)
categories = [c.findtext('name') for c in listed.findall('category')]
needed = [f'Ant.b_{m}' for m in ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2')]
needed += [f'Ant.d_{v}' for v in ('Via1', 'Via2', 'Via3', 'Via4', 'TopVia1', 'TopVia2')]
missing = [name for name in needed if name not in categories]
if missing:
    print(f"FAIL antenna: the report has no rule {', '.join(missing)}")
    sys.exit(1)

counts = {name: 0 for name in categories}
markers = []
for item in root.iter('item'):
    category = (item.findtext('category') or '').strip().strip("'")
    if category not in counts:
        print(f"FAIL antenna: a marker of an unknown rule {category!r}")
        sys.exit(1)
    counts[category] += 1
    values = [v.text or '' for v in item.iter('value')]
    markers.append((category, ' | '.join(v.strip() for v in values)))

with open(text, 'w') as out:
    out.write(f"{'rule':<20} markers\n")
    for name in categories:
        out.write(f"{name:<20} {counts[name]}\n")
    out.write('\n')
    for category, values in markers:
        out.write(f"{category:<20} {values}\n")

total = sum(counts.values())
for name in categories:
    if counts[name]:
        print(f"FAIL {name}: {counts[name]} markers")
for category, values in markers[:10]:
    print(f"    {category}: {values[:160]}")
if total:
    print(f"FAIL antenna: {total} markers over {len([n for n in categories if counts[n]])} rules (list in {text})")
    sys.exit(1)
print(f"PASS antenna: no marker in {len(categories)} rules")
EOF
