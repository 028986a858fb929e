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

# Passes when a check has failed with every expected line in its log. A
# pattern that starts with ! names a line that must not be there.
expect_failure() {
    local label=$1 log=$2 status=$3
    shift 3
    local missing=()
    for pattern in "$@"; do
        if [[ $pattern == '!'* ]]; then
            ! grep -qE "${pattern#!}" "$log" || missing+=("not ${pattern#!}")
        else
            grep -qE "$pattern" "$log" || missing+=("$pattern")
        fi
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

# A step that can't run fails with its reason
not_run() {
    failed=$((failed + 1))
    echo "FAIL $1: not run: $2"
}

# Settings that make exports, for the steps that read them from the
# environment
unset_settings() {
    local name unset=()
    for name in "$@"; do
        [ -n "${!name:-}" ] || unset+=("$name")
    done
    [ ${#unset[@]} -eq 0 ] || echo "${unset[*]} missing from the environment, run it through make check-bad-inputs"
}

# Files of a build folder whose hash differs from the one in its views key,
# so that the views were made from other inputs
changed_view_inputs() {
    local build=$1 hash file path
    while read -r hash file; do
        [[ $hash =~ ^[0-9a-f]{64}$ ]] || continue
        path=$file
        [ -e "$path" ] || path=$build/$file
        [ "$(sha256sum < "$path" 2> /dev/null | cut -d' ' -f1)" = "$hash" ] || echo "$file"
    done < "$build/views.key.inputs"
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
# Gate check on an RTL without the map gates (revision A's)
# ----------------------------------------------------------------------------

RTL_DIR=rtl CHECK_DIR=$out scripts/gate_check.sh > "$out/gate_check.log" 2>&1
expect_failure "gate_check on revision A's RTL" "$out/gate_check.log" $? '^FAIL rtl/rpe_region_merge.sv has no map gates'

# ----------------------------------------------------------------------------
# Target figures without a database
# ----------------------------------------------------------------------------

DATABASE=$out/missing.odb CHECK_DIR=$out "${openroad[@]}" scripts/check_targets.tcl > "$out/check_targets.log" 2>&1
expect_failure "check_targets without a database" "$out/check_targets.log" $? '^FAIL +database +not run'

# ----------------------------------------------------------------------------
# Speed grade constraints against their generator
# ----------------------------------------------------------------------------

grade=$out/grade
rm -rf "$grade"
mkdir -p "$grade"

if $cases/grade_changed_copy.sh constraints/a160 "$grade/changed" > "$grade/changed.log" 2>&1; then
    GRADE_OUT=$grade/changed scripts/grade_constraints.sh --check > "$out/grade_changed.log" 2>&1
    expect_failure "grade_constraints --check on a copy of constraints/a160 with the clk period changed" \
        "$out/grade_changed.log" $? \
        "^FAIL $grade/changed/sifaka_rpe_func\.sdc differs" \
        "^pass $grade/changed/sifaka_rpe_crossings\.sdc" "^pass $grade/changed/sifaka_rpe_shift\.sdc"
else
    not_run "grade_constraints on a changed copy" "$(tail -n 1 "$grade/changed.log")"
fi

if $cases/grade_source_without_period.sh constraints "$grade/source" > "$grade/source.log" 2>&1; then
    GRADE_SOURCE=$grade/source GRADE_OUT=constraints/a160 scripts/grade_constraints.sh --check \
        > "$out/grade_source.log" 2>&1
    expect_failure "grade_constraints --check from a source without the clk period" "$out/grade_source.log" $? \
        "^FAIL $grade/source/sifaka_rpe_func\.sdc holds 'create_clock -name clk .*' 0 times"
else
    not_run "grade_constraints from a source without the clk period" "$(tail -n 1 "$grade/source.log")"
fi

# ----------------------------------------------------------------------------
# Timing model comparison on revision A's views
# ----------------------------------------------------------------------------

# Both steps read the final database and the slow model of revision A, which
# make views writes, and compare at the slow corner alone. Views made from
# other inputs than the present ones are treated as missing, because a stale
# model can fail the comparison for reasons of its own.
a_build=build/sifaka_rpe
models=$out/models
rm -rf "$models"
mkdir -p "$models"
model_problem=$(unset_settings DESIGN CELL_LIB_SLOW SRAM_LIB_SLOW)
for file in $a_build/final.odb $a_build/final_slow.spef $a_build/views/sifaka_rpe_slow.lib \
        $a_build/views.key.inputs; do
    if [ -z "$model_problem" ] && [ ! -f "$file" ]; then
        model_problem="$file missing, run make views for revision A"
    fi
done
if [ -z "$model_problem" ]; then
    changed=$(changed_view_inputs $a_build | paste -sd " " -)
    if [ -n "$changed" ]; then
        model_problem="views of the present $a_build/final.odb missing, $a_build/views was made before a change of: $changed"
    fi
fi

# Build folder of links to revision A's files, with a model of its own
model_folder() {
    local folder=$1 model=$2
    mkdir -p "$folder/views"
    ln -s "$root/$a_build/final.odb" "$folder/final.odb"
    ln -s "$root/$a_build/final_slow.spef" "$folder/final_slow.spef"
    cp "$model" "$folder/views/sifaka_rpe_slow.lib"
}

label="compare_models with scan_in[7] setup and scan_out[0] rise 30 ps optimistic"
if [ -n "$model_problem" ]; then
    not_run "$label" "$model_problem"
elif $cases/model_tamper_scan.sh $a_build/views/sifaka_rpe_slow.lib "$models/tampered_slow.lib" \
        > "$out/model_tamper_scan.log" 2>&1; then
    model_folder "$models/tamper_scan" "$models/tampered_slow.lib"
    BUILD_DIR=$models/tamper_scan COMPARE_CORNERS=slow SDC_DIR=constraints THREADS=${THREADS:-3} \
        scripts/compare_models.sh > "$out/compare_tamper_scan.log" 2>&1
    expect_failure "$label" "$out/compare_tamper_scan.log" $? \
        '^ +scan_in\[7\] setup rise: optimistic by' '^ +scan_out\[0\] late rise: optimistic by' \
        '^FAIL compare slow model: exit 1'
else
    not_run "$label" "$(tail -n 1 "$out/model_tamper_scan.log")"
fi

label="compare_models with scan_en and test_mode left free in the functional constraints"
if [ -n "$model_problem" ]; then
    not_run "$label" "$model_problem"
elif $cases/model_free_test_controls.sh constraints "$models/free_constraints" \
        > "$out/model_free_test_controls.log" 2>&1; then
    model_folder "$models/free_controls" $a_build/views/sifaka_rpe_slow.lib
    BUILD_DIR=$models/free_controls COMPARE_CORNERS=slow SDC_DIR=$models/free_constraints THREADS=${THREADS:-3} \
        scripts/compare_models.sh > "$out/compare_free_controls.log" 2>&1
    expect_failure "$label" "$out/compare_free_controls.log" $? \
        '^ +scan_en setup (rise|fall): block .*, where no path is expected' \
        '^ +test_mode setup (rise|fall): block .*, where no path is expected' \
        '^FAIL compare slow model: exit 1'
else
    not_run "$label" "$(tail -n 1 "$out/model_free_test_controls.log")"
fi

# ----------------------------------------------------------------------------
# Clock targets out of reach and unreadable
# ----------------------------------------------------------------------------

targets=(env -u SRAM_OFFSET_FAST -u CLOCK_INSERTION_MAX DATABASE=$a_build/final.odb
         FREEZE_DATABASE=$a_build/floorplan.odb SDC_DIR=constraints)

label="check_targets on revision A's final database with targets out of reach"
if [ -f $a_build/final.odb ] && [ -f $a_build/floorplan.odb ]; then
    "${targets[@]}" CHECK_DIR=$out/targets_out_of_reach SRAM_OFFSET_SLOW="5 6" CLOCK_SPREAD_MAX=0.001 \
        SCAN_ENABLE_BOUND=2.0 "${openroad[@]}" scripts/check_targets.tcl > "$out/check_targets_out_of_reach.log" 2>&1
    expect_failure "$label" "$out/check_targets_out_of_reach.log" $? \
        '^FAIL +sram_offset_slow .*target 5\.000 to 6\.000 ns, outside: ' \
        '^FAIL +clock_spread .*target at most 0\.001 ns' \
        '^FAIL +scan_enable_bound +scan_en [0-9]+ endpoints, .*slack -.*bound 2\.000 ns' '!^FAIL +error '
else
    not_run "$label" "$a_build/final.odb or $a_build/floorplan.odb missing"
fi

"${targets[@]}" CHECK_DIR=$out/targets_unreadable SRAM_OFFSET_SLOW=0.3 \
    "${openroad[@]}" scripts/check_targets.tcl > "$out/check_targets_unreadable.log" 2>&1
expect_failure "check_targets with an SRAM offset window of one number" "$out/check_targets_unreadable.log" $? \
    '^FAIL +error +SRAM_OFFSET_SLOW is "0\.3", not 2 numbers'

# ----------------------------------------------------------------------------
# Path classes without a database
# ----------------------------------------------------------------------------

label="path_classes without a database"
problem=$(unset_settings CELL_LIB_SLOW CELL_LIB_FAST SRAM_LIB_SLOW SRAM_LIB_FAST)
if [ -z "$problem" ]; then
    DATABASE=$out/missing.odb SDC_DIR=constraints "${openroad[@]}" scripts/path_classes.tcl \
        > "$out/path_classes.log" 2>&1
    expect_failure "$label" "$out/path_classes.log" $? '^\[ERROR ORD-[0-9]+\] .*missing\.odb does not exist' \
        '!^Database '
else
    not_run "$label" "$problem"
fi

# ----------------------------------------------------------------------------
# Area budget and SRAM paths
# ----------------------------------------------------------------------------

mkdir -p "$out/budget_without_final"
if [ -f $a_build/pdn.odb ]; then
    cp $a_build/pdn.odb "$out/budget_without_final/"
    BUILD_DIR=$out/budget_without_final "${openroad[@]}" scripts/area_budget.tcl > "$out/area_budget.log" 2>&1
    expect_failure "area_budget without a final database" "$out/area_budget.log" $? \
        'missing .*budget_without_final/final\.odb'
else
    not_run "area_budget without a final database" "$a_build/pdn.odb missing"
fi

label="sram_paths with one SRAM's rows taken out"
signoff_timing=build/signoff/sifaka_rpe/timing/func
if [ -f $signoff_timing/slow_1p08V_125C/sta.tsv ] && [ -f $signoff_timing/fast_1p32V_m40C/sta.tsv ]; then
    for corner in slow_1p08V_125C fast_1p32V_m40C; do
        mkdir -p "$out/sram_paths/timing/func/$corner"
        grep -v 'u_lb0' $signoff_timing/$corner/sta.tsv > "$out/sram_paths/timing/func/$corner/sta.tsv"
    done
    scripts/sram_paths.py "$out/sram_paths" > "$out/sram_paths.log" 2>&1
    expect_failure "$label" "$out/sram_paths.log" $? '^FAIL 6 SRAMs with timed read paths, not 7'
else
    not_run "$label" "no sign-off run of sifaka_rpe in build/signoff"
fi

# ----------------------------------------------------------------------------
# Strict antenna check
# ----------------------------------------------------------------------------

# A Metal2 plate on an inverter's input without a diode, and with a diode
# joined only through Metal3, must both fail the check; the plate joined to
# its diode on Metal2 must pass. antenna_cases.sh exits 0 only when all three
# do so.
label="antenna_strict on an unprotected plate and a late diode"
if CHECK_DIR=$out scripts/antenna_cases.sh > "$out/antenna_cases.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $label"
else
    failed=$((failed + 1))
    echo "FAIL $label (log $out/antenna_cases.log)"
fi
sed 's/^/    /' "$out/antenna_cases.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
