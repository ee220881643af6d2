#!/bin/bash
# Usage: tests/xcheck/run.sh [--bad]
# Simulates the RTL of the design list XCHECK_DESIGN (designs/maradi_opn.json
# unless set) and writes under XCHECK_OUT (build/xcheck unless set).
set -euo pipefail

bad=0
if [[ ${1:-} == --bad ]]; then
    bad=1
    shift
fi
out=${XCHECK_OUT:-build/xcheck}
design=${XCHECK_DESIGN:-designs/maradi_opn.json}
work=$out/good
((bad)) && work=$out/bad
mkdir -p "$work"

fail() {
    echo "XCHECK-FAIL $*"
    exit 1
}

design_files() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# SOURCES
# Icarus 13 cannot select within an element of a multi-dimensional packed array that a
# loop variable picks (s1_target[k][r-1] in opn_port, for example). The partition is
# therefore elaborated by read_slang and written back as plain Verilog, and every other
# module is simulated from its source. Its if statements become multiplexers, which pass
# an unknown select on as unknown, so the partition is judged more strictly than its
# source would be. The partition's files are taken from the design list by name, so that
# a patched copy of the RTL is read whole.
[[ -f $design ]] || fail "no design list $design"
port_names=" $(for file in $(design_files designs/opn_port.json); do basename "$file"; done | tr '\n' ' ')"
port_files=()
top_files=()
for file in $(design_files "$design"); do
    [[ -f $file ]] || fail "no source $file of $design"
    name=$(basename "$file")
    [[ $port_names == *" $name "* ]] && port_files+=("$file")
    [[ $port_names == *" $name "* && $name != *_pkg.sv ]] || top_files+=("$file")
done
(( ${#port_files[@]} == $(wc -w <<< "$port_names") )) || fail "$design does not hold every file of designs/opn_port.json"
cell_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
for file in "$cell_models"/asap7sc7p5t_{AO,INVBUF}_RVT_TT_201020.v "$cell_models"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    [[ -f $file ]] || fail "no cell model $file"
done

# PARTITION NETLIST
yosys -q -l "$work/opn_port.log" -p "read_slang --top opn_port --compat vcs --ignore-assertions ${port_files[*]}; hierarchy -check -top opn_port; proc; opt_clean; write_verilog -noattr $work/opn_port.v" \
    > /dev/null 2>&1 || fail "read_slang could not elaborate opn_port, see $work/opn_port.log"

# CTRL BIT 0
# It is gate_override up to release 1.0 and gating_enable, of the opposite sense, from
# release 1.1. The bench turns the gating on with the value that the register block of
# this design list takes, and fails at the end if the gates did not close.
regs=$(printf '%s\n' "${top_files[@]}" | grep '/opn_regs\.sv$') || fail "$design has no opn_regs.sv"
defines=()
if grep -qE '^\s*gating_enable <= axi_wdata\[0\];' "$regs"; then
    defines+=(-DGATING_ENABLE)
elif ! grep -qE '^\s*gate_override <= axi_wdata\[0\];' "$regs"; then
    fail "CTRL bit 0 of $regs is neither gate_override nor gating_enable"
fi

# SIMULATION
((bad)) && defines+=(-DXCHECK_BAD)
iverilog -g2012 -gsupported-assertions -s maradi_opn_xcheck_tb "${defines[@]}" -o "$work/xcheck.vvp" \
    "${top_files[@]}" "$work/opn_port.v" models/fakeregfile_64x64.sv \
    "$cell_models"/asap7sc7p5t_{AO,INVBUF}_RVT_TT_201020.v "$cell_models"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    tests/xcheck/maradi_opn_xcheck_tb.sv > "$work/compile.log" 2>&1 \
    || { grep -i error "$work/compile.log" | head -20; fail "iverilog could not compile maradi_opn"; }

status=0
timeout 60 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || status=$?
grep -E '^(XCHECK-|xcheck:|bad case)' "$work/xcheck.log" || true
((status == 124)) && fail "simulation timed out"
((status == 0)) || fail "vvp exited with $status, see $work/xcheck.log"
grep -q '^XCHECK-FAIL' "$work/xcheck.log" && fail "unknown control outputs, see $work/xcheck.log"
grep -q '^XCHECK-PASS$' "$work/xcheck.log" || fail "no verdict in $work/xcheck.log"
echo "xcheck: passed"
