#!/usr/bin/env bash
# The scan description check must pass the small tile's and top's descriptions
# and fail the tile's with two flops of chain_3 swapped.
set -u -o pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/checks/scan_chains
work=build/checks/scan_chains_test
mkdir -p "$work"
failures=0

# Good cases
for level in road_tile abelia_sc; do
    blocks=()
    if [ $level = abelia_sc ]; then
        blocks=(--block road_tile=$cases/road_tile.v)
    fi
    if python3 scripts/scan_chains_check.py --netlist $cases/$level.v "${blocks[@]}" \
            --shift-log $cases/${level}_shift.log $cases/${level}_scan.def $cases/${level}_scan.txt \
            > "$work/$level.txt" 2>&1; then
        echo "PASS $level: $(tail -1 "$work/$level.txt")"
    else
        echo "FAIL $level: the check failed a good description"
        cat "$work/$level.txt"
        failures=$((failures + 1))
    fi
done

# Bad case
python3 scripts/scan_chains_check.py --netlist $cases/road_tile.v --shift-log $cases/road_tile_shift.log \
    $cases/tile_swapped.def $cases/road_tile_scan.txt > "$work/swapped.txt" 2>&1
status=$?
expected='FAIL chain from scan_in[3]: DEF element 2: description has flop_d[1] SI QN 1, netlist has flop_d[0] SI QN 1'
if [ $status -eq 0 ]; then
    echo "FAIL tile_swapped.def: the check passed two swapped flops"
    failures=$((failures + 1))
elif ! grep -qxF "$expected" "$work/swapped.txt" || [ "$(grep -c '^FAIL' "$work/swapped.txt")" -ne 1 ]; then
    echo "FAIL tile_swapped.def: exit $status without exactly the expected failure"
    cat "$work/swapped.txt"
    failures=$((failures + 1))
else
    echo "PASS tile_swapped.def: exit $status, $(grep '^FAIL' "$work/swapped.txt")"
fi

if [ $failures -ne 0 ]; then
    echo "SCAN DESCRIPTION TEST FAIL ($failures items)"
    exit 1
fi
echo "SCAN DESCRIPTION TEST PASS"
