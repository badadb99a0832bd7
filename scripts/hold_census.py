#!/usr/bin/env python3
"""Hold-repair buffers of routed netlists, counted by the paths that they sit on.

Usage: python3 scripts/hold_census.py [--csv FILE] LEVEL=NETLIST...
"""

import argparse
import csv
import glob
import gzip
import os
import re
import sys

LEVELS = ("road_tile", "abelia_sc")
HOLD_NAME = re.compile(r"hold\d+")
TILE_NAME = re.compile(r"u_tile_\d+")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS = {
    "always", "initial", "reg", "integer", "parameter", "localparam", "defparam", "generate",
    "function", "task", "specify", "supply0", "supply1", "tri", "wand", "wor", "module",
}

# Listed in order of precedence
CLASSES = (
    "scan hop",
    "chain input sat_in_data",
    "chain input res_in_data",
    "chain input other bits",
    "scan_in port",
    "other input ports",
    "into SRAM pins",
    "into tile pins",
    "into output ports",
    "from SRAM pins",
    "from tile pins",
    "functional",
)


class CensusError(Exception):
    pass


# Cell views

class Pin:
    def __init__(self, direction=None):
        self.direction = direction
        self.function = None
        self.bus_type = None
        self.bits = None


class Cell:
    def __init__(self, name, role, source):
        self.name = name
        self.role = role
        self.source = source
        self.pins = {}
        self.sequential = False

    def is_buffer(self):
        inputs = [name for name, pin in self.pins.items() if pin.direction == "input"]
        outputs = [pin for pin in self.pins.values() if pin.direction == "output"]
        if self.sequential or len(inputs) != 1 or len(outputs) != 1 or outputs[0].bits:
            return False
        function = (outputs[0].function or "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        return function == inputs[0]


def group_pattern(keyword):
    return re.compile(keyword + r"\s*\(([^()]*)\)\s*\{")


def attribute_pattern(keyword):
    return re.compile(keyword + r"\s*:\s*\"?([^\";]*?)\"?\s*;")


# One pattern per keyword, because the regex engine scans quickly for a
# pattern's leading literal. A single pattern with alternatives took several
# times as long on the kit's 140 MB of Liberty.
LIBERTY_PATTERNS = {
    "cell": group_pattern("cell"),
    "bus": group_pattern("bus"),
    "pin": group_pattern("pin"),
    "type": group_pattern("type"),
    "ff": group_pattern("ff"),
    "latch": group_pattern("latch"),
    "statetable": group_pattern("statetable"),
    "direction": attribute_pattern("direction"),
    "function": attribute_pattern("function"),
    "bus_type": attribute_pattern("bus_type"),
    "bit_from": attribute_pattern("bit_from"),
    "bit_to": attribute_pattern("bit_to"),
}


def read_liberty(path, role, cells):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        raise CensusError(f"cannot read the Liberty file {path}: {error}")

    events = []
    for keyword, pattern in LIBERTY_PATTERNS.items():
        for match in pattern.finditer(text):
            start = match.start()
            if start and (text[start - 1].isalnum() or text[start - 1] == "_"):
                continue
            events.append((start, keyword, match.group(1).strip().strip('"')))
    events.sort()

    types = {}
    bit_range = None
    cell = None
    target = None
    buses = []
    for _, keyword, value in events:
        if keyword == "type":
            bit_range = types.setdefault(value, {})
            target = None
        elif keyword in ("bit_from", "bit_to"):
            if not value.isdigit():
                raise CensusError(f"{keyword} {value!r} in {path} is not a number")
            if bit_range is not None:
                bit_range[keyword] = int(value)
        elif keyword == "cell":
            if value in cells:
                raise CensusError(f"cell {value} is defined in both {cells[value].source} and {path}")
            cell = cells[value] = Cell(value, role, path)
            bit_range = None
            target = None
        elif cell is None:
            continue
        elif keyword in ("ff", "latch", "statetable"):
            cell.sequential = True
            target = None
        elif keyword == "bus":
            target = cell.pins[value] = Pin()
            buses.append((cell, value, target))
        elif keyword == "pin":
            # Bit pins inside a bus take the bus's direction
            target = None if "[" in value else cell.pins.setdefault(value, Pin())
        elif target is None:
            continue
        elif keyword == "direction" and target.direction is None:
            target.direction = value
        elif keyword == "function" and target.function is None:
            target.function = value
        elif keyword == "bus_type":
            target.bus_type = value
    if cell is None:
        raise CensusError(f"no cell in the Liberty file {path}")

    for owner, name, pin in buses:
        bits = types.get(pin.bus_type, {})
        if "bit_from" not in bits or "bit_to" not in bits:
            raise CensusError(f"bus {owner.name}/{name} in {path} has no bit range (type {pin.bus_type})")
        step = -1 if bits["bit_from"] > bits["bit_to"] else 1
        pin.bits = list(range(bits["bit_from"], bits["bit_to"] + step, step))


def read_views(levels):
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(flow, "platforms/asap7"))
    kit = sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*")))
    if not kit:
        raise CensusError(f"no standard cell Liberty under {platform}/lib/NLDM")

    views = [(path, "cell") for path in kit]
    views.append((os.environ.get("SRAM_LIB", os.path.join(platform, "lib/NLDM/fakeregfile_64x64.lib")), "sram"))
    if "abelia_sc" in levels:
        tile_views = os.environ.get("TILE_VIEWS", "build/road_tile/views")
        views.append((os.path.join(tile_views, "road_tile_slow.lib"), "tile"))

    cells = {}
    for path, role in views:
        read_liberty(path, role, cells)
    return cells


