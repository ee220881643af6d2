#!/bin/bash
# Usage: scripts/scan_shift.sh [--bad|--bad-gate] [--final] opn_port|maradi_opn
# The inputs are read under BUILD_ROOT (build unless set) and the work
# folders written under SHIFT_OUT (BUILD_ROOT unless set). With --final,
# TOP_NETLIST names the top's final netlist, that of another release.
set -euo pipefail

bad=0
bad_gate=0
final=0
while [[ ${1:-} == --* ]]; do
    case $1 in
        --bad) bad=1 ;;
        --bad-gate) bad_gate=1 ;;
        --final) final=1 ;;
        *) echo "SCAN-FAIL unknown option $1"; exit 1 ;;
    esac
    shift
done
design=${1:?usage: scripts/scan_shift.sh [--bad|--bad-gate] [--final] opn_port|maradi_opn}
if [[ $design != opn_port && $design != maradi_opn ]]; then
    echo "SCAN-FAIL unknown level $design"
    exit 1
fi
if ((bad && bad_gate)); then
    echo "SCAN-FAIL --bad and --bad-gate together"
    exit 1
fi
if ((bad_gate)) && [[ $design != maradi_opn ]]; then
    echo "SCAN-FAIL $design has no regional gate for --bad-gate"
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
((bad_gate)) && work=${work}_bad_gate
rm -rf "$work"
mkdir -p "$work"

fail() {
    echo "SCAN-FAIL $*"
    exit 1
}

# Net on a pin of an instance of a netlist, which may span several lines
pin_net() {
    INSTANCE=$1 PIN=$2 awk '$2 == ENVIRON["INSTANCE"] { inside = 1 }
        inside && match($0, "[.]" ENVIRON["PIN"] "[(][^)]*[)]") {
            net = substr($0, RSTART + length(ENVIRON["PIN"]) + 2, RLENGTH - length(ENVIRON["PIN"]) - 3)
            gsub(/^ +| +$/, "", net)
            print net
            exit
        }
        inside && /\);/ { exit }' "$3"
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

# REGIONAL GATES
# The bench reads the eight ICG cells of the top by name, so a clock gate
# of another name at this level would go unchecked.
if [[ $design == maradi_opn ]]; then
    found=$(awk '$1 ~ /^ICG/ { print $2 }' "$work/maradi_opn.v" | sort | tr '\n' ' ')
    expected=$(for gate in port0 port1 port2 port3 landing0 landing1 landing2 landing3; do
        echo "\\u_gate_$gate.u_icg"; done | sort | tr '\n' ' ')
    [[ $found == "$expected" ]] || fail "clock gates of the top are [${found% }], not the eight regional gates"
fi

# CTRL BIT 0
# Release 1.0's register is gate_override and release 1.1's gating_enable,
# which the bench holds at 0 and at 1. The ECO kept the flop's old name and
# inverts its QN through eco_gating_enable_inv, so that inverter also marks
# the register as gating_enable.
gating=0
defines=()
plusargs=()
if [[ $design == maradi_opn ]]; then
    registers=($(awk '$1 ~ /^SDF/ && $2 ~ /^\\u_regs\.(gate_override|gating_enable)\$/ { print $2 }' "$work/maradi_opn.v"))
    ((${#registers[@]} == 1)) || fail "CTRL bit 0: ${#registers[@]} flops named u_regs.gate_override or u_regs.gating_enable"
    register=${registers[0]}
    qn=$(pin_net "$register" QN "$work/maradi_opn.v")
    [[ -n $qn ]] || fail "CTRL bit 0: no QN net on $register"
    inverter_input=$(pin_net eco_gating_enable_inv A "$work/maradi_opn.v")
    if [[ $register == *gating_enable* ]]; then
        gating=1
    elif [[ -n $inverter_input ]]; then
        [[ $inverter_input == "$qn" ]] || fail "CTRL bit 0: eco_gating_enable_inv reads $inverter_input, not $register's QN $qn"
        gating=1
    fi
    if ((gating)); then
        place=$(NAME=${register//\\/} awk '$1 == "flop" {
            name = $4; gsub(/\\/, "", name); if (name == ENVIRON["NAME"]) print $2, $3 }' "$report")
        [[ $place =~ ^[0-9]+\ [0-9]+$ ]] || fail "CTRL bit 0: $register not once in $report"
        echo "scan shift: CTRL bit 0 is gating_enable, ${register#\\} at chain ${place% *} flop ${place#* }"
        echo "assign gating_enable_qn = dut.$register .QN;" > "$work/gating_enable.svh"
        defines+=(-DGATING_ENABLE "-I$work")
        plusargs+=("+gating_chain=${place% *}" "+gating_position=${place#* }")
    else
        echo "scan shift: CTRL bit 0 is gate_override, ${register#\\}, as in release 1.0, so gating_enable is not held"
    fi
fi

# BAD GATE CASE
# The regional gate of partition 2 has ENA and SE tied low, which must
# close that gate alone.
if ((bad_gate)); then
    echo "bad case: ENA and SE of u_gate_port2.u_icg tied low"
    awk '$2 == "\\u_gate_port2.u_icg" { inside = 1 }
        inside { tied += sub(/\.ENA\([^)]*\)/, ".ENA(1\047b0)") + sub(/\.SE\([^)]*\)/, ".SE(1\047b0)") }
        inside && /\);/ { inside = 0 }
        { print }
        END { exit tied != 2 }' "$work/$design.v" > "$work/$design.tied.v" || fail "bad case: ENA and SE of u_gate_port2.u_icg not found once each"
    mv "$work/$design.tied.v" "$work/$design.v"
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
if [[ $design == maradi_opn ]]; then
    sources+=(models/fakeregfile_64x64.sv "$work/maradi_opn.v" "${models[@]}")
    defines+=(-DTOP)
fi
timeout 1200 verilator --binary "${flags[@]}" --top-module scan_shift_tb "${defines[@]}" -Mdir "$work/obj" "${sources[@]}" \
    > "$work/build.log" 2>&1 || { grep -E '%(Error|Warning)' "$work/build.log" | head -20; fail "verilator could not build the bench of $design, see $work/build.log"; }
built=$((SECONDS - start))

# LENGTHS
while read -r keyword chain length rest; do
    [[ $keyword == chain ]] && plusargs+=("+length$chain=$length")
done < "$report"

# SIMULATION
start=$SECONDS
status=0
timeout 300 "$work/obj/Vscan_shift_tb" "${plusargs[@]}" > "$work/shift.log" 2>&1 || status=$?
grep -E '^(SCAN-|scan shift)' "$work/shift.log" || true
echo "scan shift: $design built in $built s, simulated in $((SECONDS - start)) s"
((status == 124)) && fail "simulation of $design timed out"
grep -qE '^scan shift: [0-9]+ passed, 0 failed$' "$work/shift.log" || fail "shift of $design, see $work/shift.log"
if [[ $design == maradi_opn ]]; then
    grep -qx 'scan shift gates: 8 passed, 0 failed' "$work/shift.log" || fail "regional gates of $design, see $work/shift.log"
fi
if ((gating)); then
    grep -q '^SCAN-PASS gating_enable: ' "$work/shift.log" || fail "gating_enable of $design, see $work/shift.log"
fi
((status == 0)) || fail "simulation exited with $status, see $work/shift.log"
