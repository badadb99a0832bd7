#!/usr/bin/env python3
"""Scan chain description of a level against its netlist and its scan shift run.

Usage: python3 scripts/scan_chains_check.py --netlist NETLIST [--block NAME=NETLIST]
           --shift-log LOG DESCRIPTION.def DESCRIPTION.txt
"""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = []


def parse_netlist(path):
    """Modules of a structural netlist: declarations, instances and their pin expressions."""
    with open(path) as stream:
        tokens = tokenize(stream.read(), path)
    modules = {}
    index = 0

    def peek(offset=0):
        return tokens[index + offset][1] if index + offset < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise NetlistError(f"{path}: ends early")
        value = tokens[index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{path}: '{expected}' expected, found '{value}'")
        index += 1
        return value

    def expression():
        # List of bit references, most significant first
        if peek() == "{":
            take("{")
            bits = []
            while peek() != "}":
                bits.extend(expression())
                if peek() == ",":
                    take(",")
            take("}")
            return bits
        value = take()
        if re.fullmatch(r"\d*'.*", value):
            return [("constant", value)]
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [("bit", f"{value}[{bit}]") for bit in range(high, low + step, step)]
            take("]")
            return [("bit", f"{value}[{high}]")]
        return [("whole", value)]

    module = None
    while index < len(tokens):
        word = take()
        if word == "module":
            module = Module(take())
            modules[module.name] = module
            while take() != ";":
                pass
        elif word == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: '{word}' outside a module")
        elif word in ("input", "output", "inout", "wire"):
            span = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                name = take()
                module.ranges[name] = span
                if word != "wire":
                    module.directions[name] = word
                if take() == ";":
                    break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            module.aliases.append((left, right))
        else:
            master, name = word, take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((master, name, pins))
    return modules


def bit_names(module, reference):
    kind, value = reference
    if kind == "constant":
        return [None]
    if kind == "bit":
        return [value]
    span = module.ranges.get(value)
    if span is None:
        return [value]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]


def pin_bits(pin, span):
    if span is None:
        return [pin]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{pin}[{bit}]" for bit in range(high, low + step, step)]


class Connectivity:
    """Loads of every net of one module, nets joined through assign."""

    def __init__(self, module, blocks):
        self.parent = {}
        for left, right in module.aliases:
            left_bits = [bit for reference in left for bit in bit_names(module, reference)]
            right_bits = [bit for reference in right for bit in bit_names(module, reference)]
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                if a is not None and b is not None and self.root(a) != self.root(b):
                    self.parent[self.root(a)] = self.root(b)
        self.loads = {}
        self.outputs = {}
        for master, name, pins in module.instances:
            for pin, references in pins.items():
                bits = [bit for reference in references for bit in bit_names(module, reference)]
                if not bits:
                    continue
                if master in blocks:
                    names = pin_bits(pin, blocks[master]["ranges"].get(pin))
                    if len(names) != len(bits):
                        raise NetlistError(f"{name}: {len(bits)} bits on {master} pin {pin} of {len(names)}")
                else:
                    names = [pin] * len(bits)
                for pin_name, bit in zip(names, bits):
                    if bit is None:
                        continue
                    net = self.root(bit)
                    self.loads.setdefault(net, []).append((master, name, pin_name))
                    self.outputs.setdefault((name, pin_name), net)
        self.ports = {}
        for port, direction in module.directions.items():
            for bit in pin_bits(port, module.ranges.get(port)):
                self.ports.setdefault(self.root(bit), []).append((direction, bit))

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def trace(module, blocks):
    """Every chain of a module from its scan_in bits: elements and inversions."""
    wires = Connectivity(module, blocks)

    def reached(net, parity, depth=0):
        if depth > 64:
            raise NetlistError(f"buffer loop at {net}")
        found = []
        for master, name, pin in wires.loads.get(net, []):
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", master, name, pin, parity))
            elif master in blocks and pin in blocks[master]["chains"]:
                found.append(("block", master, name, pin, parity))
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                following = wires.outputs.get((name, "Y"))
                if following is not None:
                    found.extend(reached(following, parity, depth + 1))
            elif master.startswith("INV") and pin == "A":
                following = wires.outputs.get((name, "Y"))
                if following is not None:
                    found.extend(reached(following, 1 - parity, depth + 1))
        for direction, port in wires.ports.get(net, []):
            if direction == "output" and port.startswith("scan_out"):
                found.append(("port", None, port, None, parity))
        return found

    inputs = pin_bits("scan_in", module.ranges.get("scan_in")) if "scan_in" in module.directions else []
    chains = {}
    for port in sorted(inputs, key=lambda name: int(re.search(r"(\d+)\]$", name).group(1))):
        net = wires.root(port)
        parity = 0
        bits = 0
        elements = []
        while True:
            following = reached(net, parity)
            if len(following) != 1:
                raise NetlistError(f"chain from {port}: {len(following)} scan loads on {net} after {bits} bits")
            kind, master, name, pin, parity = following[0]
            if kind == "port":
                break
            if kind == "flop":
                out_pin, length, inverts = "QN", 1, 1
            else:
                out_pin, length, inverts = blocks[master]["chains"][pin]
            net = wires.outputs.get((name, out_pin))
            if net is None:
                raise NetlistError(f"chain from {port}: {name}/{out_pin} is not connected")
            elements.append((name, master, pin, out_pin, length, parity))
            bits += length
            parity ^= inverts
            if bits > 1000000:
                raise NetlistError(f"chain from {port} does not end")
        if not elements:
            raise NetlistError(f"chain from {port} holds no flop")
        chains[port] = {"out": name, "length": bits, "inverted": parity, "elements": elements}
    return chains


