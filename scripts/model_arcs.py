#!/usr/bin/env python3
"""Checks that every data pin of a block's Liberty timing model carries its checks.

Each input that is not a clock must have a setup and a hold arc to a clock
pin, and each output a clock-to-output arc. A model written from constraints
that leave a port's setup or hold out loses that arc without a warning, and
the chip then never checks the port's budget. An input bit that nothing reads
in the block's netlist (the reserved bits of a word) has no path and so no
arc, and is only counted.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

SETUP = {"setup_rising", "setup_falling"}
HOLD = {"hold_rising", "hold_falling"}
OUTPUT = {"rising_edge", "falling_edge"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


class ParseError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    tokens = TOKEN.findall(strip_comments(text))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise ParseError(f"unbalanced '}}' at token {position}")
            stack.pop()
            position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] != ";":
                if tokens[end] in "{}":
                    raise ParseError(f"attribute {name} has no ';'")
                end += 1
            stack[-1].attributes[name] = " ".join(unquote(t) for t in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            end = position + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end >= len(tokens):
                raise ParseError(f"group or attribute {name} has no ')'")
            arguments = [unquote(t) for t in tokens[position + 2:end] if t != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else None
            if after == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 2 if after == ";" else end + 1
        else:
            raise ParseError(f"unexpected token '{name}' at token {position}")
    if len(stack) != 1:
        raise ParseError("file ends inside a group")
    return root


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_bits(bus, types):
    type_name = bus.attributes.get("bus_type")
    if type_name not in types:
        raise ParseError(f"bus {bus.names[0]} has no type '{type_name}'")
    bus_type = types[type_name]
    low, high = sorted(int(bus_type.attributes[key]) for key in ("bit_from", "bit_to"))
    return [f"{bus.names[0]}[{bit}]" for bit in range(low, high + 1)]


def arcs(group):
    return {(timing.attributes.get("timing_type", "combinational"), timing.attributes.get("related_pin"))
            for timing in group.groups if timing.kind == "timing"}


def cell_pins(cell, types):
    """Each bit of the cell with its direction, clock flag and arcs."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                pins[name] = (group.attributes.get("direction"), group.attributes.get("clock") == "true",
                              arcs(group))
        elif group.kind == "bus":
            direction = group.attributes.get("direction")
            shared = arcs(group)
            bits = {name: (direction, False, set(shared)) for name in bus_bits(group, types)}
            for pin in group.groups:
                if pin.kind != "pin":
                    continue
                for name in pin.names:
                    if name not in bits:
                        raise ParseError(f"pin {name} lies outside bus {group.names[0]}")
                    bits[name] = (pin.attributes.get("direction", direction), False, shared | arcs(pin))
            pins.update(bits)
    return pins


def netlist_reads(paths):
    """For each module of the netlists, the port bits that its statements name."""
    reads = {}
    for path in paths:
        text = Path(path).read_text()
        modules = re.findall(r"^\s*module\s+(\S+)\s*\(.*?\);(.*?)^\s*endmodule", text, flags=re.S | re.M)
        if not modules:
            raise ParseError(f"{path}: no module")
        for name, body in modules:
            statements = body.split(";")
            bits = {}
            for statement in statements:
                declaration = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
                if not declaration:
                    continue
                _, high, low, names = declaration.groups()
                for port in names.replace(",", " ").split():
                    if high:
                        span = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                        bits[port] = [f"{port}[{bit}]" for bit in span]
                    else:
                        bits[port] = [port]
            used = set()
            for statement in statements:
                if re.match(r"\s*(input|output|inout|wire)\b", statement):
                    continue
                for port, bit in re.findall(r"(?<![\w\\.$])([A-Za-z_]\w*)(\[\d+\])?", statement):
                    if port not in bits:
                        continue
                    if bit:
                        used.add(port + bit)
                    else:
                        used.update(bits[port])
            reads[name] = used
    return reads


def check(path, reads):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        root = parse(handle.read())
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{len(libraries)} library groups")
    library = libraries[0]
    types = {group.names[0]: group for group in library.groups if group.kind == "type"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if not cells:
        raise ParseError("no cell")

    problems = []
    summary = []
    for cell in cells:
        pins = cell_pins(cell, types)
        cell_reads = reads.get(cell.names[0]) if reads is not None else None
        if reads is not None and cell_reads is None:
            problems.append(f"{cell.names[0]}: no module of that name in the netlists")
        unread = 0
        clocks = {name for name, (_, clock, _) in pins.items() if clock}
        if not clocks:
            problems.append(f"{cell.names[0]}: no clock pin")
        counts = {"input": 0, "output": 0}
        for name in sorted(pins, key=natural):
            direction, clock, pin_arcs = pins[name]
            if clock:
                continue
            kinds = {kind for kind, related in pin_arcs if related in clocks}
            if direction == "input" and not pin_arcs and cell_reads is not None and name not in cell_reads:
                unread += 1
                continue
            if direction == "input":
                counts["input"] += 1
                missing = [label for label, wanted in (("setup", SETUP), ("hold", HOLD)) if not kinds & wanted]
            elif direction == "output":
                counts["output"] += 1
                missing = [] if kinds & OUTPUT else ["clock-to-output"]
            else:
                problems.append(f"{cell.names[0]}/{name}: direction '{direction}' is not checked")
                continue
            if missing:
                problems.append(f"{cell.names[0]}/{name} ({direction}): no {' or '.join(missing)} arc")
        summary.append(f"{cell.names[0]}: {counts['input']} inputs, {counts['output']} outputs, "
                       f"clock {' '.join(sorted(clocks))}, {unread} inputs unread")
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", type=Path)
    parser.add_argument("--netlist", action="append", default=[],
                        help="the blocks' netlists, to tell unread inputs")
    parser.add_argument("--limit", type=int, default=20, help="problems printed per model")
    arguments = parser.parse_args()

    try:
        reads = netlist_reads(arguments.netlist) if arguments.netlist else None
    except (OSError, ParseError) as error:
        print(f"FAIL cannot read the netlists: {error}")
        print("MODEL ARCS FAIL")
        return 1

    failed = 0
    for path in arguments.models:
        try:
            problems, summary = check(path, reads)
        except (OSError, ParseError, ValueError, KeyError) as error:
            print(f"FAIL {path}: cannot read the model: {error}")
            failed += 1
            continue
        if problems:
            failed += 1
            print(f"FAIL {path}: {len(problems)} pins without their arcs ({'; '.join(summary)})")
            for problem in problems[:arguments.limit]:
                print(f"  {problem}")
            if len(problems) > arguments.limit:
                print(f"  and {len(problems) - arguments.limit} more")
        else:
            print(f"PASS {path}: {'; '.join(summary)}")

    if failed:
        print(f"MODEL ARCS FAIL ({failed} of {len(arguments.models)} models)")
        return 1
    print(f"MODEL ARCS PASS ({len(arguments.models)} models)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
