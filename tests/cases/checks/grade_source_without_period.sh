#!/usr/bin/env bash
# ============================================================================
# grade_source_without_period.sh : source constraints without the clk period
# ============================================================================

set -u -o pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 CONSTRAINTS_DIR OUTPUT_DIR"
    exit 2
fi

mkdir -p "$2"
cp "$1"/*.sdc "$2/" || exit 1
awk '
    /^create_clock -name clk .*-period / { edits++; next }
    { print }
    END {
        if (edits != 1) {
            print "grade_source_without_period: " edits + 0 " clk period lines dropped, not 1" > "/dev/stderr"
            exit 1
        }
    }
' "$1/sifaka_rpe_func.sdc" > "$2/sifaka_rpe_func.sdc"
