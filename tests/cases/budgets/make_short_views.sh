#!/bin/bash
# Tile views whose chain inputs ask for 30 ps more than the budget, in build/budget_cases
set -euo pipefail
views=${TILE_VIEWS:-build/road_tile/views}
out=build/budget_cases
mkdir -p $out
for corner in slow typical fast; do
    insertion=$(sed -n 's/^mean clock insertion \([0-9.]*\) ps.*/\1/p' $views/$corner.log)
    budget=$(sed -n 's/.*chain-input budget \([0-9.]*\) ps.*/\1/p' $views/$corner.log)
    if [ -z "$insertion" ] || [ -z "$budget" ]; then
        echo "no insertion or budget in $views/$corner.log" >&2
        exit 1
    fi
    cp $views/road_tile_$corner.lib $out/
    python3 flow/road_tile/view_budget.py $out/road_tile_$corner.lib "$(python3 -c "print($insertion + $budget + 30)")"
done
