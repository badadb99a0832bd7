#!/usr/bin/env bash
# The functional SDC at the chip's clock must fail against its grade when its
# period or a budget was edited, and when the grade's slacks were, and the
# generator must refuse a clock with a waveform of its own. The runs need make
# views and the functional run of make handoff-timing at SS.
set -u -o pipefail
cd "$(dirname "$0")/.."

handoff=build/handoff
cases=tests/cases/checks/handoff_grade
work=build/checks/handoff_grade_test
mkdir -p "$work/period" "$work/budget" "$work/grade"
failures=0

expect_fail() {
    local name=$1 sdc=$2 grade=$3
    shift 3
    HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_SDC=$sdc HANDOFF_GRADE_LOG=$grade \
        sta -threads 1 -no_splash -exit scripts/handoff_timing.tcl > "$work/$name.log" 2>&1
    local status=$?
    local message
    if [ $status -eq 0 ]; then
        echo "FAIL $name: the comparison passed"
        failures=$((failures + 1))
        return
    fi
    for message in "$@"; do
        if ! grep -q "$message" "$work/$name.log"; then
            echo "FAIL $name: exit $status without '$message'"
            grep -E '^(PASS|FAIL)' "$work/$name.log"
            failures=$((failures + 1))
            return
        fi
    done
    echo "PASS $name: exit $status"
    grep -E '^FAIL' "$work/$name.log" | sed 's/^/    /'
}

# Each bad input is a sed script on a real file, so it follows the build.
sdc=$handoff/abelia_sc_func_888p8.sdc
grade=$handoff/logs/timing_func_SS.log
for path in "$sdc" "$grade"; do
    if [ ! -r "$path" ]; then
        echo "FAIL cannot read $path"
        echo "HANDOFF GRADE TEST FAIL"
        exit 1
    fi
done
sed -f $cases/period_880.sed "$sdc" > "$work/period/abelia_sc_func_888p8.sdc"
sed -f $cases/input_420.sed "$sdc" > "$work/budget/abelia_sc_func_888p8.sdc"
sed -f $cases/grade_slack.sed "$grade" > "$work/grade/timing_func_SS.log"
for copy in "$work/period/abelia_sc_func_888p8.sdc" "$work/budget/abelia_sc_func_888p8.sdc"; do
    if cmp -s "$sdc" "$copy"; then
        echo "FAIL $copy: the edit changed nothing"
        failures=$((failures + 1))
    fi
done

expect_fail period "$work/period/abelia_sc_func_888p8.sdc" "$grade" \
    "^FAIL period: 880 ps in the file, 888.8 ps in its name"
expect_fail budget "$work/budget/abelia_sc_func_888p8.sdc" "$grade" \
    "^FAIL same constraints: 1 of [0-9]* lines differ"
expect_fail grade_slack "$sdc" "$work/grade/timing_func_SS.log" \
    "^FAIL setup func SS at 888.8 ps" "^FAIL hold func SS at 888.8 ps"

# Generator, its writing session alone
# The waveform stops the session before the arrivals are used, so none are given.
mkdir -p "$work/waveform"
sed -f $cases/clock_waveform.sed constraints/abelia_sc.sdc > "$work/waveform/abelia_sc.sdc"
HANDOFF_STEP=write SIGNOFF_MODE=func HANDOFF_ARRIVALS="SS {} TT {} FF {}" HANDOFF_PERIOD=888.8 \
    HANDOFF_FILE="$work/waveform/abelia_sc_func_888p8.sdc" HANDOFF_SCRATCH="$work/waveform/held.sdc" \
    TOP_SDC="$work/waveform/abelia_sc.sdc" \
    openroad -threads 1 -no_splash -exit scripts/handoff_sdc.tcl > "$work/waveform.log" 2>&1
status=$?
message="FAIL func: the clock has a waveform, which the hand-off cannot move to 888.8 ps"
if [ $status -eq 0 ]; then
    echo "FAIL waveform: the generator wrote the file"
    failures=$((failures + 1))
elif ! grep -q "^$message" "$work/waveform.log"; then
    echo "FAIL waveform: exit $status without '$message'"
    grep -E '^FAIL' "$work/waveform.log"
    failures=$((failures + 1))
else
    echo "PASS waveform: exit $status"
    echo "    $message"
fi

if [ $failures -ne 0 ]; then
    echo "HANDOFF GRADE TEST FAIL ($failures items)"
    exit 1
fi
echo "HANDOFF GRADE TEST PASS"
