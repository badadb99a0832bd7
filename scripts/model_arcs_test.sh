#!/usr/bin/env bash
# The model arc check must pass the hand-written good model and stop on a
# model without a setup arc, on an arcless input that the netlist reads, and
# on a model cut short.
set -u -o pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/checks/model_arcs
work=build/checks/model_arcs
mkdir -p "$work"
failures=0

expect() {
    local name=$1 status=$2 message=$3
    shift 3
    python3 scripts/model_arcs.py "$@" > "$work/$name.txt" 2>&1
    local result=$?
    if [ "$status" = pass ] && [ $result -ne 0 ]; then
        echo "FAIL $name: the check stopped"
        cat "$work/$name.txt"
        failures=$((failures + 1))
    elif [ "$status" = fail ] && [ $result -eq 0 ]; then
        echo "FAIL $name: the check passed"
        failures=$((failures + 1))
    elif ! grep -qF "$message" "$work/$name.txt"; then
        echo "FAIL $name: exit $result without '$message'"
        cat "$work/$name.txt"
        failures=$((failures + 1))
    else
        echo "PASS $name: exit $result, $(grep -F "$message" "$work/$name.txt" | head -1 | sed 's/^ *//')"
    fi
}

head -40 $cases/good.lib > "$work/cut_short.lib"

expect good pass "4 inputs, 1 outputs, clock clk, 1 inputs unread" --netlist $cases/small_block.v $cases/good.lib
expect missing_setup fail "small_block/scan_en (input): no setup arc" --netlist $cases/small_block.v $cases/missing_setup.lib
expect read_without_arcs fail "small_block/data[3] (input): no setup or hold arc" \
    --netlist $cases/reads_all.v $cases/good.lib
expect cut_short fail "cannot read the model: file ends inside a group" --netlist $cases/small_block.v "$work/cut_short.lib"

if [ $failures -ne 0 ]; then
    echo "MODEL ARCS TEST FAIL ($failures items)"
    exit 1
fi
echo "MODEL ARCS TEST PASS"
