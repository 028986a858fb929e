#!/usr/bin/env bash
# ============================================================================
# model_tamper_scan.sh : timing model with two scan arcs 30 ps optimistic
# ============================================================================

set -u -o pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 MODEL.lib TAMPERED.lib"
    exit 2
fi

awk -v shift_ns=0.030 '
    function lower(line,    head, body, tail, count, values, i) {
        match(line, /values\("[^"]*"\)/)
        head = substr(line, 1, RSTART + 7)
        body = substr(line, RSTART + 8, RLENGTH - 10)
        tail = substr(line, RSTART + RLENGTH - 2)
        count = split(body, values, ",")
        body = ""
        for (i = 1; i <= count; i++) {
            body = body (i > 1 ? "," : "") sprintf("%.5f", values[i] - shift_ns)
        }
        return head body tail
    }

    /^ *pin\("/ { pin = $0; sub(/^ *pin\("/, "", pin); sub(/"\).*/, "", pin); kind = ""; table = "" }
    /^ *timing_type :/ { kind = $3 }
    /^ *(rise_constraint|cell_rise|cell_fall|rise_transition|fall_transition|fall_constraint)\(/ { table = $1; sub(/\(.*/, "", table) }

    /^ *values\(/ && pin == "scan_in[7]" && kind == "setup_rising;" && table == "rise_constraint" {
        $0 = lower($0); edits++
    }
    /^ *values\(/ && pin == "scan_out[0]" && kind == "rising_edge;" && table == "cell_rise" {
        $0 = lower($0); edits++
    }
    { print }

    END {
        if (edits != 2) {
            print "model_tamper_scan: " edits + 0 " arcs changed, not 2" > "/dev/stderr"
            exit 1
        }
    }
' "$1" > "$2"
