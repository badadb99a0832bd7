#!/usr/bin/env python3
"""Chain-input budget in the tile's timing view: view_budget.py LIBERTY FLOOR_PS"""

import re
import sys

CHAIN_INPUT = re.compile(r"(sat_in_|res_in_|scan_in)")
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def raise_values(line, floor):
    head, found, rest = line.partition("values(")
    if not found:
        head, rest = "", line
    raised = NUMBER.sub(lambda match: f"{max(float(match.group()), floor):g}", rest)
    return head + found + raised


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: view_budget.py LIBERTY FLOOR_PS")
    path = sys.argv[1]
    floor = float(sys.argv[2])
    with open(path) as stream:
        lines = stream.readlines()

    if not any('time_unit : "1ps"' in line for line in lines):
        sys.exit(f"{path}: time unit is not 1ps")

    pin = ""
    timing_type = ""
    in_values = False
    pins = set()
    tables = 0
    output = []
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            timing_type = ""
        if re.match(r"^\s*timing\(\)\s*\{", line):
            timing_type = ""
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)

        chosen = CHAIN_INPUT.match(pin) and timing_type == "hold_rising"
        if chosen and "values(" in line:
            in_values = True
            tables += 1
            pins.add(pin)
        if in_values:
            line = raise_values(line, floor)
            if ");" in line:
                in_values = False
        output.append(line)

    if not pins:
        sys.exit(f"{path}: no hold_rising table on a chain input")
    with open(path, "w") as stream:
        stream.writelines(output)
    print(f"{path}: hold of {len(pins)} chain inputs ({tables} tables) at least {floor:.2f} ps")


if __name__ == "__main__":
    main()
