#!/usr/bin/env bash
# ============================================================================
# grade_changed_copy.sh : grade constraints with the core period changed
# ============================================================================

set -u -o pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 GRADE_DIR OUTPUT_DIR"
    exit 2
fi

mkdir -p "$2"
cp "$1"/*.sdc "$2/" || exit 1
awk '
    /^create_clock -name clk +-period 6\.25 / { sub(/-period 6\.25 /, "-period 6.30 "); edits++ }
    { print }
    END {
        if (edits != 1) {
            print "grade_changed_copy: " edits + 0 " clk period lines changed, not 1" > "/dev/stderr"
            exit 1
        }
    }
' "$1/sifaka_rpe_func.sdc" > "$2/sifaka_rpe_func.sdc"
