#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_data.py    Netlist copy with the data inputs of two flip-flops swapped
# -----------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 5:
    print("usage: swap_data.py NETLIST COPY REGISTER REGISTER")
    sys.exit(2)
source, copy, first, second = sys.argv[1:]

INSTANCE = re.compile(r"^(\s*sg13g2_\w*df\w*\s+)(\\\S+|\w+)(\s*\()(.*?)(\);)", re.S | re.M)
DATA = re.compile(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# A register is named as written in the RTL, with or without the suffix that
# synthesis appends after a dollar sign
text = open(source).read()
found = {first: [], second: []}
for match in INSTANCE.finditer(text):
    name = plain(match.group(2))
    for register in found:
        if name == register or name.startswith(register + "$"):
            found[register].append((match, name))
for register, matches in found.items():
    if len(matches) != 1:
        print(f"{source}: {len(matches)} flip-flops named {register}")
        sys.exit(2)

# Swap the nets on the two D pins
(one, one_name), = found[first]
(two, two_name), = found[second]
one_data = DATA.search(one.group(4))
two_data = DATA.search(two.group(4))
if not one_data or not two_data:
    print(f"{source}: no D pin on {one_name} or {two_name}")
    sys.exit(2)


def rewired(match, data, net):
    body = match.group(4)
    body = body[:data.start(1)] + net + body[data.end(1):]
    return match.group(1) + match.group(2) + match.group(3) + body + match.group(5)


edits = sorted([(one, rewired(one, one_data, two_data.group(1))),
                (two, rewired(two, two_data, one_data.group(1)))],
               key=lambda edit: edit[0].start(), reverse=True)
for match, replacement in edits:
    text = text[:match.start()] + replacement + text[match.end():]
open(copy, "w").write(text)
print(one_name)
print(two_name)
