#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_patch.py    ECO layout against the expected cells of the patch
# -----------------------------------------------------------------------------
"""Usage: check_patch.py DIFFERENCES PATCH_LIST SPECIFICATION

DIFFERENCES is the ECO stage's list of differences from the start database,
PATCH_LIST its patch.txt, and SPECIFICATION the document whose table of
expected cells (the one that ends in a Total row) the added cells must equal.
"""

import collections
import re
import sys

differences_file, patch_file, specification_file = sys.argv[1:4]


def expected_cells(path):
    """Rows of the table of expected cells, up to its Total row"""
    rows = collections.Counter()
    total = None
    lines = open(path).read().split("\n")
    start = next((i for i, line in enumerate(lines) if line.startswith("The expected cells of the patch")), None)
    if start is None:
        sys.exit("FAIL patch: the specification has no table of expected cells")
    for line in lines[start:]:
        match = re.match(r"^``(sg13g2_\w+)``\s+(\d+)\s", line)
        if match:
            rows[match.group(1)] += int(match.group(2))
        match = re.match(r"^Total\s+(\d+)\s*$", line)
        if match:
            total = int(match.group(1))
            break
    if total is None or not rows:
        sys.exit("FAIL patch: the table of expected cells has no rows or no Total row")
    if sum(rows.values()) != total:
        sys.exit(f"FAIL patch: the table's rows give {sum(rows.values())} cells, its Total {total}")
    return rows


expected = expected_cells(specification_file)
added = collections.Counter()
problems = []
rewired = []
for line in open(differences_file):
    line = line.rstrip("\n")
    match = re.match(r"^instance (\S+) (sg13g2_\w+) (added|removed)$", line)
    if match:
        name, master, kind = match.groups()
        if kind == "added" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            added[master] += 1
        elif kind == "removed" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            problems.append(f"start cell removed: {name} {master}")
        continue
    match = re.match(r"^instance (\S+) (sg13g2_\w+) .*, was ", line)
    if match and not match.group(2).startswith("sg13g2_fill"):
        problems.append(f"start cell moved or resized: {line}")
        continue
    match = re.match(r"^net (\S+): (\d+) pins gone \((.*)\), (\d+) new", line)
    if match and match.group(1) in ("VDD", "VSS"):
        continue
    if match and int(match.group(2)) > 0:
        rewired.append(f"{match.group(3)} from {match.group(1)}")
    elif not re.match(r"^(instance|net|timing) ", line) and line:
        problems.append(f"unread line: {line}")

for master in sorted(set(expected) | set(added)):
    if expected[master] != added[master]:
        problems.append(f"{master}: {added[master]} added, {expected[master]} expected")

swept = None
for line in open(patch_file):
    match = re.match(r"^dead gates swept (\d+)$", line.strip())
    if match:
        swept = int(match.group(1))
if swept is None:
    problems.append("the patch list gives no count of dead gates")
elif swept:
    problems.append(f"{swept} dead gates swept, none expected")

print(f"cells added: {sum(added.values())} ({', '.join(f'{m} {n}' for m, n in sorted(added.items()))})")
print(f"start pins rewired: {len(rewired)}")
for line in rewired:
    print(f"  {line}")
for problem in problems:
    print(f"  {problem}")
if problems:
    print(f"FAIL patch: {len(problems)} problems")
    sys.exit(1)
print(f"PASS patch: the {sum(expected.values())} expected cells and no other change to the start's cells")
