#!/usr/bin/env bash
# The hold-buffer census must give the hand-counted figures of good.v and stop
# on bad_run.v, whose first hold buffer has an undriven input.
set -u -o pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/checks/hold_census
work=build/checks/hold_census
mkdir -p "$work"
failures=0

# Good case
if ! python3 scripts/hold_census.py --csv "$work/good.csv" road_tile=$cases/good.v > "$work/good.txt" 2>&1; then
    echo "FAIL good.v: the census stopped"
    cat "$work/good.txt"
    failures=$((failures + 1))
elif ! diff -u $cases/expected.txt "$work/good.txt" || ! diff -u $cases/expected.csv "$work/good.csv"; then
    echo "FAIL good.v: counts differ from the hand count"
    failures=$((failures + 1))
else
    echo "PASS good.v: $(grep -E '^  total' "$work/good.txt" | awk '{print $2}') hold buffers as counted by hand"
fi

# Bad case
python3 scripts/hold_census.py road_tile=$cases/bad_run.v > "$work/bad_run.txt" 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "FAIL bad_run.v: the census passed a run with an undriven input"
    failures=$((failures + 1))
elif ! grep -q "net n_floating (into hold1/A) has no driver" "$work/bad_run.txt"; then
    echo "FAIL bad_run.v: exit $status without the expected message"
    cat "$work/bad_run.txt"
    failures=$((failures + 1))
else
    echo "PASS bad_run.v: exit $status, $(cat "$work/bad_run.txt")"
fi

if [ $failures -ne 0 ]; then
    echo "HOLD CENSUS TEST FAIL ($failures items)"
    exit 1
fi
echo "HOLD CENSUS TEST PASS"
