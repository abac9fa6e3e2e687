#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# repair_log.py    Repair counts from the layout tool's stage logs
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

STAGES = (("floorplan", "floorplan/floorplan.log"),
          ("place", "place/place.log"),
          ("cts", "cts/cts.log"),
          ("route", "route/route.log"),
          ("finish", "final/finish.log"))

# Messages whose command is fixed
FIXED = (
    (r"\[INFO RSZ-0042\] Inserted (\d+) tie", "repair_tie_fanout", "ties_inserted"),
    (r"\[INFO RSZ-0027\] Inserted (\d+) \S+ input buffers", "buffer_ports", "input_buffers"),
    (r"\[INFO RSZ-0028\] Inserted (\d+) \S+ output buffers", "buffer_ports", "output_buffers"),
    (r"\[INFO CTS-0018\]\s+Created (\d+) clock buffers", "clock_tree_synthesis", "clock_buffers"),
    (r"\[INFO GRT-0015\] Inserted (\d+) diodes", "repair_antennas", "diodes"),
    (r"\[INFO DPL-0001\] Placed (\d+) filler", "filler_placement", "fill_cells"),
    (r"^scan_en buffers\s+(\d+)", "scan_stitch", "buffers_inserted"),
    (r"^tie cells removed\s+(\d+)", "scan_stitch", "ties_removed"),
    (r"^decap cells inserted: (\d+)", "decap_insertion", "decap_cells"),
)

# Messages of the repair commands, which the command's closing line names
REPAIR = (
    (r"\[INFO RSZ-0038\] Inserted (\d+) buffers in (\d+) nets", ("buffers_inserted", "nets_repaired")),
    (r"\[INFO RSZ-0040\] Inserted (\d+) buffers", ("buffers_inserted",)),
    (r"\[INFO RSZ-0059\] Removed (\d+) buffers", ("buffers_removed",)),
    (r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers", ("hold_buffers",)),
    (r"\[INFO RSZ-0039\] Resized (\d+) instances", ("resized",)),
    (r"\[INFO RSZ-0051\] Resized (\d+) instances", ("resized",)),
    (r"\[INFO RSZ-0132\] Resized (\d+) instances", ("resized",)),
    (r"\[INFO RSZ-9903\] Rebuilt (\d+) cones of logic", ("cones_rebuilt",)),
    (r"\[INFO RSZ-9910\] Removed (\d+) tie cells", ("ties_removed",)),
    (r"\[INFO RSZ-0034\] Found (\d+) slew violations", ("slew_violations",)),
    (r"\[INFO RSZ-0035\] Found (\d+) fanout violations", ("fanout_violations",)),
    (r"\[INFO RSZ-0036\] Found (\d+) capacitance violations", ("capacitance_violations",)),
    (r"\[INFO RSZ-9914\] (\d+) nets meet their limits too narrowly", ("margin_nets",)),
    (r"\[INFO RSZ-9970\] Found (\d+) net\(s\) ahead of set or reset pins", ("crosstalk_nets",)),
    (r"\[INFO RSZ-9972\] Found (\d+) net\(s\) into or over blocks", ("edge_rate_nets",)),
    (r"\[INFO RSZ-0094\] Found (\d+) endpoints with setup", ("setup_endpoints",)),
    (r"\[INFO RSZ-0098\] No setup violations found()", ("setup_endpoints",)),
    (r"\[INFO RSZ-0046\] Found (\d+) endpoints with hold", ("hold_endpoints",)),
    (r"\[INFO GPL-0107\] Timing-driven: repair_design delta area: (-?[\d.]+)", ("repair_area_um2",)),
)

CLOSE = re.compile(r"\[INFO LPN-0001\] (\w+): wall")


def read_stage(stage, path):
    """Rows (stage, step, command, item, count) in the order of the log."""
    rows = []
    pending = []
    step = 0
    for line in path.read_text(errors="replace").splitlines():
        for pattern, command, item in FIXED:
            match = re.search(pattern, line)
            if match:
                step += 1
                rows.append((stage, step, command, item, match.group(1)))
        for pattern, items in REPAIR:
            match = re.search(pattern, line)
            if match:
                pending.extend(zip(items, [value or "0" for value in match.groups()]))
        match = CLOSE.search(line)
        if not match or not pending:
            continue

        # A timing repair that looked at setup is the setup repair, even where
        # it also added hold buffers on the way
        command = match.group(1)
        if command == "repair_timing":
            setup = any(item == "setup_endpoints" for item, _ in pending)
            command += "_setup" if setup else "_hold"
        step += 1
        totals = {}
        for item, value in pending:
            totals[item] = totals.get(item, 0.0) + float(value)
        for item, value in totals.items():
            text = f"{value:.0f}" if value == int(value) else f"{value:.3f}"
            rows.append((stage, step, command, item, text))
        pending = []
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage_dir", type=Path, help="build folder of the layout stages")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    rows = []
    missing = []
    for stage, name in STAGES:
        path = arguments.stage_dir / name
        if not path.is_file():
            missing.append(str(path))
            continue
        rows.extend(read_stage(stage, path))
    if missing:
        sys.exit("repair_log: missing stage logs: " + ", ".join(missing))
    if not rows:
        sys.exit("repair_log: no repair counts found in the stage logs")

    with open(arguments.output, "w") as table:
        table.write("stage\tstep\tcommand\titem\tcount\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")
    print(f"repair_log: {len(rows)} counts from {len(STAGES)} stage logs")


if __name__ == "__main__":
    main()
