#!/usr/bin/env bash
# ============================================================================
# four_state_sim.sh : Icarus run for unknown outputs after reset
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=${RTL_DIR:-rtl}
out=${CHECK_DIR:-build/sifaka_rpe/checks}/four_state
bench=tests/cases/checks/x_after_reset_tb.v

fail() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=(
    "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${sram_models[@]}" "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v" \
            "$rtl_dir/rpe_pkg.sv" "$bench"; do
    [ -f "$file" ] || fail "missing $file"
done
rtl_files=("$rtl_dir/rpe_pkg.sv")
for file in "$rtl_dir"/*.sv; do
    [ "$file" = "$rtl_dir/rpe_pkg.sv" ] || rtl_files+=("$file")
done

# Icarus stops on the specify blocks of the full cell file, so the clock gate
# is taken out of it alone. Its delayed_* nets follow their inputs while
# specify blocks are off.
mkdir -p "$out"
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cell_dir/sg13g2_stdcell.v" > "$out/sg13g2_slgcp_1.v"
grep -q '^endmodule' "$out/sg13g2_slgcp_1.v" || fail "sg13g2_slgcp_1 not found in $cell_dir/sg13g2_stdcell.v"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

echo "Icarus $(iverilog -V 2>&1 | head -n 1)"
echo "RTL from $rtl_dir (${#rtl_files[@]} files)"
iverilog -g2012 -DFUNCTIONAL -s x_after_reset_tb -o "$out/x_after_reset.vvp" \
    "${rtl_files[@]}" "${sram_models[@]}" "$out/sg13g2_slgcp_1.v" "$cell_dir/sg13g2_udp.v" "$bench" \
    > "$out/compile.log" 2>&1
status=$?

# Over-wide sensitivity lists (sorry: constant selects) cost speed, not values
sorry=$(grep -c 'sorry: constant selects in always_' "$out/compile.log")
[ "$sorry" -eq 0 ] || echo "note: $sorry always_* processes are sensitive to whole vectors"
if [ $status -ne 0 ] || [ ! -f "$out/x_after_reset.vvp" ]; then
    grep -E 'error|sorry|assert|Abort' "$out/compile.log" | grep -v -e 'sorry: constant selects' -e 'warning:' \
        | sed 's/^/  /' | head -n 40
    fail "Icarus cannot compile the RTL (exit $status, log $out/compile.log)"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout 600 vvp -n "$out/x_after_reset.vvp" "$@" > "$out/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|checks start|X AFTER RESET)' "$out/run.log"

# Immediate assertions see unknown values until reset has acted, so only
# those that fire once the checks have started count.
start=$(sed -n 's/^checks start at \([0-9]*\) ps$/\1/p' "$out/run.log")
late=0
early=0
while read -r time; do
    if [ -n "$start" ] && [ "$time" -ge "$start" ]; then
        late=$((late + 1))
    else
        early=$((early + 1))
    fi
done < <(sed -n 's/^ *Time: \([0-9]*\) .*/\1/p' "$out/run.log")
[ "$early" -eq 0 ] || echo "note: $early assertion messages before the checks start are not counted"

passed=$(grep -c '^PASS' "$out/run.log")
failed=$(grep -c '^FAIL' "$out/run.log")
if [ "$late" -ne 0 ]; then
    echo "FAIL $late assertion messages after reset (log $out/run.log)"
    failed=$((failed + 1))
fi
if [ $status -ne 0 ]; then
    echo "FAIL vvp exit status $status"
    failed=$((failed + 1))
fi
if [ -z "$start" ] || ! grep -q '^X AFTER RESET PASS$' "$out/run.log"; then
    grep -q '^X AFTER RESET' "$out/run.log" || { echo "FAIL the bench gave no verdict"; failed=$((failed + 1)); }
    [ "$failed" -ne 0 ] || failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