# Netlist

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>[()\[\]{}.,;:=#])|(?P<other>.)",
    re.S,
)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.declared = {}
        self.instances = {}
        self.aliases = []
        self.drivers = {}
        self.loads = {}
        try:
            with open(path) as stream:
                self.text = stream.read()
        except OSError as error:
            raise CensusError(f"cannot read the netlist {path}: {error}")

        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unparsed statement at {match.group()!r}")
            value = match.group(kind)
            if kind == "escaped":
                kind = "name"
                if not PLAIN_NAME.fullmatch(value):
                    value = "\\" + value
            self.tokens.append((kind, value, match.start()))
        self.position = 0
        self.parse()
        self.connect()

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise CensusError(f"{self.path}:{line}: {message}")

    # Tokens

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", None, len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else f"a {kind}"
            self.fail(token[2], f"unparsed statement: expected {wanted}, found {token[1]!r}")
        self.position += 1
        return token

    def take_index(self):
        _, value, offset = self.take(kind="number")
        if not value.isdigit():
            self.fail(offset, f"unparsed statement: {value} is not an index")
        return int(value)

    def take_range(self):
        self.take("[")
        first = self.take_index()
        last = first
        if self.peek()[1] == ":":
            self.take(":")
            last = self.take_index()
        self.take("]")
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    # Statements

    def parse(self):
        self.take("module")
        self.take(kind="name")
        order = []
        self.take("(")
        while self.peek()[1] != ")":
            order.append(self.take(kind="name"))
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            kind, value, offset = self.peek()
            if value == "endmodule":
                self.take()
                break
            if kind == "end":
                self.fail(offset, "the file ends before endmodule")
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind == "name" and value not in KEYWORDS:
                self.instance()
            else:
                self.fail(offset, f"unparsed statement starting with {value!r}")
        if self.peek()[0] != "end":
            self.fail(self.peek()[2], "unparsed text after endmodule (one module a file is read)")
        for _, name, offset in order:
            if name not in self.ports:
                self.fail(offset, f"port {name} has no direction")

    def declaration(self):
        _, keyword, offset = self.take()
        if keyword == "inout":
            self.fail(offset, "inout port, which no run can be followed through")
        bits = self.take_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")[1]
            if name in self.declared and self.declared[name] != bits:
                self.fail(offset, f"{name} is declared twice with different widths")
            self.declared[name] = bits
            if keyword != "wire":
                self.ports[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        """Nets of a connection, most significant bit first; None for an open pin."""
        kind, value, offset = self.peek()
        if value == ")":
            return None
        if value == "{":
            self.take("{")
            nets = []
            while True:
                part = self.expression()
                if not part:
                    self.fail(offset, "empty part in a concatenation")
                nets.extend(part)
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return nets
        if kind == "number":
            self.take()
            match = CONSTANT.fullmatch(value)
            if not match or match.group(2) not in "bB":
                self.fail(offset, f"constant {value}: only sized binary constants are read")
            digits = match.group(3).replace("_", "")
            width = int(match.group(1) or len(digits))
            if any(digit not in "01" for digit in digits):
                self.fail(offset, f"constant {value} is neither 0 nor 1")
            return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]

        name = self.take(kind="name")[1]
        if name not in self.declared:
            self.fail(offset, f"net {name} is not declared")
        bits = self.declared[name]
        if self.peek()[1] != "[":
            return [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
        selected = self.take_range()
        if bits is None or any(bit not in bits for bit in selected):
            self.fail(offset, f"{name}[{selected[0]}:{selected[-1]}] lies outside its declared range")
        return [f"{name}[{bit}]" for bit in selected]

    def assignment(self):
        offset = self.take("assign")[2]
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if not left or not right or len(left) != len(right):
            self.fail(offset, "assign of unequal widths")
        for target, source in zip(left, right):
            if target.startswith("1'b"):
                self.fail(offset, "assign to a constant")
            self.aliases.append((target, source))

    def instance(self):
        cell_name, start = self.take(kind="name")[1:]
        if self.peek()[1] == "#":
            self.fail(start, f"parameters on an instance of {cell_name}")
        name = self.take(kind="name")[1]
        if name in self.instances:
            self.fail(start, f"instance {name} appears twice")
        cell = self.cells.get(cell_name)
        if cell is None:
            self.fail(start, f"unknown cell {cell_name} (instance {name})")

        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            offset = self.take(".")[2]
            pin_name = self.take(kind="name")[1]
            pin = cell.pins.get(pin_name)
            if pin is None or pin.direction not in ("input", "output"):
                self.fail(offset, f"pin {cell_name}/{pin_name} of {name} has no input or output direction")
            self.take("(")
            nets = self.expression()
            self.take(")")
            if nets is not None:
                pin_bits = [f"{pin_name}[{bit}]" for bit in pin.bits] if pin.bits else [pin_name]
                if len(nets) != len(pin_bits):
                    self.fail(offset, f"{name}/{pin_name} takes {len(pin_bits)} bits, given {len(nets)}")
                for pin_bit, net in zip(pin_bits, nets):
                    connections[pin_bit] = (pin.direction, net)
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, connections)

    # Connectivity

    def connect(self):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, source in self.aliases:
            if find(target) != find(source):
                parent[find(target)] = find(source)

        for digit in "01":
            self.drivers.setdefault(find(f"1'b{digit}"), []).append(("constant", digit))
        for name, direction in self.ports.items():
            bits = self.declared[name]
            for net in [name] if bits is None else [f"{name}[{bit}]" for bit in bits]:
                table = self.drivers if direction == "input" else self.loads
                table.setdefault(find(net), []).append(("port", net))
        for name, (cell, connections) in self.instances.items():
            for pin_bit, (direction, net) in connections.items():
                if direction == "output" and net.startswith("1'b"):
                    raise CensusError(f"{self.path}: output {name}/{pin_bit} is tied to a constant")
                table = self.drivers if direction == "output" else self.loads
                table.setdefault(find(net), []).append(("pin", name, pin_bit))
                connections[pin_bit] = (direction, find(net))


