#!/bin/bash
# Usage: scripts/scan_shift.sh [--bad] opn_port|maradi_opn
set -euo pipefail

bad=0
if [[ ${1:-} == --bad ]]; then
    bad=1
    shift
fi
design=${1:?usage: scripts/scan_shift.sh [--bad] opn_port|maradi_opn}
build_root=${BUILD_ROOT:-build}
report=$build_root/$design/scan_chains.txt
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
work=$build_root/$design/shift
((bad)) && work=${work}_bad
mkdir -p "$work"

fail() {
    echo "SCAN-FAIL $*"
    exit 1
}

# NETLISTS
# The kit has models for its R cells only. The L and SL cells have the same
# functions, so the copies under build/ are mapped to the R names.
levels=(opn_port)
[[ $design == maradi_opn ]] && levels+=(maradi_opn)
netlists=()
for level in "${levels[@]}"; do
    [[ -f $build_root/$level/scan.v ]] || fail "no stitched netlist $build_root/$level/scan.v"
    sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /g' "$build_root/$level/scan.v" > "$work/$level.v"
    netlists+=("$work/$level.v")
done
[[ -f $report ]] || fail "no chain report $report"

# BAD CASE
# The middle flop of the first chain stitched in this level loses its SI
# connection, which must break that chain and no other.
if ((bad)); then
    read -r chain middle < <(awk '$1 == "flop" { count[$2]++; if (first == "") first = $2 }
        END { print first, int((count[first] + 1) / 2) }' "$report")
    name=$(awk -v chain="$chain" -v position="$middle" '$1 == "flop" && $2 == chain && $3 == position { print $4 }' "$report")
    [[ -n $name ]] || fail "bad case: no flop at position $middle of chain $chain in $report"
    name=${name//\\/}
    [[ $name =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]] || name="\\$name"
    echo "bad case: SI of $name (chain $chain, flop $middle) left open"
    CUT=$name awk 'index($0, " " ENVIRON["CUT"] " ") { inside = 1 }
        inside && sub(/\.SI\([^)]*\)/, ".SI()") { cut++ }
        inside && /\);/ { inside = 0 }
        { print }
        END { exit cut != 1 }' "$work/$design.v" > "$work/$design.cut.v" || fail "bad case: SI of $name not found once"
    mv "$work/$design.cut.v" "$work/$design.v"
fi

# LENGTHS
plusargs=()
while read -r keyword chain length rest; do
    [[ $keyword == chain ]] && plusargs+=("+length$chain=$length")
done < "$report"

# SIMULATION
defines=()
[[ $design == maradi_opn ]] && defines+=(-DTOP)
iverilog -g2012 -s scan_shift_tb "${defines[@]}" -o "$work/shift.vvp" \
    tests/scan/scan_shift_tb.sv models/fakeregfile_64x64.sv "${netlists[@]}" \
    "$cell_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
    "$cell_models"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cell_models"/empty.v \
    > "$work/compile.log" 2>&1 || { grep -i error "$work/compile.log" | head -20; fail "iverilog could not compile $design"; }

status=0
timeout 1200 vvp -n "$work/shift.vvp" "${plusargs[@]}" > "$work/shift.log" 2>&1 || status=$?
grep -E '^(SCAN-|scan shift:|bad case)' "$work/shift.log" || true
((status == 124)) && fail "simulation of $design timed out"
grep -qE '^scan shift: [0-9]+ passed, 0 failed$' "$work/shift.log" || fail "shift of $design, see $work/shift.log"
((status == 0)) || fail "vvp exited with $status, see $work/shift.log"
