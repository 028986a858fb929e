#!/usr/bin/env bash
# ============================================================================
# model_free_test_controls.sh : functional constraints with scan_en left free
# ============================================================================

set -u -o pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 CONSTRAINTS_DIR OUTPUT_DIR"
    exit 2
fi

mkdir -p "$2"
cp "$1/sifaka_rpe_crossings.sdc" "$2/" || exit 1
{
    echo "set ::scan_controls_free 1"
    cat "$1/sifaka_rpe_func.sdc"
} > "$2/sifaka_rpe_func.sdc" || exit 1
grep -q 'scan_controls_free' "$1/sifaka_rpe_func.sdc" || {
    echo "model_free_test_controls: $1/sifaka_rpe_func.sdc has no scan_controls_free switch"
    exit 1
}
