"""Flat parasitics of the top: its own SPEF with one copy of the tile's SPEF under each tile instance.

Usage: python3 scripts/flat_spef.py TOP.spef TILE.spef OUT.spef INSTANCE...
"""

import re
import sys

MAPPED = re.compile(r"\*(\d+)")
DELIMITERS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    print(f"flat_spef: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    """Header lines, name map, ports and the nets of a SPEF file."""
    header = []
    names = {}
    ports = []
    nets = []
    section = "header"
    with open(path) as spef:
        for line in spef:
            stripped = line.strip()
            if stripped == "*NAME_MAP":
                section = "names"
                continue
            if stripped == "*PORTS":
                section = "ports"
                continue
            if stripped.startswith("*D_NET") or stripped.startswith("*R_NET"):
                section = "body"
                nets.append([])
            if section == "header":
                header.append(line)
            elif section == "names":
                if stripped:
                    index, name = stripped.split(None, 1)
                    names[int(index[1:])] = name
            elif section == "ports":
                if stripped:
                    ports.append(stripped)
            elif stripped:
                nets[-1].append(stripped.split())
    if not nets:
        fail(f"{path} has no nets")
    return header, names, ports, nets


def settings(header):
    found = {}
    for line in header:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            found[fields[0]] = fields[1:]
    return found


def unit(found, key):
    """Size of a file's capacitance or resistance unit, in farads or ohms."""
    if key not in found or len(found[key]) != 2 or found[key][1].upper() not in SCALE:
        fail(f"unit {key} not understood: {found.get(key)}")
    return float(found[key][0]) * SCALE[found[key][1].upper()]


def sections(net):
    """The lines of one net by section: CONN, CAP and RES."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for fields in net[1:]:
        if fields[0] in parts:
            current = fields[0]
        elif fields[0] == "*END":
            current = None
        elif current is None:
            fail(f"line '{' '.join(fields)}' of net {net[0][1]} is outside its sections")
        else:
            parts[current].append(list(fields))
    return parts


def write_net(out, name, total, parts):
    out.write(f"*D_NET {name} {total:g}\n*CONN\n")
    for fields in parts["*CONN"]:
        out.write(" ".join(fields) + "\n")
    for key in ("*CAP", "*RES"):
        out.write(key + "\n")
        for index, fields in enumerate(parts[key], 1):
            out.write(" ".join([str(index)] + fields[1:]) + "\n")
    out.write("*END\n\n")


def main():
    if len(sys.argv) < 5:
        fail("usage: flat_spef.py TOP.spef TILE.spef OUT.spef INSTANCE...")
    top_path, tile_path, out_path = sys.argv[1:4]
    instances = sys.argv[4:]

    top_header, top_names, top_ports, top_nets = read(top_path)
    tile_header, tile_names, tile_ports, tile_nets = read(tile_path)
    if not tile_names:
        fail(f"{tile_path} has no name map")
    top_settings = settings(top_header)
    tile_settings = settings(tile_header)
    for key in DELIMITERS:
        if top_settings.get(key) != tile_settings.get(key):
            fail(f"the two files differ in {key}")
    delimiter = top_settings["*DELIMITER"][0]

    # The tile's values are given in the top's units.
    capacitance = unit(tile_settings, "*C_UNIT") / unit(top_settings, "*C_UNIT")
    resistance = unit(tile_settings, "*R_UNIT") / unit(top_settings, "*R_UNIT")
    port_names = {line.split()[0] for line in tile_ports}

    # Name map
    offsets = {}
    next_free = max(top_names, default=0) + 1
    for instance in instances:
        offsets[instance] = next_free - min(tile_names)
        next_free += max(tile_names) - min(tile_names) + 1

    def top_node(token):
        """A node of the top's file with its mapped name spelled out."""
        return MAPPED.sub(lambda match: top_names.get(int(match.group(1)), match.group(0)), token, count=1)

    def tile_node(token, instance):
        if token.startswith("*"):
            return MAPPED.sub(lambda match: f"*{int(match.group(1)) + offsets[instance]}", token, count=1)
        if token in port_names:
            return f"{instance}{delimiter}{token}"
        return f"{instance}/{token}"

    def tile_net(net, instance):
        """One net of the tile under an instance, in the top's units."""
        parts = sections(net)
        for fields in parts["*CONN"]:
            fields[1] = tile_node(fields[1], instance)
        for key, scale in (("*CAP", capacitance), ("*RES", resistance)):
            for fields in parts[key]:
                if len(fields) not in (3, 4):
                    fail(f"line '{' '.join(fields)}' of {tile_path} not understood")
                fields[1] = tile_node(fields[1], instance)
                if len(fields) == 4:
                    fields[2] = tile_node(fields[2], instance)
                if scale != 1.0:
                    fields[-1] = f"{float(fields[-1]) * scale:g}"
        return float(net[0][2]) * capacitance, parts

    # Tile nets at its ports
    # A net that reaches a tile pin is one net in the flat design, and the
    # timer keeps the parasitics of its highest part only: the top's net.
    # Each such net therefore gets the tile's wires from the port to its
    # drivers or loads, joined at the port node, which both files name.
    port_net = {}
    for position, net in enumerate(tile_nets):
        if net[0][0] != "*D_NET":
            continue
        for fields in sections(net)["*CONN"]:
            if fields[0] == "*P":
                if fields[1] not in port_names:
                    fail(f"port {fields[1]} of {tile_path} is missing from its *PORTS")
                port_net[fields[1]] = position

    joined = {instance: set() for instance in instances}
    tile_pins = re.compile(rf"^({'|'.join(map(re.escape, instances))}){re.escape(delimiter)}(.+)$")

    with open(out_path, "w") as out:
        out.writelines(top_header)
        out.write("*NAME_MAP\n")
        for index in sorted(top_names):
            out.write(f"*{index} {top_names[index]}\n")
        for instance in instances:
            for index in sorted(tile_names):
                out.write(f"*{index + offsets[instance]} {instance}/{tile_names[index]}\n")
        out.write("\n*PORTS\n")
        for line in top_ports:
            out.write(line + "\n")
        out.write("\n")

        # Top nets, joined with the tile's port nets
        for net in top_nets:
            pins = []
            if net[0][0] == "*D_NET":
                parts = sections(net)
                for fields in parts["*CONN"]:
                    match = tile_pins.match(top_node(fields[1]))
                    if match:
                        pins.append(match.groups())
            if not pins:
                for fields in net:
                    out.write(" ".join(fields) + "\n")
                out.write("\n")
                continue
            total = float(net[0][2])
            for instance, port in pins:
                if port not in port_net:
                    fail(f"net {top_node(net[0][1])} reaches {instance}{delimiter}{port}, a port without a net in {tile_path}")
                if port in joined[instance]:
                    fail(f"{instance}{delimiter}{port} is on two nets of {top_path}")
                joined[instance].add(port)
                tile_total, tile_parts = tile_net(tile_nets[port_net[port]], instance)
                total += tile_total
                parts["*CONN"] += [fields for fields in tile_parts["*CONN"] if fields[0] != "*P"]
                parts["*CAP"] += tile_parts["*CAP"]
                parts["*RES"] += tile_parts["*RES"]
            write_net(out, net[0][1], total, parts)

        # Tile copies
        # A port net that no top net reaches (a pin left open at the top)
        # stays under the instance, where the timer does not look for it.
        for instance in instances:
            skip = {port_net[port] for port in joined[instance]}
            for position, net in enumerate(tile_nets):
                if position in skip:
                    continue
                if net[0][0] != "*D_NET":
                    fail(f"{net[0][0]} {net[0][1]} of {tile_path}: only *D_NET is read")
                total, parts = tile_net(net, instance)
                for fields in parts["*CONN"]:
                    if fields[0] == "*P":
                        fields[0] = "*I"
                write_net(out, tile_node(net[0][1], instance), total, parts)

    # Summary
    ports = len(port_net)
    for instance in instances:
        open_ports = sorted(set(port_net) - joined[instance])
        print(f"{instance}: {len(joined[instance])} of {ports} port nets joined to the top's nets"
              + (f", {len(open_ports)} open at the top" if open_ports else ""))


main()
