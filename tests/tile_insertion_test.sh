#!/usr/bin/env bash
# The tile insertion check must pass on the top's constraints, fail on a copy
# whose fast figure is 2 ps off, and stop on a figure that it cannot read or
# parasitics that are missing. It needs the tile's sign-off export
# (TILE_SIGNOFF, default build/signoff/road_tile).
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${TILE_INSERTION_WORK:-build/checks/tile_insertion_test}
mkdir -p "$work"
failures=0

run() {
    local name=$1
    shift
    env "$@" sta -no_splash -exit scripts/tile_insertion.tcl > "$work/$name.log" 2>&1
}

expect_pass() {
    local name=$1
    shift
    run "$name" "$@"
    local status=$?
    if [ $status -ne 0 ]; then
        echo "FAIL $name: exit $status"
        grep -E '^FAIL' "$work/$name.log"
        failures=$((failures + 1))
    else
        echo "PASS $name: $(tail -1 "$work/$name.log")"
    fi
}

expect_fail() {
    local name=$1 message=$2
    shift 2
    run "$name" "$@"
    local status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL $name: the check passed"
        failures=$((failures + 1))
    elif ! grep -q -- "$message" "$work/$name.log"; then
        echo "FAIL $name: exit $status without '$message'"
        tail -n 5 "$work/$name.log"
        failures=$((failures + 1))
    else
        echo "PASS $name: exit $status"
        grep -E '^(PASS|FAIL|TILE)' "$work/$name.log" | sed 's/^/   /'
    fi
}

# Copies of the constraints
# The fast figure moves by 2 ps, whatever it is, and the copy must differ
# from the original in that line alone.
awk '/^set tile_insertion \[dict create / && match($0, /fast [0-9.]+/) {
        value = substr($0, RSTART + 5, RLENGTH - 5)
        $0 = substr($0, 1, RSTART - 1) "fast " sprintf("%.1f", value + 2) substr($0, RSTART + RLENGTH)
    } { print }' constraints/abelia_sc.sdc > "$work/moved.sdc"
moved=$(grep '^set tile_insertion ' "$work/moved.sdc" | grep -o 'fast [0-9.]*' | cut -d' ' -f2)
changed=$(diff constraints/abelia_sc.sdc "$work/moved.sdc" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
    echo "FAIL moved: the copy differs from the constraints in $changed lines, not 1"
    failures=$((failures + 1))
fi
sed 's/^\(set tile_insertion \[dict create .*\)typical /\1typ /' constraints/abelia_sc.sdc > "$work/unread.sdc"

expect_pass real TOP_SDC=constraints/abelia_sc.sdc
expect_fail moved "^FAIL FF (fast): measured .* stated $moved ps" TOP_SDC="$work/moved.sdc"
expect_fail unread "FAIL constraints: no figure for typical" TOP_SDC="$work/unread.sdc"
expect_fail missing "FAIL FF (fast): no measurement, TILE INSERTION FAIL: cannot read $work/absent.spef" TILE_SPEF_FF="$work/absent.spef"

if [ $failures -ne 0 ]; then
    echo "TILE INSERTION TEST FAIL ($failures items)"
    exit 1
fi
echo "TILE INSERTION TEST PASS"
