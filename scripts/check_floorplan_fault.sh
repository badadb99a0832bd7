#!/usr/bin/env bash
# The floorplan check must fail on a placed tile whose first chain input pin
# was moved to the east edge and whose flow settings route up to M7.
set -u -o pipefail
cd "$(dirname "$0")/.."

placed=build/road_tile/road_tile_placed.def
bad=build/ci/floorplan_fault
mkdir -p "$bad"
if [ ! -r "$placed" ]; then
    echo "FAULT TEST FAIL: no placed tile at $placed"
    exit 1
fi

# Bad inputs
python3 - "$placed" "$bad/road_tile_moved_pin.def" <<'PY'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1))
pattern = re.compile(r"(- sat_in_data\[0\] \+ NET .*?\+ (?:FIXED|PLACED) \( )(\d+)( \d+ \))", re.S)
moved, count = pattern.subn(lambda m: m.group(1) + str(width - int(m.group(2))) + m.group(3), text, count=1)
if count != 1:
    sys.exit("sat_in_data[0] not found in " + source)
open(target, "w").write(moved)
PY
sed 's/^export MAX_ROUTING_LAYER = M5/export MAX_ROUTING_LAYER = M7/' flow/road_tile/config.mk > "$bad/config.mk"
if ! grep -q "MAX_ROUTING_LAYER = M7" "$bad/config.mk"; then
    echo "FAULT TEST FAIL: could not change the routing layer setting"
    exit 1
fi

# The check must fail on exactly these items
LEVEL=road_tile DEF="$bad/road_tile_moved_pin.def" CONFIG="$bad/config.mk" LEFS="$(make -s --no-print-directory print-kit-lefs)" \
    openroad -exit -no_init scripts/check_floorplan.tcl > "$bad/check.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)" "$bad/check.log"
if [ $status -eq 0 ]; then
    echo "FAULT TEST FAIL: the check passed a bad floorplan"
    exit 1
fi
for item in "FAIL pins sat_in_\* on west" "FAIL routing layers"; do
    if ! grep -q "^$item" "$bad/check.log"; then
        echo "FAULT TEST FAIL: missing '$item'"
        exit 1
    fi
done
echo "FAULT TEST PASS: the floorplan check failed on the moved pin and the M7 setting"
