#!/bin/bash
# Four-state reset check of the top's RTL in poppy
# usage: tools/xcheck.sh [WORK_DIR]
#
# The RTL files come from design.json (or XCHECK_DESIGN), the clock gate from
# the kit's cell model and the SRAM from the project's model. poppy exits 1 on
# $error.
set -uo pipefail

work=${1:-build/checks/xcheck}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"

fail() {
    echo "FAIL $1"
    echo "XCHECK FAIL"
    exit 1
}

models=$(ls "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -1)
[ -n "$models" ] || fail "no sequential cell models under $flow_home/platforms/asap7/verilog/stdcell"
design=${XCHECK_DESIGN:-design.json}
[ -r "$design" ] || fail "run from the repository root ($design not found)"

# File list
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$work/files.f" \
    || fail "cannot read the file list of $design"
# A file may be swapped for another (ORIGINAL=COPY), to see the check fail on a broken copy.
if [ -n "${XCHECK_REPLACE:-}" ]; then
    original=${XCHECK_REPLACE%%=*}
    copy=${XCHECK_REPLACE#*=}
    grep -qx "$original" "$work/files.f" || fail "$original is not in $design"
    sed -i "s#^$original\$#$copy#" "$work/files.f"
fi
{
    echo sim/fakeregfile_64x64.v
    echo tests/xcheck_tb.sv
    echo -v "$models"
} >> "$work/files.f"

# Run
poppy sim -f "$work/files.f" --top xcheck_tb --seed 1 -nospecify --timescale 1ns/1ps \
    --threads 3 > "$work/sim.log" 2>&1
status=$?
grep -E 'XCHECK|Error|error' "$work/sim.log" | head -20
[ $status -eq 0 ] || fail "simulator exit $status, see $work/sim.log"
grep -q '^XCHECK PASS' "$work/sim.log" || fail "no pass line, see $work/sim.log"
echo "XCHECK PASS"
