#!/usr/bin/env bash
# ============================================================================
# antenna_cases.sh : the strict antenna check on its three small layouts
# ============================================================================
#
# tests/cases/checks/antenna_cases.py draws an inverter whose input carries a
# Metal2 plate (ratio about 1,650) with no diode, with a diode joined only
# through Metal3, and with a diode joined on Metal2. scripts/antenna_strict.sh
# must fail the first two, with Ant.b_Metal2 markers, and pass the third.
# Files go to CHECK_DIR/antenna_cases. Passes only when all three do as
# expected.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${CHECK_DIR:-build/sifaka_rpe/checks}/antenna_cases
python=${PYTHON_EXE:-python3}
cell_gds=${CELL_GDS:-${FLOW_HOME:-}/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds}
passed=0
failed=0

[ -f "$cell_gds" ] || { echo "FAIL antenna cases: no cell GDS $cell_gds"; echo "0 passed, 1 failed"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
if ! "$python" tests/cases/checks/antenna_cases.py "$cell_gds" "$out" > "$out/cases.log" 2>&1; then
    echo "FAIL antenna cases: the layouts were not written (log $out/cases.log)"
    echo "0 passed, 1 failed"
    exit 1
fi

# case, expected exit (0 pass, 1 fail), a line the log must hold
for entry in "plate 1 ^FAIL Ant.b_Metal2: 2 markers" \
             "late_diode 1 ^FAIL Ant.b_Metal2: 2 markers" \
             "diode 0 ^PASS antenna: no marker"; do
    read -r case expected pattern <<< "$entry"
    log=$out/$case.log
    scripts/antenna_strict.sh "$out/$case.gds" antenna_case "$out/$case" > "$log" 2>&1
    status=$?
    if [ "$status" -eq "$expected" ] && grep -qE "$pattern" "$log"; then
        passed=$((passed + 1))
        echo "PASS $case: exit $status, $(grep -E "$pattern" "$log" | head -n 1)"
    else
        failed=$((failed + 1))
        echo "FAIL $case: exit $status (expected $expected), wanted '$pattern' (log $log)"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
