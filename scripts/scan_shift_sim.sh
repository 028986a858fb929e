#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : shift simulation through every scan chain
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/sifaka_rpe}
netlist=${NETLIST:-$build/final.v}
chains=${CHAINS:-$build/reports/scan_chains.txt}
out=${CHECK_DIR:-$build/checks}/scan_shift
bench=tests/cases/checks/scan_shift_tb.sv
gate_model=tests/cases/checks/sg13g2_slgcp_1.v
chain_count=8
passed=0
failed=0

result() {
    if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    echo "$1 $2"
}

stop() {
    result FAIL "$*"
    echo "$passed passed, $failed failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

command -v verilator > /dev/null || stop "verilator is not installed"
command -v yosys > /dev/null || stop "yosys is not installed"
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
cell_lib=$(printf 'values:\n\t@echo $(CELL_LIB_SLOW)\n' | make --no-print-directory -s -f flow/settings.mk -f - values)
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
    "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$netlist" "$chains" "$bench" "$gate_model" "$cell_lib" "${sram_models[@]}"; do
    [ -f "$file" ] || stop "missing $file"
done
echo "Netlist $netlist"
echo "Chains  $chains"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# One header a chain (chain K CLOCK LENGTH scan_in[K] scan_out[K]), then its
# flops from scan_in to scan_out, one a line
: > "$out/listed.txt"
awk -v out="$out" -v count=$chain_count '
    function bad(text) { print "FAIL " FILENAME ":" FNR ": " text; errors++ }
    /^chain / {
        if (remaining) bad("chain " index_ " has " remaining " flops missing")
        if (NF != 6 || $2 != expected || $4 !~ /^[0-9]+$/ || $4 < 1 ||
            $5 != "scan_in[" $2 "]" || $6 != "scan_out[" $2 "]") { bad("header not read: " $0); next }
        index_ = $2; remaining = $4; lengths = lengths " +length" $2 "=" $4; expected++
        next
    }
    NF == 1 && remaining { print $1 > (out "/listed.txt"); remaining--; next }
    { bad("line not read: " $0) }
    END {
        if (remaining) bad("chain " index_ " has " remaining " flops missing")
        if (expected != count) bad(expected " chains, " count " expected")
        print lengths > (out "/lengths.txt")
        exit errors ? 1 : 0
    }' expected=0 "$chains" > "$out/chains.log"
status=$?
cat "$out/chains.log"
[ $status -eq 0 ] || stop "the chain list is not read"
lengths=$(cat "$out/lengths.txt")
listed=$(wc -l < "$out/listed.txt")

# Scan flops of the netlist by instance name, without the escape
grep -E '^\s*sg13g2_sdf\w+\s' "$netlist" | awk '{ name = $2; sub(/^\\/, "", name); print name }' \
    | sort > "$out/netlist_flops.txt"
sort "$out/listed.txt" > "$out/listed_sorted.txt"
twice=$(uniq -d "$out/listed_sorted.txt" | wc -l)
missing=$(comm -23 "$out/listed_sorted.txt" "$out/netlist_flops.txt" | wc -l)
unlisted=$(comm -13 "$out/listed_sorted.txt" "$out/netlist_flops.txt" | wc -l)
if [ "$twice" -eq 0 ] && [ "$missing" -eq 0 ] && [ "$unlisted" -eq 0 ] && [ "$listed" -gt 0 ]; then
    result PASS "chain list: $listed flops, each scan flop of the netlist once"
else
    result FAIL "chain list: $listed flops, $twice listed twice, $missing not in the netlist, $unlisted scan flops unlisted"
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys writes every kit cell with a Liberty function; the clock gate has
# none and comes from its own model.
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.v" \
    > /dev/null 2>&1 || stop "Yosys cannot write cell models from $cell_lib (log $out/models.log)"
grep -q '^module sg13g2_sdfrbpq_1' "$out/cells.v" || stop "no model of sg13g2_sdfrbpq_1 in $out/cells.v"
if grep -q '^module sg13g2_slgcp_1' "$out/cells.v"; then
    stop "Liberty now gives sg13g2_slgcp_1 a model; drop $gate_model"
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

threads=${THREADS:-3}
[ "$threads" -le 3 ] || threads=3
rm -rf "$out/obj"
timeout 1800 verilator --binary --timing -j "$threads" --top-module scan_shift_tb -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --Mdir "$out/obj" -o scan_shift \
    "$out/cells.v" "$gate_model" "${sram_models[@]}" "$netlist" "$bench" \
    > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -E '%Error' "$out/build.log" | head -n 20 | sed 's/^/  /'
    stop "Verilator cannot build the netlist (exit $status, log $out/build.log)"
fi

# shellcheck disable=SC2086
timeout 600 "$out/obj/scan_shift" $lengths +verilator+rand+reset+2 +verilator+seed+7 > "$out/run.log" 2>&1
status=$?
while read -r line; do
    case $line in
        PASS*) passed=$((passed + 1)); echo "$line" ;;
        FAIL*) failed=$((failed + 1)); echo "$line" ;;
    esac
done < "$out/run.log"
[ $status -eq 0 ] || result FAIL "simulation exit status $status (log $out/run.log)"
grep -q '^SCAN SHIFT PASS$' "$out/run.log" || [ "$failed" -ne 0 ] || result FAIL "the bench gave no verdict"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
