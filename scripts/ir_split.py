#!/usr/bin/env python3
"""Static IR drop of both levels against the 2.5% that the rails may lose.

The drops of the top (bumps to tile pins) and of a tile (landings to cells)
add, so each level keeps its own share (1.7% and 0.8%) and their sum must stay
within 2.5% on every rail. The figures come from each level's sign-off report.
"""

import json
import re
import sys

TOTAL_PCT = 2.5
SHARES = {"abelia_sc": 1.7, "road_tile": 0.8}
DEFAULT_REPORTS = {
    "abelia_sc": "build/signoff/abelia_sc/report.json",
    "road_tile": "build/signoff/road_tile/report.json",
}


def rail_drops(path):
    """Drop in percent for each rail, from the items of the ir check."""
    with open(path) as handle:
        report = json.load(handle)
    items = report["checks"]["ir"]["items"]
    drops = {}
    for item in items:
        rail = item["name"].split("/", 1)[1]
        match = re.match(r"\s*([0-9.]+) %", item["text"])
        if not match:
            raise ValueError(f"cannot read the drop of {rail} in {path}: {item['text']}")
        drops[rail] = float(match.group(1))
    if not drops:
        raise ValueError(f"no rail in the ir check of {path}")
    return drops


def main(arguments):
    reports = dict(DEFAULT_REPORTS)
    for argument in arguments:
        level, _, path = argument.partition("=")
        if level not in reports or not path:
            print(f"usage: ir_split.py [abelia_sc=REPORT] [road_tile=REPORT]")
            return 1
        reports[level] = path

    failures = 0
    drops = {}
    for level, path in reports.items():
        try:
            drops[level] = rail_drops(path)
        except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
            print(f"FAIL {level}: {error}")
            failures += 1
    if failures:
        print("IR SPLIT FAIL")
        return 1

    for level, rails in drops.items():
        for rail, drop in sorted(rails.items()):
            ok = drop <= SHARES[level]
            failures += not ok
            print(f"{'PASS' if ok else 'FAIL'} {level} {rail}: {drop:.2f}% (its share {SHARES[level]}%)")

    rails = sorted(set(drops["abelia_sc"]) | set(drops["road_tile"]))
    for rail in rails:
        if rail not in drops["abelia_sc"] or rail not in drops["road_tile"]:
            print(f"FAIL {rail}: not reported at both levels")
            failures += 1
            continue
        total = drops["abelia_sc"][rail] + drops["road_tile"][rail]
        ok = total <= TOTAL_PCT
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {rail} bumps to cells: {total:.2f}% ({TOTAL_PCT}% at most)")

    print("IR SPLIT PASS" if failures == 0 else "IR SPLIT FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
