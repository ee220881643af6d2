#!/bin/bash
# Usage: scripts/scan_shift.sh [--bad] [--final] opn_port|maradi_opn
# The inputs are read under BUILD_ROOT (build unless set) and the work
# folders written under SHIFT_OUT (BUILD_ROOT unless set). With --final,
# TOP_NETLIST names the top's final netlist, that of another release.
set -euo pipefail

bad=0
final=0
while [[ ${1:-} == --* ]]; do
    case $1 in
        --bad) bad=1 ;;
        --final) final=1 ;;
        *) echo "SCAN-FAIL unknown option $1"; exit 1 ;;
    esac
    shift
done
design=${1:?usage: scripts/scan_shift.sh [--bad] opn_port|maradi_opn}
if [[ $design != opn_port && $design != maradi_opn ]]; then
    echo "SCAN-FAIL unknown level $design"
    exit 1
fi
build_root=${BUILD_ROOT:-build}
out_root=${SHIFT_OUT:-$build_root}
jobs=${SHIFT_JOBS:-4}
report=$build_root/$design/scan_chains.txt
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
work=$out_root/$design/shift
((final)) && work=${work}_final
((bad)) && work=${work}_bad
rm -rf "$work"
mkdir -p "$work"

fail() {
    echo "SCAN-FAIL $*"
    exit 1
}

# NETLISTS
# The stitched netlists, or with --final those of the final stage, which
# add the clock tree, hold buffers and fill. The models are read from the R
# libraries only. The L and SL cells have the
# same functions, so the copies under build/ are mapped to the R names.
levels=(opn_port)
[[ $design == maradi_opn ]] && levels+=(maradi_opn)
netlists=()
for level in "${levels[@]}"; do
    netlist=$build_root/$level/scan.v
    ((final)) && netlist=$build_root/$level/final/$level.v
    ((final)) && [[ $level == maradi_opn ]] && netlist=${TOP_NETLIST:-$netlist}
    [[ -f $netlist ]] || fail "no netlist $netlist"
    sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /g' "$netlist" > "$work/$level.v"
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

# CELL MODELS
# Yosys writes every flop of the kit as an always block with nonblocking
# assignments, so each flop samples before any flop changes, however many
# buffers or gates sit on its clock. The clock gates have no function in the
# Liberty and take their models from tests/scan.
start=$SECONDS
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func \
    $liberty/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
    $liberty/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
    $liberty/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz \
    $liberty/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
    $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
    opt -purge; write_verilog -noattr $work/cells.v" || fail "yosys could not write the cell models"
models=("$work/cells.v" tests/scan/clock_gate_cells.v "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v")

# PARTITION LIBRARY
# opn_port is verilated once into a library, which the partition's own run
# builds and the top's runs reuse. The hash of its inputs keeps the top from
# linking a library of another netlist. Functional inputs are left open on
# purpose, hence no PINMISSING, and every other warning stops the build.
# Optimizing the generated C++ cost more time than the shift saves.
flags=(-j "$jobs" -fno-dfg -Wno-PINMISSING -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
inputs_hash=$({ cat "$work/opn_port.v" "${models[@]}"; echo "${flags[*]}"; verilator --version; } | sha256sum)
if [[ $design == opn_port ]]; then
    library=$work/library
    timeout 1200 verilator --cc --build --timing "${flags[@]}" --lib-create opn_port --top-module opn_port \
        -Mdir "$library" "$work/opn_port.v" "${models[@]}" > "$work/library.log" 2>&1 \
        || { grep -E '%(Error|Warning)' "$work/library.log" | head -20; fail "verilator could not build the opn_port library, see $work/library.log"; }
    echo "$inputs_hash" > "$library/inputs.sha"
else
    library=$out_root/opn_port/shift/library
    ((final)) && library=$out_root/opn_port/shift_final/library
    [[ -f $library/inputs.sha ]] || fail "no partition library in $library, run scripts/scan_shift.sh opn_port first"
    [[ $(cat "$library/inputs.sha") == "$inputs_hash" ]] || fail "the library in $library was built from other inputs"
fi

# BENCH
sources=(tests/scan/scan_shift_tb.sv "$library/opn_port.sv" "$(realpath "$library/libopn_port.a")")
defines=()
if [[ $design == maradi_opn ]]; then
    sources+=(models/fakeregfile_64x64.sv "$work/maradi_opn.v" "${models[@]}")
    defines+=(-DTOP)
fi
timeout 1200 verilator --binary "${flags[@]}" --top-module scan_shift_tb "${defines[@]}" -Mdir "$work/obj" "${sources[@]}" \
    > "$work/build.log" 2>&1 || { grep -E '%(Error|Warning)' "$work/build.log" | head -20; fail "verilator could not build the bench of $design, see $work/build.log"; }
built=$((SECONDS - start))

# LENGTHS
plusargs=()
while read -r keyword chain length rest; do
    [[ $keyword == chain ]] && plusargs+=("+length$chain=$length")
done < "$report"

# SIMULATION
start=$SECONDS
status=0
timeout 300 "$work/obj/Vscan_shift_tb" "${plusargs[@]}" > "$work/shift.log" 2>&1 || status=$?
grep -E '^(SCAN-|scan shift:)' "$work/shift.log" || true
echo "scan shift: $design built in $built s, simulated in $((SECONDS - start)) s"
((status == 124)) && fail "simulation of $design timed out"
grep -qE '^scan shift: [0-9]+ passed, 0 failed$' "$work/shift.log" || fail "shift of $design, see $work/shift.log"
((status == 0)) || fail "simulation exited with $status, see $work/shift.log"