def describe(end):
    if end[0] == "pin":
        return f"{end[1]}/{end[2]}"
    return f"{end[0]} {end[1]}"


# Paths through the hold buffers

class Census:
    """Starts and ends of the timing paths through each hold buffer.

    A run of hold buffers is followed through every buffer and combinational
    cell, back to its starts (input ports, register and macro outputs, tie
    cells) and forward to its ends (register and macro inputs, output ports).
    """

    def __init__(self, netlist):
        self.netlist = netlist
        self.upstream = {}
        self.downstream = {}

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) != 1:
            loads = ", ".join(describe(end) for end in self.netlist.loads.get(net, [])[:3])
            if not drivers:
                raise CensusError(f"net {net} (into {loads}) has no driver")
            listed = ", ".join(describe(end) for end in drivers)
            raise CensusError(f"net {net} (into {loads}) has {len(drivers)} drivers: {listed}")
        return drivers[0]

    def start_kind(self, end):
        if end[0] == "port":
            return "port " + end[1].split("[")[0]
        if end[0] == "constant":
            return "constant"
        cell = self.netlist.instances[end[1]][0]
        if cell.role == "tile" and end[2].startswith("scan_out"):
            return "tile scan_out"
        if cell.role != "cell":
            return cell.role
        if cell.sequential:
            return "register"
        return None

    def end_kind(self, end):
        if end[0] == "port":
            return "scan" if end[1].startswith("scan_out") else "output port"
        cell = self.netlist.instances[end[1]][0]
        if cell.role == "tile" and end[2].startswith("scan_in"):
            return "scan"
        if cell.role != "cell":
            return cell.role
        if cell.sequential:
            return "scan" if end[2] == "SI" else "register"
        return None

    def pins(self, instance, direction):
        connections = self.netlist.instances[instance][1]
        return [net for pin_direction, net in connections.values() if pin_direction == direction]

    def step_back(self, net):
        end = self.driver(net)
        kind = self.start_kind(end)
        if kind:
            return {kind}, []
        inputs = self.pins(end[1], "input")
        return (set(), inputs) if inputs else ({"constant"}, [])

    def step_forward(self, net):
        self.driver(net)
        kinds = set()
        nets = []
        for end in self.netlist.loads.get(net, []):
            kind = self.end_kind(end)
            if kind:
                kinds.add(kind)
            else:
                nets.extend(self.pins(end[1], "output"))
        return kinds, nets

    def closure(self, net, step, memo):
        """Kinds of start or end reached from a net, memoized for every net on the way."""
        stack = [(net, None)]
        active = set()
        while stack:
            current, pending = stack[-1]
            if pending is None:
                if current in memo:
                    stack.pop()
                    continue
                kinds, nets = step(current)
                active.add(current)
                stack[-1] = (current, (kinds, nets))
                for following in nets:
                    if following in active:
                        raise CensusError(f"net {following} lies on a combinational loop")
                    if following not in memo:
                        stack.append((following, None))
            else:
                kinds, nets = pending
                for following in nets:
                    kinds |= memo[following]
                memo[current] = frozenset(kinds)
                active.discard(current)
                stack.pop()
        return memo[net]

    def follow(self, hold):
        cell, connections = self.netlist.instances[hold]
        if not cell.is_buffer():
            raise CensusError(f"{hold} ({cell.name}) is not a buffer, so its run cannot be followed")
        if len(connections) != 2:
            raise CensusError(f"{hold} ({cell.name}) has an open pin")
        nets = {direction: net for direction, net in connections.values()}
        if not self.netlist.loads.get(nets["output"]):
            raise CensusError(f"{hold} drives net {nets['output']}, which has no load")

        starts = self.closure(nets["input"], self.step_back, self.upstream)
        ends = self.closure(nets["output"], self.step_forward, self.downstream)
        if not ends:
            raise CensusError(f"{hold} reaches no register, macro or output port")
        return starts, ends