def read_def(path):
    """SCANCHAINS of a DEF file, with the DEF escapes taken out of names."""
    try:
        return read_scan_chains(path)
    except IndexError:
        raise ValueError(f"{path} ends inside its SCANCHAINS section")


def read_scan_chains(path):
    with open(path) as stream:
        text = "\n".join(line.split("#", 1)[0] for line in stream.read().split("\n"))
    words = text.split()
    design = None
    if "DESIGN" in words:
        design = words[words.index("DESIGN") + 1]
    if "SCANCHAINS" not in words:
        raise ValueError(f"{path} has no SCANCHAINS section")
    index = words.index("SCANCHAINS")
    declared = int(words[index + 1])
    if words[index + 2] != ";":
        raise ValueError(f"{path}: SCANCHAINS {declared} is not followed by ';'")
    index += 3
    chains = []
    plain = lambda name: name.replace("\\", "")
    while words[index] != "END":
        if words[index] != "-":
            raise ValueError(f"{path}: '-' expected before a chain, found '{words[index]}'")
        chain = {"name": words[index + 1], "start": None, "stop": None, "ordered": [], "floating": [],
                 "common": {}}
        index += 2
        section = None
        while True:
            word = words[index]
            if word == ";":
                index += 1
                break
            if word == "+":
                section = words[index + 1]
                index += 2
                if section in ("START", "STOP"):
                    if words[index] != "PIN":
                        raise ValueError(f"{path}: {chain['name']} {section} is not a PIN")
                    chain[section.lower()] = words[index + 1]
                    index += 2
                elif section == "PARTITION":
                    index += 1
                    if words[index] == "MAXBITS":
                        index += 2
                continue
            if word == "(":
                key, value = words[index + 1], words[index + 2]
                if words[index + 3] != ")":
                    raise ValueError(f"{path}: {chain['name']}: unclosed ( {key}")
                index += 4
                if section == "COMMONSCANPINS":
                    chain["common"][key] = value
                elif section in ("ORDERED", "FLOATING") and chain[section.lower()]:
                    chain[section.lower()][-1][key] = value
                else:
                    raise ValueError(f"{path}: {chain['name']}: ( {key} ) outside an element")
                continue
            if section not in ("ORDERED", "FLOATING"):
                raise ValueError(f"{path}: {chain['name']}: '{word}' outside ORDERED or FLOATING")
            chain[section.lower()].append({"name": plain(word)})
            index += 1
        for element in chain["ordered"] + chain["floating"]:
            for key, value in chain["common"].items():
                element.setdefault(key, value)
        chains.append(chain)
    if words[index + 1] != "SCANCHAINS":
        raise ValueError(f"{path}: END SCANCHAINS expected")
    if declared != len(chains):
        raise ValueError(f"{path}: SCANCHAINS {declared} declared, {len(chains)} listed")
    return design, chains


def read_table(path):
    design = None
    count = None
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if fields[0] == "design" and len(fields) == 2:
                design = fields[1]
            elif fields[0] == "chains" and len(fields) == 2:
                count = int(fields[1])
            elif fields[0] == "chain" and len(fields) == 8 and fields[4] == "length" and fields[6] == "inverted":
                chains.append({"name": fields[1], "in": fields[2], "out": fields[3], "length": int(fields[5]),
                               "inverted": int(fields[7]), "rows": []})
            elif len(fields) == 7 and chains and fields[0].isdigit():
                chains[-1]["rows"].append((int(fields[0]), int(fields[1]), int(fields[2]), fields[3], fields[4],
                                           fields[5], fields[6]))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if count != len(chains):
        raise ValueError(f"{path}: 'chains {count}' but {len(chains)} chains listed")
    return design, chains


