#!/usr/bin/env python3
"""Manifest of the hand-off folder: each file, what it is, and where it comes from.

Usage: python3 scripts/handoff_manifest.py [HANDOFF_DIR]

The top's sign-off report and signed-off GDS default to release 1.3's; the
ECO build names its own in MANIFEST_TOP_REPORT, MANIFEST_TOP_GDS and
MANIFEST_TOP_STAGE.

Fails when a view is missing or empty, when a sign-off report is missing or
not a pass, when a layout or view differs from the one that sign-off read, or
when a check that make views ran on the views did not pass.
"""

import hashlib
import json
import os
import subprocess
import sys

HANDOFF = sys.argv[1] if len(sys.argv) > 1 else "build/handoff"
TOP_GDS = os.environ.get("MANIFEST_TOP_GDS", "build/abelia_sc/eco/abelia_sc_eco.gds")
TOP_STAGE = os.environ.get("MANIFEST_TOP_STAGE", "make top-eco")
REPORTS = {
    "abelia_sc": os.environ.get("MANIFEST_TOP_REPORT", "build/signoff/abelia_sc/report.json"),
    "road_tile": "build/signoff/road_tile/report.json",
}

# File, description, source, and the input of sign-off that it must equal
VIEWS = [
    ("abelia_sc.gds", "top layout with fill, decap and tap cells, merged with the tile's GDS",
     TOP_STAGE, ("abelia_sc", TOP_GDS)),
    ("abelia_sc.lef", "top abstract", "make views", None),
    ("abelia_sc.v", "top netlist without fill, decap and tap cells", "make views", None),
    ("abelia_sc_slow.lib", "top timing model at SS, 0.63 V, 100 C", "make views", None),
    ("abelia_sc_typical.lib", "top timing model at TT", "make views", None),
    ("abelia_sc_fast.lib", "top timing model at FF", "make views", None),
    ("abelia_sc.spef", "top parasitics, sign-off's extraction (one rule set for SS, TT and FF)",
     "sign-off of abelia_sc", None),
    ("abelia_sc_func.sdc", "top constraints, functional mode", "scripts/handoff_sdc.tcl", None),
    ("abelia_sc_shift.sdc", "top constraints, scan shift mode", "scripts/handoff_sdc.tcl", None),
    ("abelia_sc_func_888p8.sdc", "top constraints, functional mode at the chip's clock of 888.8 ps",
     "scripts/handoff_sdc.tcl", None),
    ("road_tile.gds", "tile layout", "make tile-final", ("abelia_sc", "build/road_tile/road_tile.gds")),
    ("road_tile.lef", "tile abstract", "make tile-views", ("abelia_sc", "build/road_tile/views/road_tile.lef")),
    ("road_tile_slow.lib", "tile timing model at SS", "make tile-views",
     ("abelia_sc", "build/road_tile/views/road_tile_slow.lib")),
    ("road_tile_typical.lib", "tile timing model at TT", "make tile-views",
     ("abelia_sc", "build/road_tile/views/road_tile_typical.lib")),
    ("road_tile_fast.lib", "tile timing model at FF", "make tile-views",
     ("abelia_sc", "build/road_tile/views/road_tile_fast.lib")),
    ("road_tile.v", "tile netlist", "make tile-final", None),
    ("road_tile.spef", "tile parasitics, sign-off's extraction (one rule set for SS, TT and FF)",
     "sign-off of road_tile", None),
    ("flat_instances_SS.csv", "per-instance report at SS: loop slack and insertion of each tile instance",
     "scripts/flat_timing.tcl", None),
    ("flat_instances_FF.csv", "per-instance report at FF", "scripts/flat_timing.tcl", None),
    ("road_tile_scan.def", "tile scan chains as DEF SCANCHAINS", "scripts/scan_chains.tcl", None),
    ("road_tile_scan.txt", "tile scan chains: every flop in shift order with its pins and polarity",
     "scripts/scan_chains.tcl", None),
    ("abelia_sc_scan.def", "top scan chains as DEF SCANCHAINS, each tile chain one element",
     "scripts/scan_chains.tcl", None),
    ("abelia_sc_scan.txt", "top scan chains: top flops and tile chains in shift order",
     "scripts/scan_chains.tcl", None),
]

# Logs of checks run by make views, and the verdict each must end with
CHECK_LOGS = [
    ("logs/scan_check_road_tile.log", "SCAN DESCRIPTION PASS"),
    ("logs/scan_check_abelia_sc.log", "SCAN DESCRIPTION PASS"),
    ("logs/model_arcs.log", "MODEL ARCS PASS (6 models)"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def main():
    problems = []
    commit = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    if changed:
        commit += " with uncommitted changes"

    reports = {}
    for level, path in REPORTS.items():
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
            continue
        with open(path) as stream:
            reports[level] = json.load(stream)
        if reports[level].get("verdict") != "PASS":
            problems.append(f"sign-off of {level} is {reports[level].get('verdict')}, not PASS")

    lines = [
        "Abelia-SC hand-off views",
        f"Written by scripts/handoff_manifest.py from the build of commit {commit}.",
        "",
    ]
    for level, report in reports.items():
        figures = report.get("figures", {})
        lines.append(f"Sign-off of {level}: SIGNOFF {report.get('verdict')}, "
                     f"setup {1000 * figures.get('setup_slack_ns', float('nan')):+.1f} ps, "
                     f"hold {1000 * figures.get('hold_slack_ns', float('nan')):+.1f} ps")
    lines.append("")
    lines.append(f"{'file':24s} {'bytes':>11s}  {'sha256':16s}  {'from':26s} description")

    for name, description, source, judged in VIEWS:
        path = os.path.join(HANDOFF, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{path} is missing or empty")
            continue
        digest = sha256(path)
        if judged:
            level, original = judged
            expected = reports.get(level, {}).get("inputs", {}).get(original)
            if expected is None:
                problems.append(f"sign-off of {level} names no input {original}")
            elif expected != digest:
                problems.append(f"{name} differs from the {original} that sign-off of {level} read")
        lines.append(f"{name:24s} {os.path.getsize(path):11d}  {digest[:16]}  {source:26s} {description}")

    for name, verdict in CHECK_LOGS:
        path = os.path.join(HANDOFF, name)
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
            continue
        with open(path) as stream:
            last = (stream.read().strip().splitlines() or [""])[-1]
        if not last.startswith(verdict):
            problems.append(f"{path} ends with '{last}', not {verdict}")

    with open(os.path.join(HANDOFF, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print("MANIFEST FAIL")
        return 1
    print("MANIFEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
