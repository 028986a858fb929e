#!/usr/bin/env bash
# ============================================================================
# break_chain.sh : netlist copy with one scan input rewired
# ============================================================================

# The third flop of chain 2 (the second in a chain of two) takes the scan
# input of the flop before it, so the chain loses that flop and its pattern
# comes out one cycle early.
set -eu -o pipefail

netlist=$1
chains=$2
broken=$3

read -r previous victim < <(awk '
    $1 == "chain" { in_chain = ($2 == 2); position = 0; length_ = $4; next }
    in_chain { names[position++] = $1 }
    in_chain && position == length_ {
        pick = (length_ > 2) ? 2 : 1
        print names[pick - 1], names[pick]
        exit
    }' "$chains")
[ -n "$victim" ] || { echo "chain 2 not found in $chains"; exit 1; }

awk -v previous="$previous" -v victim="$victim" '
    function flop_name(line,   name) {
        if (match(line, /^[ \t]*sg13g2_sdf[A-Za-z0-9_]+[ \t]+[^ \t]+/)) {
            name = substr(line, RSTART, RLENGTH)
            sub(/^[ \t]*sg13g2_sdf[A-Za-z0-9_]+[ \t]+\\?/, "", name)
            return name
        }
        return ""
    }
    FNR == 1 { pass++ }
    { name = flop_name($0); if (name != "") current = name }
    pass == 1 && current == previous && match($0, /\.SCD\([^()]*\)/) { source = substr($0, RSTART, RLENGTH) }
    pass == 2 && current == victim && match($0, /\.SCD\([^()]*\)/) {
        $0 = substr($0, 1, RSTART - 1) source substr($0, RSTART + RLENGTH)
        done = 1
    }
    pass == 2 { print }
    /\);[ \t]*$/ { current = "" }
    END { if (!done || source == "") { print "rewire failed" > "/dev/stderr"; exit 1 } }
' "$netlist" "$netlist" > "$broken"
echo "$victim/SCD now on the scan input of $previous"
