#!/usr/bin/env bash
# ============================================================================
# compare_models.sh : timing models against the block at each corner
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD_DIR:?BUILD_DIR names the build folder}
corners=${COMPARE_CORNERS:-slow fast typ}
threads=${THREADS:-4}
export SDC_DIR=${SDC_DIR:-constraints}
work=$build/views/compare
failed=0
mkdir -p "$work"

if [ ! -f "$SDC_DIR/${DESIGN:-sifaka_rpe}_func.sdc" ]; then
    echo "FAIL compare: no functional constraints in $SDC_DIR"
    exit 1
fi

for tool in openroad sta; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL compare: $tool is not installed"
        exit 1
    fi
done

# Block first, then the model, whose session also writes the table
for corner in $corners; do
    rm -f "$work/${corner}_block.csv" "$work/${corner}_model.csv" "$build/views/compare_$corner.txt"
    for side in block model; do
        log=$work/${corner}_$side.log
        if [ $side = block ]; then
            tool=(env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads "$threads")
        else
            tool=(sta -no_init -no_splash -exit -threads "$threads")
        fi
        echo "compare $corner $side: ${tool[*]} scripts/compare_models.tcl"
        COMPARE_CORNER=$corner COMPARE_SIDE=$side "${tool[@]}" scripts/compare_models.tcl > "$log" 2>&1
        status=$?
        if [ $status -ne 0 ] || { [ $side = model ] && ! grep -q '^PASS$' "$build/views/compare_$corner.txt"; }; then
            failed=$((failed + 1))
            if [ $side = model ] && [ -f "$build/views/compare_$corner.txt" ]; then
                cat "$build/views/compare_$corner.txt"
            else
                grep -v 'STA-1010' "$log" | tail -n 30
            fi
            echo "FAIL compare $corner $side: exit $status, log $log"
            break
        fi
    done
    if [ $status -eq 0 ]; then
        cat "$build/views/compare_$corner.txt"
    fi
done

if [ $failed -ne 0 ]; then
    echo "FAIL compare: $failed of the corners $corners"
    exit 1
fi
