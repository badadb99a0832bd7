#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs of one layout, before and after an ECO.

Each net's routed wiring (its ROUTED and NEW statements) is compared as text.
Nets that the ECO stage took the wires off (its list, one name a line) are
counted apart from the others, which the router changed on its own.
"""

import argparse
import re
import sys


def wiring(path):
    """Routing text of every regular net."""
    nets = {}
    with open(path) as handle:
        inside = False
        name = None
        parts = []
        for line in handle:
            if not inside:
                if re.match(r"^NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                parts = []
            elif name is not None and (text.startswith("+ ROUTED") or text.startswith("NEW") or parts):
                parts.append(text)
            if name is not None and text.endswith(";"):
                nets[name] = " ".join(parts)
                name = None
    if not nets:
        sys.exit(f"eco_reroute: no NETS section in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("unrouted", help="nets that the ECO stage took the wires off")
    options = parser.parse_args()

    before = wiring(options.before)
    after = wiring(options.after)
    with open(options.unrouted) as handle:
        unrouted = {line.strip() for line in handle if line.strip()}
    changed = sorted(name for name in after if name in before and after[name] != before[name])
    new = sorted(name for name in after if name not in before)
    gone = sorted(name for name in before if name not in after)
    others = [name for name in changed if name not in unrouted]
    print(f"nets before {len(before)}, after {len(after)}: {len(new)} new, {len(gone)} gone, "
          f"{len(changed)} kept nets with other wiring")
    print(f"of these, {len(changed) - len(others)} were unrouted by the ECO stage and {len(others)} "
          f"were changed by the router on its own")
    for name in others:
        print(f"router {name}")


if __name__ == "__main__":
    main()