def port_class(kind):
    port = kind.split(" ", 1)[1]
    if port in ("sat_in_data", "res_in_data"):
        return "chain input " + port
    if port.startswith(("sat_in_", "res_in_")):
        return "chain input other bits"
    if port == "scan_in":
        return "scan_in port"
    return "other input ports"


def classify(starts, ends):
    # A run that reaches several kinds of start or end takes the first class
    # that fits, input ports before ends because their small input budget is
    # what asks for the repair. Scan ends are SI pins, tile scan_in pins and
    # scan_out ports.
    if ends == {"scan"} and starts <= {"register", "port scan_in", "tile scan_out"}:
        return "scan hop"
    ports = [port_class(kind) for kind in starts if kind.startswith("port ")]
    if ports:
        return min(ports, key=CLASSES.index)
    for kind, name in (("sram", "into SRAM pins"), ("tile", "into tile pins"), ("output port", "into output ports")):
        if ends == {kind}:
            return name
    if "sram" in starts:
        return "from SRAM pins"
    if starts & {"tile", "tile scan_out"}:
        return "from tile pins"
    return "functional"


def count(netlist):
    census = Census(netlist)
    counts = dict.fromkeys(CLASSES, 0)
    for name in netlist.instances:
        if HOLD_NAME.fullmatch(name):
            counts[classify(*census.follow(name))] += 1
    return counts


