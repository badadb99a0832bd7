#!/usr/bin/env python3
"""Functional ECO patch: the cones of a new synthesis that a routed netlist lacks.

Both netlists are simulated in functional mode (scan_en at 0) on the same
random values of the inputs, the register states and the macro outputs, each
net getting one signature of many bits. A register, clock gate, macro input or
output whose next value differs between the two, or that only the new netlist
has, is a changed end. Its cone in the new netlist is copied back from the end
until a net of the routed netlist carries the same signature, and the copy is
spliced in there. Cells of the routed netlist that then drive nothing are
swept. The result is a Tcl file of database edits and a report. The
equivalence check of the patched layout against the new synthesis is what
proves the patch: a signature match is only a strong hint.
"""

import argparse
import gzip
import random
import re
from fnmatch import fnmatch
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
# Chunks of the random words: AND or OR of this many draws (density 1/2, 1/8, 7/8, 1/32, 31/32)
DENSITIES = [(1, False), (1, False), (3, False), (3, True), (5, False), (5, True), (1, False), (2, False)]


# Liberty

def read_liberty(paths, wanted):
    """Pin directions and functions, flip-flop next states and clock gates of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    missing = wanted - set(cells)
    if missing:
        sys.exit(f"eco_patch: no Liberty for {sorted(missing)[:10]}")
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "next_state": None, "state": None, "gate": False, "clock": None}
    if "clock_gating_integrated_cell" in body:
        cell["gate"] = True
    for match in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
        pin = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*(\w+)", pin)
        if not direction:
            continue
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin)
        if direction.group(1) == "input":
            cell["inputs"].append(match.group(1))
            if re.search(r"\bclock\s*:\s*true", pin) or re.search(r"clock_gate_clock_pin\s*:\s*true", pin):
                cell["clock"] = match.group(1)
        else:
            cell["outputs"][match.group(1)] = function.group(1) if function else None
    for match in re.finditer(r'\bbus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
        bus = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*(\w+)", bus)
        if direction and direction.group(1) == "input":
            cell["inputs"].append(match.group(1))
        elif direction:
            cell["outputs"][match.group(1)] = None
    flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body)
    if flop:
        group = group_body(body, flop.end() - 1)
        cell["state"] = (flop.group(1), flop.group(2))
        cell["next_state"] = re.search(r'next_state\s*:\s*"([^"]*)"', group).group(1)
        clocked = re.search(r'clocked_on\s*:\s*"([^"]*)"', group)
        cell["clock"] = clocked.group(1).strip() if clocked else cell["clock"]
    return cell


def compile_function(expression):
    """A Liberty function as Python over integers; the caller masks the result."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\b1\b", "-1", text)
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"([A-Za-z0-9_\)])\s+(?=[A-Za-z_~\(])", r"\1 & ", text)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    code = compile(text, "<liberty>", "eval")
    return names, code


# Netlists

