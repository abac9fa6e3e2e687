#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# route_diff.py    Nets whose routing differs between two DEF files
# -----------------------------------------------------------------------------
"""Usage: route_diff.py START.def ECO.def

Compares the wiring of every net of the NETS and SPECIALNETS sections. A net
whose pins changed is touched; any other net whose wires differ was moved by
the router. Prints the counts, the touched and moved nets by kind, and the
moved nets with the most changed wire length.
"""

import re
import sys


def nets(path):
    table = {}
    section = None
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = (section, stripped.split()[1])
                body = [stripped]
            else:
                body.append(stripped)
            if stripped.endswith(";") and name is not None:
                text = " ".join(body)
                pins = sorted(re.findall(r"\( (\S+ \S+) \)", text.split("+")[0]))
                wires = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                use = re.search(r"\+ USE (\w+)", text)
                table[name] = (pins, wires, use.group(1) if use else "SIGNAL")
                name = None
    if not table:
        sys.exit(f"FAIL route diff: no nets read from {path}")
    return table


def length(wires):
    total = 0
    for x0, y0, x1, y1 in re.findall(r"\( (-?\d+) (-?\d+)[^)]*\) \( (-?\d+|\*) (-?\d+|\*)", wires):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    return total


start = nets(sys.argv[1])
eco = nets(sys.argv[2])
touched = []
moved = []
for key in sorted(set(start) | set(eco)):
    if key not in start or key not in eco or start[key][0] != eco[key][0]:
        touched.append(key)
    elif start[key][1] != eco[key][1]:
        moved.append(key)
kinds = {}
for key in moved:
    kind = (eco[key][2], key[0])
    kinds[kind] = kinds.get(kind, 0) + 1
print(f"nets in the ECO: {len(eco)}, touched (pins changed or new): {len(touched)}, "
      f"rerouted without a change of pins: {len(moved)}")
for (use, section), count in sorted(kinds.items()):
    print(f"  rerouted {use.lower()} nets of {section}: {count}")
changes = sorted(((abs(length(eco[key][1]) - length(start[key][1])), key) for key in moved), reverse=True)
for change, key in changes[:5]:
    print(f"  {key[1]}: wire length changed by {change / 1000.0:.1f} um")
