"""Flat parasitics of the top: its own SPEF with one copy of the tile's SPEF under each tile instance.

Usage: python3 scripts/flat_spef.py TOP.spef TILE.spef OUT.spef INSTANCE...

The static timer keeps one parasitic set for each corner and a second
read_spef replaces the first, so the levels are joined into one file. Each
copy of the tile gets its names under its instance path and its name map
indices moved past those already used. The tile's ports become pins of the
instance, where the top's nets end.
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
    """Header lines, name map, ports and the rest of a SPEF file."""
    header = []
    names = {}
    ports = []
    body = []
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
            if section == "header":
                header.append(line)
            elif section == "names":
                if stripped:
                    index, name = stripped.split(None, 1)
                    names[int(index[1:])] = name
            elif section == "ports":
                if stripped:
                    ports.append(stripped)
            else:
                body.append(line)
    if not body:
        fail(f"{path} has no nets")
    return header, names, ports, body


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


def main():
    if len(sys.argv) < 5:
        fail("usage: flat_spef.py TOP.spef TILE.spef OUT.spef INSTANCE...")
    top_path, tile_path, out_path = sys.argv[1:4]
    instances = sys.argv[4:]

    top_header, top_names, top_ports, top_body = read(top_path)
    tile_header, tile_names, tile_ports, tile_body = read(tile_path)
    if not tile_names:
        fail(f"{tile_path} has no name map")
    top_settings = settings(top_header)
    tile_settings = settings(tile_header)
    for key in DELIMITERS:
        if top_settings.get(key) != tile_settings.get(key):
            fail(f"the two files differ in {key}")

    # The tile's values are given in the top's units.
    capacitance = unit(tile_settings, "*C_UNIT") / unit(top_settings, "*C_UNIT")
    resistance = unit(tile_settings, "*R_UNIT") / unit(top_settings, "*R_UNIT")
    port_names = {line.split()[0] for line in tile_ports}

    with open(out_path, "w") as out:
        out.writelines(top_header)

        # Name map
        offsets = {}
        next_free = max(top_names, default=0) + 1
        out.write("*NAME_MAP\n")
        for index in sorted(top_names):
            out.write(f"*{index} {top_names[index]}\n")
        for instance in instances:
            offsets[instance] = next_free - min(tile_names)
            for index in sorted(tile_names):
                out.write(f"*{index + offsets[instance]} {instance}/{tile_names[index]}\n")
            next_free += max(tile_names) - min(tile_names) + 1
        out.write("\n*PORTS\n")
        for line in top_ports:
            out.write(line + "\n")
        out.write("\n")

        out.writelines(top_body)

        # Tile copies
        for instance in instances:
            offset = offsets[instance]

            def node(token):
                if token.startswith("*"):
                    return MAPPED.sub(lambda match: f"*{int(match.group(1)) + offset}", token, count=1)
                if token in port_names:
                    return f"{instance}:{token}"
                return f"{instance}/{token}"

            section = ""
            for line in tile_body:
                fields = line.split()
                if not fields:
                    out.write(line)
                    continue
                first = fields[0]
                if first in ("*D_NET", "*R_NET"):
                    fields[1] = node(fields[1])
                    if capacitance != 1.0:
                        fields[2] = f"{float(fields[2]) * capacitance:g}"
                elif first == "*P":
                    fields[0] = "*I"
                    fields[1] = node(fields[1])
                elif first == "*I":
                    fields[1] = node(fields[1])
                elif first[0].isdigit() and len(fields) >= 3:
                    # CAP and RES entries: an index, one or two nodes, a value
                    fields[1] = node(fields[1])
                    if len(fields) == 4:
                        fields[2] = node(fields[2])
                    scale = resistance if section == "*RES" else capacitance
                    if scale != 1.0:
                        fields[-1] = f"{float(fields[-1]) * scale:g}"
                elif first in ("*CAP", "*RES", "*CONN"):
                    section = first
                out.write(" ".join(fields) + "\n")


main()
