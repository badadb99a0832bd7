#!/usr/bin/env bash
# The endpoint classes must stop on parasitics that are missing or that
# annotate only the clock net. Both runs need the tile's signed-off netlist.
set -u -o pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/checks/endpoint_classes
work=build/checks/endpoint_classes_test
mkdir -p "$work"
failures=0

expect_stop() {
    local name=$1 spef=$2 message=$3
    CLASS_LEVEL=road_tile CLASS_CORNER=SS CLASS_SPEF=$spef \
        sta -threads 1 -no_splash -exit scripts/endpoint_classes.tcl > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL $name: the script ran to the end"
        failures=$((failures + 1))
    elif ! grep -q "$message" "$work/$name.log"; then
        echo "FAIL $name: exit $status without the expected message"
        tail -n 5 "$work/$name.log"
        failures=$((failures + 1))
    else
        echo "PASS $name: exit $status, $(grep 'ENDPOINT CLASSES FAIL' "$work/$name.log" | cut -c 1-160)"
    fi
}

expect_stop missing "$work/absent.spef" "ENDPOINT CLASSES FAIL: cannot read $work/absent.spef"
expect_stop clock_only "$cases/clock_only.spef" "ENDPOINT CLASSES FAIL: [0-9]* loaded drivers without parasitics"

if [ $failures -ne 0 ]; then
    echo "ENDPOINT CLASSES TEST FAIL ($failures items)"
    exit 1
fi
echo "ENDPOINT CLASSES TEST PASS"
