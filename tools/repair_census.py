#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# repair_census.py    Layout repairs by step and cause, from stage logs
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

STAGES = ["floorplan/floorplan.log", "place/place.log", "cts/cts.log",
          "route/route.log", "resize/resize.log", "final/finish.log"]

CAUSES = ["port", "scan_enable", "rebuffer", "fanout", "slew", "capacitance",
          "wire", "setup", "hold", "other"]
CLASSES = ["flop", "clock", "logic", "repair", "tie", "antenna"]

# Messages of the layout tool that a repair step prints
MESSAGES = {
    "found_slew":     r"\[INFO RSZ-0034\] Found (\d+) slew violations",
    "found_fanout":   r"\[INFO RSZ-0035\] Found (\d+) fanout violations",
    "found_cap":      r"\[INFO RSZ-0036\] Found (\d+) capacitance violations",
    "found_noise":    r"\[INFO RSZ-997[02]\] Found (\d+) net\(s\)",
    "found_hold":     r"\[INFO RSZ-0046\] Found (\d+) endpoints with hold violations",
    "inserted":       r"\[INFO RSZ-00(?:38|40|32)\] Inserted (\d+) (?:hold )?buffers",
    "removed":        r"\[INFO RSZ-0059\] Removed (\d+) buffers",
    "resized":        r"\[INFO RSZ-0(?:039|051|132)\] Resized (\d+) instances",
    "downsized":      r"\[INFO RSZ-0051\] Resized \d+ instances: \d+ up, \d+ up match, (\d+) down",
    "ties_merged":    r"\[INFO RSZ-9910\] Removed (\d+) tie cells",
    "ties_inserted":  r"\[INFO RSZ-0042\] Inserted (\d+) tie",
    "splits_removed": r"^fanout splits removed +(\d+)",
}


def read_steps(build):
    steps = []
    missing = []
    for stage in STAGES:
        path = build / stage
        if not path.exists():
            missing.append(str(path))
            continue
        found = {}
        for line in path.read_text(errors="replace").splitlines():
            for key, pattern in MESSAGES.items():
                match = re.search(pattern, line)
                if match:
                    found[key] = found.get(key, 0) + int(match.group(1))
            if line.startswith("census "):
                words = line.split()
                counts = {words[i]: float(words[i + 1]) for i in range(2, len(words) - 1, 2)}
                steps.append((words[1], counts, found))
                found = {}
    return steps, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build/tfa")
    args = parser.parse_args()
    steps, missing = read_steps(Path(args.build))
    if missing or not steps or steps[-1][0] != "final":
        print("FAIL repair census: no census of the final layout"
              + (f" ({', '.join(missing)} missing)" if missing else ""))
        return 1

    # Added or removed by each step, by cause, with what the step found
    header = f"{'step':24s}" + "".join(f"{c[:8]:>9s}" for c in CAUSES + ["tie"])
    print(header + "   found by the step")
    previous = {}
    for name, counts, found in steps:
        row = f"{name:24s}"
        for key in [f"repair.{c}" for c in CAUSES] + ["tie"]:
            delta = int(counts.get(key, 0) - previous.get(key, 0))
            row += f"{delta:+9d}" if delta else f"{'.':>9s}"
        notes = []
        limits = sum(found.get(k, 0) for k in ("found_slew", "found_fanout", "found_cap"))
        for key, label in (("found_slew", "slew"), ("found_fanout", "fanout"), ("found_cap", "cap"),
                           ("found_noise", "crosstalk nets"), ("found_hold", "hold ends"),
                           ("resized", "resized"), ("downsized", "down"), ("removed", "buffers removed"),
                           ("ties_merged", "ties merged"), ("splits_removed", "fanout splits removed")):
            if found.get(key):
                notes.append(f"{found[key]} {label}")
        if found.get("inserted") and name.endswith("repair_design") and not limits:
            notes.append(f"{found['inserted']} buffers inserted with no limit broken")
        print(row + "   " + ", ".join(notes))
        previous = counts

    # The final layout by class, and its repair buffers by cause
    final = steps[-1][1]
    print()
    print(f"{'class':24s}{'cells':>9s}")
    for key in CLASSES:
        print(f"{key:24s}{int(final.get(key, 0)):9d}")
    print(f"{'cell area (um2)':24s}{int(final.get('area', 0)):9d}")
    print()
    print(f"{'repair buffer cause':24s}{'cells':>9s}")
    for cause in CAUSES:
        print(f"{cause:24s}{int(final.get('repair.' + cause, 0)):9d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
