# ---------------------------------------------------------------------------
# compare_port_slacks.py    Port slacks of the hand-off views against sign-off
# ---------------------------------------------------------------------------

import argparse
import csv
import sys


def endpoint_slacks(path):
    """Worst setup and hold path of each endpoint, as (slack, port), where the
    port is the path's start or end if that is a port of the block."""
    paths = {}
    with open(path) as source:
        rows = list(csv.reader(source, delimiter="\t"))
    for row in rows:
        if row[0] == "slack":
            row = row[1:2] + row[3:]
        if row[0] not in ("max", "min"):
            continue
        side, at_port, slack, end, start = row[0], row[1], float(row[2]), row[3], row[4]
        port = end if at_port == "1" else (start if "/" not in start else None)
        paths[(side, end)] = (slack, port)
    if not any(port for _, port in paths.values()):
        sys.exit(f"no port path in {path}")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("views")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    # Endpoints are compared one by one. Where an endpoint's two worst paths
    # lie within a few ps, the two timers can name different starts, so a
    # port's worst slack over its endpoints may come from different paths.
    reference = endpoint_slacks(arguments.signoff)
    measured = endpoint_slacks(arguments.views)
    keys = sorted(key for key in set(reference) | set(measured)
                  if reference.get(key, (0, None))[1] or measured.get(key, (0, None))[1])
    failures = []
    worst = {}
    for key in keys:
        side, end = key
        if key not in measured:
            failures.append(f"{side} {end}: timed in sign-off only")
            continue
        if key not in reference:
            failures.append(f"{side} {end}: timed in the hand-off views only")
            continue
        port = reference[key][1] or measured[key][1]
        difference = (measured[key][0] - reference[key][0]) * 1000.0
        if side not in worst or abs(difference) > abs(worst[side][0]):
            worst[side] = (difference, port, reference[key][0], measured[key][0])
        if abs(difference) > arguments.tolerance_ps:
            failures.append(f"{side} {port} at {end}: {reference[key][0]:.4f} ns in sign-off, "
                            f"{measured[key][0]:.4f} ns from the views ({difference:+.1f} ps)")

    for side, word in (("max", "setup"), ("min", "hold")):
        count = sum(1 for key in keys if key[0] == side)
        if side in worst:
            difference, port, signoff, views = worst[side]
            print(f"{arguments.label} {word}: {count} port paths, largest difference {difference:+.1f} ps "
                  f"at {port} ({signoff:.4f} ns sign-off, {views:.4f} ns views)")
    for line in failures[:20]:
        print(f"  {line}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    if failures:
        print(f"FAIL {arguments.label}: {len(failures)} port paths differ by more than "
              f"{arguments.tolerance_ps:g} ps or are timed on one side only")
        sys.exit(1)
    print(f"PASS {arguments.label}: every port path within {arguments.tolerance_ps:g} ps")


if __name__ == "__main__":
    main()