# Report

def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  " + "  ".join(cells))
    return "\n".join(lines)


def main(arguments):
    parser = argparse.ArgumentParser(description="Count the hold-repair buffers of routed netlists by class.")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST", help="level road_tile or abelia_sc")
    parser.add_argument("--csv", metavar="FILE", help="also write the counts as rows of level,class,count")
    options = parser.parse_args(arguments)

    netlists = {}
    for argument in options.netlists:
        level, _, path = argument.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"{argument}: expected LEVEL=NETLIST with LEVEL one of {', '.join(LEVELS)}")
        if level in netlists:
            parser.error(f"level {level} given twice")
        netlists[level] = path

    if options.csv and os.path.exists(options.csv):
        os.remove(options.csv)

    counts = {}
    tiles = 0
    try:
        cells = read_views(netlists)
        for level, path in netlists.items():
            netlist = Netlist(path, cells)
            counts[level] = count(netlist)
            if level == "abelia_sc":
                names = [name for name, (cell, _) in netlist.instances.items() if cell.role == "tile"]
                if not names:
                    raise CensusError(f"{path}: no instance of the tile")
                if not all(TILE_NAME.fullmatch(name) for name in names):
                    raise CensusError(f"{path}: tile instances not named u_tile_<N>: {names[:4]}")
                tiles = len(names)
    except CensusError as error:
        print(f"hold_census: {error}", file=sys.stderr)
        return 1

    rows = []
    for level, path in netlists.items():
        present = [(name, number) for name, number in counts[level].items() if number]
        total = sum(counts[level].values())
        print(f"{level} ({path})")
        print(table(present + [("total", total)], ("class", "hold buffers")))
        print()
        rows += [(level, name, number) for name, number in present] + [(level, "total", total)]

    if len(netlists) == len(LEVELS):
        tile, top = counts["road_tile"], counts["abelia_sc"]
        block = {name: tiles * tile[name] + top[name] for name in CLASSES}
        present = [(name, tile[name], top[name], block[name]) for name in CLASSES if block[name]]
        totals = (sum(tile.values()), sum(top.values()), sum(block.values()))
        print(f"whole block ({tiles} x road_tile + abelia_sc)")
        print(table(present + [("total",) + totals], ("class", "road_tile", "abelia_sc", "block")))
        print()
        rows += [("block", name, block[name]) for name, *_ in present] + [("block", "total", totals[2])]

    if options.csv:
        try:
            with open(options.csv, "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(("level", "class", "count"))
                writer.writerows(rows)
        except OSError as error:
            print(f"hold_census: cannot write {options.csv}: {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
