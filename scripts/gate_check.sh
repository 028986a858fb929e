#!/usr/bin/env bash
# ============================================================================
# gate_check.sh : the map and search gates of revision LP on the locked bench
# ============================================================================

# Builds the locked testbench on the RTL of RTL_DIR with Verilator, under
# tests/cases/checks/lp_gate_monitor.sv, and runs the cases that exercise the
# region merger (labels, worstcase, random, ranker and workload). The RTL's
# exactness assertions fire when a bank's next value differs from its value
# while its gate is shut; every such message, any other assertion message, a
# bench verdict other than BENCH PASS, a missing count or a case in which no
# union joins two banks fails the check. The counts are written to
# CHECK_DIR/gate_check/counts.txt.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=${RTL_DIR:?RTL_DIR names the RTL to check}
out=${CHECK_DIR:-build/sifaka_rpe_lp/checks}/gate_check
monitor=tests/cases/checks/lp_gate_monitor.sv
bench=tb/sifaka_rpe_tb.sv
cases=(labels worstcase random ranker workload)

fail() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
    "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
cell_model=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
for file in "${sram_models[@]}" "$cell_model" "$rtl_dir/rpe_pkg.sv" "$rtl_dir/rpe_region_merge.sv" "$bench" "$monitor"; do
    [ -f "$file" ] || fail "missing $file"
done
grep -q 'in_use_open' "$rtl_dir/rpe_region_merge.sv" || fail "$rtl_dir/rpe_region_merge.sv has no map gates"
rtl_files=("$rtl_dir/rpe_pkg.sv")
for file in "$rtl_dir"/*.sv; do
    [ "$file" = "$rtl_dir/rpe_pkg.sv" ] || rtl_files+=("$file")
done

rm -rf "$out"
mkdir -p "$out"
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cell_model" > "$out/sg13g2_slgcp_1.v"
grep -q '^endmodule' "$out/sg13g2_slgcp_1.v" || fail "sg13g2_slgcp_1 not found in $cell_model"
udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

echo "Verilator $(verilator --version)"
echo "RTL from $rtl_dir (${#rtl_files[@]} files)"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -j "${THREADS:-4}" --Mdir "$out/obj" --top-module lp_gate_monitor -o gate_check \
    "${sram_models[@]}" "$out/sg13g2_slgcp_1.v" "$udp" "${rtl_files[@]}" "$bench" "$monitor" \
    > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; fail "Verilator cannot build the bench (log $out/build.log)"; }

passed=0
failed=0
: > "$out/counts.txt"
for case in "${cases[@]}"; do
    log=$out/run_$case.log
    timeout 900 "$out/obj/gate_check" +verilator+seed+1 +test=$case +period_ns=7.14 > "$log" 2>&1
    status=$?
    gate_errors=$(grep -c 'behind its shut gate' "$log")
    other_errors=$(grep -c -e '%Error' -e 'Assertion failed' "$log")
    grep -m 3 'behind its shut gate' "$log" | sed 's/^/  /'
    unions=$(sed -n 's/^GATE COUNT unions_across_banks \([0-9]*\)$/\1/p' "$log")
    sed -n "s/^GATE COUNT /$case /p" "$log" >> "$out/counts.txt"
    if [ "$gate_errors" -ne 0 ]; then
        echo "FAIL $case: $gate_errors gate exactness messages (log $log)"
        failed=$((failed + 1))
    elif [ "$other_errors" -ne 0 ] || [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
        echo "FAIL $case: bench exit $status, $other_errors error messages, verdict $(grep -m1 -o 'BENCH [A-Z]*' "$log" || echo none) (log $log)"
        failed=$((failed + 1))
    elif [ -z "$unions" ]; then
        echo "FAIL $case: no counts in $log"
        failed=$((failed + 1))
    else
        echo "PASS $case: no gate shut on a change; $(sed -n 's/^GATE COUNT //p' "$log" | tr '\n' ',' | sed 's/,$//;s/,/, /g')"
        passed=$((passed + 1))
    fi
done

across=$(awk '$2 == "unions_across_banks" { s += $3 } END { print s + 0 }' "$out/counts.txt")
if [ "$across" -eq 0 ]; then
    echo "FAIL no union in any case joins a child in another bank than its root"
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
