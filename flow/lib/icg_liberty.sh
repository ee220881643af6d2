#!/bin/bash
# Writes a run-time copy of one of the kit's sequential Liberty files, $1,
# to $2, without the 'when' condition on the ICG cells' arcs from CLK to
# GCLK. The condition, (ENA) + (!ENA * SE), is true whenever SE is 1, but
# OpenSTA reads it as false when SE is held at 1 and ENA is not constant,
# and then passes no edge through the gate. Shift mode holds every regional
# gate open through SE, so without the copy every register behind a gate
# was unclocked in the flow's shift-mode sessions and in flat timing, which
# then counted the port budgets from a different register than sign-off
# (flat +2.2 ps against sign-off -4.6 ps of hold in shift, backend-top-2).
# The functional mode holds SE at 0, where the condition is ENA, which is
# never constant, so that mode times the same arcs with or without it.
set -euo pipefail
source_file=$1
copy=$2
condition='when : "(ENA) + (!ENA * SE)";'
mkdir -p "$(dirname "$copy")"
zcat -f "$source_file" > "$copy.tmp"
# Only the timing groups of GCLK lose the condition; power groups and the
# clock pin's pulse-width check keep theirs.
awk -v condition="$condition" '
    /^[ \t]*pin \(/ { pin = $0; gsub(/^[ \t]*pin \(|\).*$/, "", pin) }
    /^[ \t]*timing \(\) \{/ { group = (pin == "GCLK") ? "timing" : "other" }
    /^[ \t]*(internal_power|leakage_power) \(\) \{/ { group = "power" }
    {
        line = $0
        sub(/^[ \t]+/, "", line)
        if (group == "timing" && line == condition) { removed++; next }
        print
    }
    END { print removed + 0 > "/dev/stderr" }
' "$copy.tmp" > "$copy.new" 2> "$copy.count"
count=$(cat "$copy.count")
rm -f "$copy.tmp" "$copy.count"
if [ "$count" -eq 0 ]; then
    echo "FLOW-FAIL $source_file has no ICG timing arc with the condition to remove"
    rm -f "$copy.new"
    exit 1
fi
mv "$copy.new" "$copy"
echo "icg liberty: $count conditions removed from $(basename "$source_file")"