def base(pin):
    return pin.split("[")[0]


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, pins)

    def index(self, library):
        self.drivers.clear()
        self.loads.clear()
        for port, (direction, net) in self.ports.items():
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for name, (master, pins) in self.cells.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell is not None and base(pin) in cell["outputs"]:
                    if net in self.drivers:
                        sys.exit(f"eco_patch: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_dump(path):
    """The routed database as a layout script dumps it."""
    netlist = Netlist()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "port":
                direction = "input" if fields[1] == "INPUT" else "output"
                if fields[3] != "-":
                    netlist.ports[fields[2]] = (direction, fields[3])
            elif fields[0] == "inst":
                pins = dict(zip(fields[3::2], fields[4::2]))
                if pins:
                    netlist.add_cell(plain_name(fields[1]), fields[2], pins)
    return netlist


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, char = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("char", char)


def read_verilog(path):
    """A flat netlist of library cells, as synthesis writes it."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    netlist = Netlist()
    widths = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position]

    def bits():
        """The bits of a connection, most significant first."""
        kind, value = take()
        if value == "{":
            result = []
            while True:
                result.extend(bits())
                if take() == ("char", "}"):
                    return result
        if kind == "const":
            size, digits = value.split("'")
            digits = digits[1:].replace("_", "")
            if value.split("'")[1][0] in "hH":
                digits = bin(int(digits, 16))[2:]
            digits = digits.rjust(int(size), "0")[-int(size):]
            return ["1'b" + digit for digit in digits]
        name = value
        if peek() == ("char", "["):
            take()
            index = take()[1]
            take()
            return [f"{name}[{index}]"]
        width = widths.get(name)
        if width is not None:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(stream):
        kind, value = take()
        if value in ("module",):
            while take() != ("char", ";"):
                pass
        elif value in ("input", "output", "wire"):
            width = None
            if peek() == ("char", "["):
                take()
                high = int(take()[1])
                take()
                low = int(take()[1])
                take()
                width = (high, low)
            names = []
            while True:
                names.append(take()[1])
                if take() == ("char", ";"):
                    break
            for name in names:
                widths[name] = width
                if value != "wire":
                    if width is None:
                        netlist.ports[name] = (value, name)
                    else:
                        for bit in range(min(width), max(width) + 1):
                            netlist.ports[f"{name}[{bit}]"] = (value, f"{name}[{bit}]")
        elif value == "assign":
            sys.exit("eco_patch: assign statements are not read")
        elif value == "endmodule":
            break
        elif kind == "id":
            master = value
            name = take()[1]
            take()
            pins = {}
            while peek() != ("char", ")"):
                take()
                pin = take()[1]
                take()
                if peek() != ("char", ")"):
                    connection = bits()
                    if len(connection) == 1:
                        pins[pin] = connection[0]
                    else:
                        for offset, net in enumerate(reversed(connection)):
                            pins[f"{pin}[{offset}]"] = net
                take()
                if peek() == ("char", ","):
                    take()
            take()
            take()
            netlist.add_cell(name, master, pins)
    return netlist


# Simulation

class Simulator:
    def __init__(self, netlist, library, seed):
        self.netlist = netlist
        self.library = library
        self.seed = seed
        self.values = {}
        self.functions = {}

    def source(self, key):
        """Random bits, in chunks of differing density, so that wide ANDs and ORs also toggle."""
        generator = random.Random(f"{self.seed}:{key}")
        chunk = WIDTH // len(DENSITIES)
        value = 0
        for index in range(len(DENSITIES)):
            depth, ones = DENSITIES[generator.randrange(len(DENSITIES))]
            bits = generator.getrandbits(chunk)
            for _ in range(depth - 1):
                bits = (bits | generator.getrandbits(chunk)) if ones else (bits & generator.getrandbits(chunk))
            value |= bits << (index * chunk)
        return value

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.library[master]
            expression = cell["outputs"][pin] if pin != "@next" else cell["next_state"]
            self.functions[key] = compile_function(expression)
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        expanded = set()
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            pending = []
            result = self.evaluate(top, pending)
            if result is not None:
                self.values[top] = result
                stack.pop()
            elif top in expanded:
                sys.exit(f"eco_patch: loop through net {top}")
            else:
                expanded.add(top)
                stack.extend(pending)
        return self.values[net]

    def evaluate(self, net, pending_nets):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return 0
        name, pin = driver
        if name == "port":
            return 0 if pin == "scan_en" else self.source(("port", pin))
        master, pins = self.netlist.cells[name]
        cell = self.library[master]
        if cell["state"] is not None:
            state = self.source(("state", name))
            names = {cell["state"][0]: state, cell["state"][1]: ~state & MASK}
            variables, code = self.function(master, pin)
            return eval(code, {}, names) & MASK
        if cell["gate"] or cell["outputs"][base(pin)] is None:
            return self.source(("out", name, pin))
        variables, code = self.function(master, pin)
        inputs = {}
        pending = False
        for variable in variables:
            source = pins.get(variable)
            if source is None:
                inputs[variable] = 0
            elif source in self.values:
                inputs[variable] = self.values[source]
            else:
                pending_nets.append(source)
                pending = True
        if pending:
            return None
        return eval(code, {}, inputs) & MASK

    def ends(self):
        """The next value of every register, gate enable, macro input and output."""
        result = {}
        for name, (master, pins) in self.netlist.cells.items():
            cell = self.library[master]
            if cell["state"] is not None:
                variables, code = self.function(master, "@next")
                inputs = {v: (0 if v == "SE" else self.value(pins[v]) if v in pins else 0) for v in variables}
                result[("register", name)] = eval(code, {}, inputs) & MASK
            elif cell["gate"]:
                result[("gate", name)] = self.value(pins["ENA"]) if "ENA" in pins else 0
            elif any(function is None for function in cell["outputs"].values()):
                for pin, net in pins.items():
                    if base(pin) in cell["inputs"] and pin != cell["clock"]:
                        result[("macro", name, pin)] = self.value(net)
        for port, (direction, net) in self.netlist.ports.items():
            if direction == "output":
                result[("port", port)] = self.value(net)
        return result


# Patch

def scan_twin(master):
    """The scan flop that the layout's swap would have put in place of this flop."""
    match = re.fullmatch(r"DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)", master)
    if not match:
        sys.exit(f"eco_patch: no scan twin for {master}")
    threshold = "L" if match.group(2) == "SL" else match.group(2)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{threshold}"


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


class Patch:
    def __init__(self, new, old, library, new_values, old_values):
        self.new = new
        self.old = old
        self.library = library
        self.new_values = new_values
        self.by_value = defaultdict(list)
        for net, value in old_values.items():
            if not net.startswith("1'b"):
                self.by_value[value].append(net)
        self.mapped = {}
        self.alternatives = {}
        self.tainted = self.reach_of_new_cells()
        self.cells = []
        self.nets = []
        self.created = {}
        self.reconnected = []
        self.counter = 0

    def kind(self, master):
        cell = self.library[master]
        if cell["state"] is not None:
            return "flop"
        if cell["gate"]:
            return "gate"
        if any(function is None for function in cell["outputs"].values()):
            return "macro"
        return "logic"

    def reach_of_new_cells(self):
        """Nets of the new netlist that logic carries from a register or gate that only it has."""
        reached = set()
        work = []
        for name, (master, pins) in self.new.cells.items():
            if name not in self.old.cells and self.kind(master) != "logic":
                outputs = self.library[master]["outputs"]
                work.extend(net for pin, net in pins.items() if base(pin) in outputs)
        while work:
            net = work.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in self.new.loads.get(net, []):
                if name == "port":
                    continue
                master, pins = self.new.cells[name]
                if self.kind(master) == "logic":
                    outputs = self.library[master]["outputs"]
                    work.extend(other for other_pin, other in pins.items() if other_pin in outputs)
        return reached

    def best_old_net(self, candidates):
        def rank(net):
            driver = self.old.drivers.get(net)
            if driver is None:
                return (3, net)
            if driver[0] == "port":
                return (0, net)
            master = self.old.cells[driver[0]][0]
            return (2 if master.startswith(("BUF", "HB")) else 1, net)
        return min(candidates, key=rank)

    def new_net(self):
        self.counter += 1
        name = f"eco_net_{self.counter}"
        self.nets.append(name)
        return name

    def sibling(self, name, kind):
        """The routed cell of this kind whose name shares the longest start with the name."""
        best = None
        for other, (master, pins) in self.old.cells.items():
            if self.kind(master) != kind:
                continue
            key = (common_prefix(name, other), other)
            if best is None or key > best[0]:
                best = (key, other)
        return best[1]

    def resolve(self, net):
        """The routed netlist's net for a net of the new netlist, copying gates where none matches."""
        if net in self.mapped:
            return self.mapped[net]
        driver = self.new.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_patch: net {net} of the new netlist has no driver")
        name, pin = driver
        if name == "port":
            result = self.old.ports[pin][1]
        elif self.kind(self.new.cells[name][0]) != "logic":
            pins = self.old.cells[name][1] if name in self.old.cells else self.create(name)
            if pin not in pins:
                pins[pin] = self.new_net()
                if name in self.old.cells:
                    self.reconnected.append((name, pin, pins[pin], None))
            result = pins[pin]
        elif net not in self.tainted and self.new_values[net] in self.by_value:
            candidates = self.by_value[self.new_values[net]]
            result = self.best_old_net(candidates)
            if len(candidates) > 1:
                self.alternatives[result] = sorted(candidates)
        else:
            result = self.copy(name, pin, net)
        self.mapped[net] = result
        return result

    def copy(self, name, pin, net):
        master, pins = self.new.cells[name]
        self.counter += 1
        copy = f"eco_{self.counter}"
        output = self.new_net()
        self.mapped[net] = output
        connections = {pin: output}
        for input_pin, input_net in pins.items():
            if input_pin != pin:
                if input_net.startswith("1'b"):
                    sys.exit(f"eco_patch: constant on {name}/{input_pin}")
                connections[input_pin] = self.resolve(input_net)
        self.cells.append({"name": copy, "master": master, "pins": connections, "from": name, "kind": "logic"})
        return output

    def create(self, name):
        """A register or clock gate that only the new netlist has, with its scan and clock pins."""
        if name in self.created:
            return self.created[name]
        master, pins = self.new.cells[name]
        kind = self.kind(master)
        connections = {}
        self.created[name] = connections
        record = {"name": name, "from": name, "kind": kind, "pins": connections}
        self.cells.append(record)
        cell = self.library[master]
        if kind == "flop":
            record["master"] = scan_twin(master)
            sibling = self.sibling(name, "flop")
            connections["SE"] = self.old.cells[sibling][1]["SE"]
        elif kind == "gate":
            record["master"] = master
            sibling = self.sibling(name, "gate")
            connections["SE"] = self.old.cells[sibling][1]["SE"]
        else:
            sys.exit(f"eco_patch: new macro {name}")
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                connections.setdefault(pin, self.new_net())
        for pin, net in pins.items():
            if pin in cell["outputs"] or pin in ("SE", "SI"):
                continue
            if pin == cell["clock"] or (kind == "gate" and pin == "CLK"):
                clock = self.resolve(net)
                if self.old.drivers.get(clock, ("",))[0] == "port":
                    clock = self.old.cells[sibling][1]["CLK"]
                connections[pin] = clock
            else:
                connections[pin] = self.resolve(net)
        record["sibling"] = sibling
        return connections


def sweep(old, library, reconnected, used):
    """Cells of the routed netlist that drive nothing once the ends are reconnected."""
    loads = {net: len(sinks) for net, sinks in old.loads.items()}
    for net in used:
        loads[net] = loads.get(net, 0) + 1
    port_nets = {net for direction, net in old.ports.values()}
    work = []
    for name, pin, new_net, old_net in reconnected:
        if old_net is not None:
            loads[old_net] -= 1
            work.append(old_net)
    removed = []
    gone = set()
    while work:
        net = work.pop()
        if loads.get(net, 0) > 0 or net in port_nets:
            continue
        driver = old.drivers.get(net)
        if driver is None or driver[0] == "port" or driver[0] in gone:
            continue
        name = driver[0]
        master, pins = old.cells[name]
        cell = library[master]
        if cell["state"] is not None or cell["gate"] or any(f is None for f in cell["outputs"].values()):
            continue
        if any(loads.get(pins[pin], 0) > 0 or pins[pin] in port_nets for pin in cell["outputs"] if pin in pins):
            continue
        gone.add(name)
        removed.append((name, master))
        for pin, input_net in pins.items():
            if pin not in cell["outputs"]:
                loads[input_net] -= 1
                work.append(input_net)
    return removed


def end_net(netlist, key):
    """The net that decides an end's next value."""
    kind, name = key[0], key[1]
    if kind == "port":
        return netlist.ports[name][1]
    pins = netlist.cells[name][1]
    return pins["D" if kind == "register" else "ENA" if kind == "gate" else key[2]]


def braced(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--old", required=True, help="dump of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", help="database edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="ports left out of the comparison (scan outputs, supplies)")
    options = parser.parse_args()

    new = read_verilog(options.new)
    old = read_dump(options.old)
    masters = {master for master, pins in new.cells.values()} | {master for master, pins in old.cells.values()}
    library = read_liberty(options.liberty, masters)
    new.index(library)
    old.index(library)

    new_simulator = Simulator(new, library, options.seed)
    old_simulator = Simulator(old, library, options.seed)
    new_ends = new_simulator.ends()
    old_ends = old_simulator.ends()
    for ends in (new_ends, old_ends):
        for key in [key for key in ends if key[0] == "port" and any(fnmatch(key[1], p) for p in options.ignore)]:
            del ends[key]
    added = sorted(key for key in new_ends if key not in old_ends)
    lost = sorted(key for key in old_ends if key not in new_ends)
    patch = Patch(new, old, library, new_simulator.values, old_simulator.values)
    differing = {key for key in new_ends if key in old_ends and new_ends[key] != old_ends[key]}
    reached = {key for key in new_ends if key in old_ends and end_net(new, key) in patch.tainted}
    changed = sorted(differing | reached)

    report = open(options.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    say(f"new netlist: {len(new.cells)} cells; routed netlist: {len(old.cells)} cells")
    say(f"ends: {len(new_ends)} in the new netlist, {len(old_ends)} in the routed one")
    say(f"changed ends: {len(changed)} ({len(differing)} differ in simulation, {len(reached - differing)} more "
        f"reached from a new register); new ends: {len(added)}; ends only in the routed netlist: {len(lost)}")
    for key in changed:
        say("changed " + " ".join(key))
    for key in added:
        say("new " + " ".join(key))
    for key in lost:
        say("lost " + " ".join(key))
    if lost:
        report.close()
        sys.exit("eco_patch: the new netlist lacks ends of the routed one")

    for key in changed + added:
        kind, name = key[0], key[1]
        if kind == "port":
            sys.exit(f"eco_patch: output {name} changed, which this patch does not splice")
        master, pins = new.cells[name]
        if name not in old.cells:
            patch.create(name)
        if kind == "register":
            pin = "D"
        elif kind == "gate":
            pin = "ENA"
        else:
            pin = key[2]
        source = patch.resolve(pins[pin])
        if name in old.cells:
            patch.reconnected.append((name, pin, source, old.cells[name][1][pin]))
        else:
            patch.created[name][pin] = source

    used = []
    for record in patch.cells:
        used.extend(net for net in record["pins"].values())
    for name, pin, new_net, old_net in patch.reconnected:
        used.append(new_net)
    removed = sweep(old, library, patch.reconnected, used)

    kinds = defaultdict(int)
    for record in patch.cells:
        kinds[record["kind"]] += 1
    say(f"cells added: {len(patch.cells)} ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}); "
        f"nets added: {len(patch.nets)}; pins reconnected: {len(patch.reconnected)}; cells removed: {len(removed)}")
    masters_added = defaultdict(int)
    for record in patch.cells:
        masters_added[record["master"]] += 1
    for master, count in sorted(masters_added.items()):
        say(f"added {count} {master}")
    for record in patch.cells:
        if record["kind"] != "logic":
            say(f"added {record['kind']} {record['name']} {record['master']} beside {record['sibling']}")
    for name, master in removed:
        say(f"removed {name} {master}")
    report.close()

    if options.tcl:
        with open(options.tcl, "w") as tcl:
            tcl.write("# Generated by scripts/eco_patch.py: database edits of the functional ECO\n")
            for net in patch.nets:
                tcl.write(f"eco_net {braced(net)}\n")
            for record in patch.cells:
                pins = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(record["pins"].items()))
                tcl.write(f"eco_cell {record['kind']} {braced(odb_name(record['name']))} {record['master']} {braced(pins)}\n")
            for net, candidates in sorted(patch.alternatives.items()):
                tcl.write(f"eco_alternatives {braced(net)} {braced(' '.join(braced(c) for c in candidates))}\n")
            for name, pin, new_net, old_net in patch.reconnected:
                tcl.write(f"eco_connect {braced(odb_name(name))} {pin} {braced(new_net)}\n")
            for name, master in removed:
                tcl.write(f"eco_remove {braced(odb_name(name))}\n")


if __name__ == "__main__":
    main()
