#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# patch_timing.py    Slack of the ECO patch and of untouched endpoints
# -----------------------------------------------------------------------------
"""Usage: patch_timing.py START_RUN ECO_RUN CHANGED DIFFERENCES

START_RUN and ECO_RUN are the folders of two sign-off runs, whose timing
lists every endpoint's slack for each mode and corner. The endpoints of the
patch are the pins of the registers that CHANGED lists and of the start cells
whose pins DIFFERENCES shows rewired; every other endpoint is untouched. The
worst ten endpoints of the patch are printed for setup and hold at each
corner of each mode, and the slack change of the untouched endpoints.
"""

import glob
import os
import re
import sys

start_run, eco_run, changed_file, differences_file = sys.argv[1:5]


def plain(name):
    return name.replace("\\", "").strip("{}")


patch = set()
for line in open(changed_file):
    fields = line.split()
    if len(fields) >= 2 and fields[0] in ("added", "changed"):
        patch.add(fields[1])
for line in open(differences_file):
    match = re.match(r"^net (\S+): \d+ pins gone \((.*)\), \d+ new \((.*)\)$", line.strip())
    if match and match.group(1) not in ("VDD", "VSS"):
        for pin in re.findall(r"\{[^}]*\}|\S+", match.group(2) + " " + match.group(3)):
            patch.add(plain(pin).rsplit("/", 1)[0])
    match = re.match(r"^instance (\S+) (sg13g2_\w+) added$", line.strip())
    if match and not match.group(2).startswith(("sg13g2_fill", "sg13g2_decap")):
        patch.add(plain(match.group(1)))
if not patch:
    sys.exit("FAIL patch timing: no endpoint of the patch")


def slacks(path):
    table = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            sys.exit(f"FAIL patch timing: unread slack line in {path}: {line.strip()}")
        key = (fields[1], fields[2], fields[5])
        value = float(fields[4])
        if key not in table or value < table[key][0]:
            table[key] = (value, fields[6] if len(fields) > 6 else "")
    if not table:
        sys.exit(f"FAIL patch timing: no slack in {path}")
    return table


cases = sorted(glob.glob(f"{eco_run}/timing/*/*/sta.tsv"))
if not cases:
    sys.exit(f"FAIL patch timing: no timing in {eco_run}")
for eco_path in cases:
    mode, corner = eco_path.split("/")[-3:-1]
    start_path = f"{start_run}/timing/{mode}/{corner}/sta.tsv"
    if not os.path.exists(start_path):
        sys.exit(f"FAIL patch timing: no timing of {mode} {corner} in {start_run}")
    before = slacks(start_path)
    after = slacks(eco_path)
    print(f"== {mode} {corner}")
    for delay, label in (("max", "setup"), ("min", "hold")):
        rows = [(value, key[2], start) for key, (value, start) in after.items()
                if key[0] == delay and key[1] in ("setup", "hold") and key[2].rsplit("/", 1)[0] in patch]
        rows.sort()
        print(f"worst {label} endpoints of the patch ({len(rows)} in all)")
        for value, endpoint, start in rows[:10]:
            was = before.get((delay, "setup" if delay == "max" else "hold", endpoint))
            was_text = f"{was[0]:+.3f}" if was else "new"
            print(f"  {value:+.3f} ns  (was {was_text:>7})  {endpoint}  from {start}")
    deltas = []
    for key, (value, _) in after.items():
        if key[2].rsplit("/", 1)[0] in patch or key not in before:
            continue
        deltas.append((value - before[key][0], key))
    deltas.sort()
    moved = [delta for delta in deltas if abs(delta[0]) > 0.001]
    print(f"untouched endpoints: {len(deltas)}, {len(moved)} changed by more than 1 ps")
    if deltas:
        low, high = deltas[0], deltas[-1]
        print(f"  largest loss {low[0]*1000:+.1f} ps at {low[1][1]} {low[1][2]}")
        print(f"  largest gain {high[0]*1000:+.1f} ps at {high[1][1]} {high[1][2]}")
    for check in ("setup", "hold"):
        worst_before = min((v for k, (v, _) in before.items() if k[1] == check), default=None)
        worst_after = min((v for k, (v, _) in after.items() if k[1] == check), default=None)
        print(f"  worst {check}: {worst_after:+.3f} ns, was {worst_before:+.3f}")