def read_shift_log(path):
    """Measured length and inversion of each chain, from a passing scan shift run."""
    chains = {}
    verdict = None
    with open(path) as stream:
        for line in stream:
            row = re.match(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+([01])\s+(\S.*)$", line)
            if row:
                chains[int(row.group(1))] = (int(row.group(3)), int(row.group(4)), row.group(5).strip())
            found = re.match(r"^SCAN SHIFT (PASS|FAIL) \((\w+)", line)
            if found:
                verdict = (found.group(1), found.group(2))
    if verdict is None:
        raise ValueError(f"{path} has no scan shift verdict")
    if verdict[0] != "PASS":
        raise ValueError(f"{path}: the scan shift run of {verdict[1]} failed")
    if not chains:
        raise ValueError(f"{path} lists no chain")
    return verdict[1], chains


def first_difference(described, traced):
    for position, (left, right) in enumerate(zip(described, traced), 1):
        if left != right:
            return f"element {position}: description has {' '.join(map(str, left))}, netlist has {' '.join(map(str, right))}"
    if len(described) != len(traced):
        return f"description has {len(described)} elements, netlist has {len(traced)}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan chain description against the netlist and the scan shift run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST")
    parser.add_argument("--shift-log", required=True)
    parser.add_argument("definition", metavar="DESCRIPTION.def")
    parser.add_argument("table", metavar="DESCRIPTION.txt")
    arguments = parser.parse_args()

    try:
        blocks = {}
        for entry in arguments.block:
            name, _, path = entry.partition("=")
            modules = parse_netlist(path)
            if name not in modules:
                raise NetlistError(f"{path} has no module {name}")
            chains = trace(modules[name], {})
            blocks[name] = {
                "ranges": modules[name].ranges,
                "chains": {port: (chain["out"], chain["length"], chain["inverted"]) for port, chain in chains.items()},
            }
        design, described = read_def(arguments.definition)
        table_design, listed = read_table(arguments.table)
        level, simulated = read_shift_log(arguments.shift_log)
        modules = parse_netlist(arguments.netlist)
        if design not in modules:
            raise NetlistError(f"{arguments.netlist} has no module {design}")
        traced = trace(modules[design], blocks)
    except (OSError, ValueError, NetlistError) as error:
        print(f"FAIL {error}")
        print("SCAN DESCRIPTION FAIL")
        return 1

    failures = 0

    def verdict(passed, message):
        nonlocal failures
        print(("PASS " if passed else "FAIL ") + message)
        failures += 0 if passed else 1

    # Level and chain sets
    verdict(design == table_design == level,
            f"level: DEF {design}, table {table_design}, scan shift run {level}")
    indices = {int(re.search(r"(\d+)\]$", port).group(1)): port for port in traced}
    verdict(sorted(indices) == sorted(simulated),
            f"chains: {len(traced)} traced from the netlist, {len(simulated)} in the scan shift run")
    starts = sorted(chain["start"] or "" for chain in described)
    verdict(starts == sorted(traced), f"chains: {len(described)} in the DEF, starting at the traced scan inputs")
    verdict(sorted(chain["in"] for chain in listed) == sorted(traced),
            f"chains: {len(listed)} in the table, starting at the traced scan inputs")

    # Each chain
    by_start = {chain["start"]: chain for chain in described}
    by_input = {chain["in"]: chain for chain in listed}
    for index, port in sorted(indices.items()):
        chain = traced[port]
        label = f"chain from {port}"
        problems = []
        measured = simulated.get(index)
        if measured is None:
            problems.append("not in the scan shift run")
        elif measured[:2] != (chain["length"], chain["inverted"]):
            problems.append(f"scan shift run measured {measured[0]} bits, inverted {measured[1]}, "
                            f"netlist has {chain['length']}, inverted {chain['inverted']}")

        definition = by_start.get(port)
        if definition is None:
            problems.append("not in the DEF")
        else:
            if definition["floating"]:
                problems.append(f"DEF leaves {len(definition['floating'])} elements FLOATING")
            if definition["stop"] != chain["out"]:
                problems.append(f"DEF stops at {definition['stop']}, netlist at {chain['out']}")
            elements = [(element["name"], element.get("IN"), element.get("OUT"), int(element.get("BITS", 1)))
                        for element in definition["ordered"]]
            expected = [(name, pin, out_pin, length) for name, _, pin, out_pin, length, _ in chain["elements"]]
            difference = first_difference(elements, expected)
            if difference:
                problems.append(f"DEF {difference}")

        row = by_input.get(port)
        if row is None:
            problems.append("not in the table")
        else:
            if (row["out"], row["length"], row["inverted"]) != (chain["out"], chain["length"], chain["inverted"]):
                problems.append(f"table gives {row['out']}, {row['length']} bits, inverted {row['inverted']}")
            expected = []
            position = 1
            for name, master, pin, out_pin, length, parity in chain["elements"]:
                expected.append((position, length, parity, pin, out_pin, master, name))
                position += length
            difference = first_difference(row["rows"], expected)
            if difference:
                problems.append(f"table {difference}")

        if problems:
            for problem in problems:
                verdict(False, f"{label}: {problem}")
        else:
            verdict(True, f"{label}: {len(chain['elements'])} elements, {chain['length']} bits to {chain['out']}, "
                          f"inverted {chain['inverted']}, as traced and simulated")

    total = sum(chain["length"] for chain in traced.values())
    if failures:
        print(f"SCAN DESCRIPTION FAIL ({design}, {failures} failures)")
        return 1
    print(f"SCAN DESCRIPTION PASS ({design}, {len(traced)} chains, {total} bits)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
