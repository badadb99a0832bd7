#!/bin/bash
# One run of the top's testbench in poppy, on the RTL and bench of a design file
# usage: tools/bench_case.sh DESIGN_JSON TEST WORK_DIR
#
# Runs from the repository root. The frozen bench reads tests/cases there; a
# patched copy's bench reads the cases beside its own tb folder. poppy exits 0
# after a BENCH FAIL too, so the verdict comes from the log.
set -uo pipefail

design=$1
test=$2
work=$3
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"

fail() {
    echo "$1"
    echo "BENCH CASE FAIL"
    exit 1
}

models=$(ls "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -1)
[ -n "$models" ] || fail "no sequential cell models under $flow_home/platforms/asap7/verilog/stdcell"
[ -r "$design" ] || fail "run from the repository root ($design not found)"

# File list: the design, the SRAM model, the bench and the clock gate cell
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' "$design" \
    > "$work/files.f" || fail "cannot read the file list of $design"
echo sim/fakeregfile_64x64.v >> "$work/files.f"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design" \
    >> "$work/files.f" || fail "cannot read the bench files of $design"
echo "-v $models" >> "$work/files.f"

# Run
poppy sim -f "$work/files.f" --top abelia_sc_tb --timescale 1ns/1ps -nospecify --threads 3 \
    +test="$test" +seed=1 > "$work/sim.log" 2>&1
status=$?
grep -E '^(FIGURE|BENCH)' "$work/sim.log"
[ $status -eq 0 ] || fail "simulator exit $status, see $work/sim.log"
grep -q '^BENCH PASS' "$work/sim.log" || fail "no BENCH PASS, see $work/sim.log"
echo "BENCH CASE PASS"
