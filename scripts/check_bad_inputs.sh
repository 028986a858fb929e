#!/usr/bin/env bash
# ============================================================================
# check_bad_inputs.sh : each own check must fail on a broken input
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${CHECK_DIR:-build/sifaka_rpe/checks}/bad_inputs
cases=tests/cases/checks
openroad=(openroad -no_init -no_splash -exit -threads "${THREADS:-3}")
passed=0
failed=0
mkdir -p "$out"

# Passes when a check has failed with every expected line in its log
expect_failure() {
    local label=$1 log=$2 status=$3
    shift 3
    local missing=()
    for pattern in "$@"; do
        grep -qE "$pattern" "$log" || missing+=("$pattern")
    done
    if [ "$status" -ne 0 ] && [ ${#missing[@]} -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $label"
    else
        failed=$((failed + 1))
        echo "FAIL $label: exit $status, missing: ${missing[*]:-none} (log $log)"
    fi
    grep -E '^(FAIL|SKIPPED)' "$log" | sed 's/^/    /'
}

# ----------------------------------------------------------------------------
# Floorplan check on a broken database
# ----------------------------------------------------------------------------

database=${DATABASE:-}
if [ -z "$database" ]; then
    for stage in place scan cts grt final; do
        file=build/sifaka_rpe/$stage.odb
        if [ -f "$file" ] && { [ -z "$database" ] || [ "$file" -nt "$database" ]; }; then
            database=$file
        fi
    done
fi
if [ -n "$database" ] && [ -f "$database" ]; then
    DATABASE=$database BROKEN_DATABASE=$out/broken.odb "${openroad[@]}" $cases/break_floorplan.tcl \
        > "$out/break_floorplan.log" 2>&1
    DATABASE=$out/broken.odb "${openroad[@]}" scripts/check_floorplan.tcl > "$out/check_floorplan.log" 2>&1
    status=$?
    expected=('^FAIL +sram_HIST .*orientation R0' '^FAIL +keep_outs ' '^FAIL +pins_apb .*apb_psel'
              '^FAIL +pins_north .*apb_psel')
    if grep -q '/SCD to scan_in' "$out/break_floorplan.log"; then
        expected+=('^FAIL +scan_chain_0 ' '^FAIL +scan_chain_7 ')
    fi
    expect_failure "check_floorplan on a copy of $database with faults" "$out/check_floorplan.log" $status \
        "${expected[@]}"
else
    failed=$((failed + 1))
    echo "FAIL check_floorplan: no placed database to break"
fi

# ----------------------------------------------------------------------------
# Four-state simulation without the APB reset
# ----------------------------------------------------------------------------

CHECK_DIR=$out scripts/four_state_sim.sh +skip_reset=apb > "$out/four_state.log" 2>&1
expect_failure "four_state_sim without the APB reset" "$out/four_state.log" $? \
    '^FAIL apb_pready is x' '^FAIL apb_pslverr is x'

# ----------------------------------------------------------------------------
# Shift simulation of a chain that skips a flop
# ----------------------------------------------------------------------------

$cases/break_chain.sh $cases/scan_tiny.v $cases/scan_tiny_chains.txt "$out/scan_tiny_broken.v" \
    > "$out/break_chain.log" 2>&1
NETLIST=$out/scan_tiny_broken.v CHAINS=$cases/scan_tiny_chains.txt CHECK_DIR=$out \
    scripts/scan_shift_sim.sh > "$out/scan_shift.log" 2>&1
expect_failure "scan_shift_sim on the small netlist with a rewired scan input" "$out/scan_shift.log" $? \
    '^FAIL chain 2: .*comes out after 1 cycles, not 2'

# ----------------------------------------------------------------------------
# Target figures without a database
# ----------------------------------------------------------------------------

DATABASE=$out/missing.odb CHECK_DIR=$out "${openroad[@]}" scripts/check_targets.tcl > "$out/check_targets.log" 2>&1
expect_failure "check_targets without a database" "$out/check_targets.log" $? '^FAIL +database +not run'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
