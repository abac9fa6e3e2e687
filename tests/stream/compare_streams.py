#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_streams.py    Link word dumps of two netlists compared
# -----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

WORD = re.compile(r"^([01]) ([01]) ([0-9a-f]{16})$")
DUMP_SUMMARY = re.compile(r"^STREAM DUMP (\d+) words, (\d+) views")
EXIT_LINE = re.compile(r"^simulation exit (\d+)$")


def read_run(prefix):
    """Words, views and the problems of one run."""
    name = Path(prefix).name
    problems = []
    words = []

    # Simulation log
    log_path = Path(prefix + ".log")
    lines = log_path.read_text(errors="replace").splitlines() if log_path.exists() else []
    if not lines:
        problems.append(f"{log_path} missing or empty")
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"]:
        problems.append("the testbench did not pass" if verdicts else
                        "the simulation ended without a testbench verdict")
    exits = [EXIT_LINE.match(line) for line in lines]
    exits = [int(match.group(1)) for match in exits if match]
    if exits != [0]:
        problems.append(f"simulation exit {exits[-1] if exits else 'not recorded'}")
    summaries = [DUMP_SUMMARY.match(line) for line in lines]
    summaries = [match for match in summaries if match]

    # Word dump
    words_path = Path(prefix + ".words")
    if words_path.exists():
        words = words_path.read_text().splitlines()
    else:
        problems.append(f"{words_path} missing")
    if words_path.exists() and not words:
        problems.append(f"{words_path} holds no word")
    malformed = [number for number, word in enumerate(words, 1) if not WORD.match(word)]
    if malformed:
        problems.append(f"word {malformed[0]} malformed or unknown: "
                        f"'{words[malformed[0] - 1]}' ({len(malformed)} in all)")
    if not summaries:
        problems.append("the dump did not close")
    elif int(summaries[-1].group(1)) != len(words):
        problems.append(f"the dump counted {summaries[-1].group(1)} words, the file "
                        f"holds {len(words)}")

    view_starts = [number for number, word in enumerate(words, 1) if word.startswith("1 ")]
    return name, words, view_starts, problems


def locate(number, view_starts):
    """View (from 0) and place in the view (from 1) of a word of the file."""
    view = sum(1 for start in view_starts if start <= number) - 1
    if view < 0:
        return "before the first view"
    return f"view {view}, word {number - view_starts[view] + 1} of the view"


def main():
    if len(sys.argv) != 3:
        print("usage: compare_streams.py REFERENCE_PREFIX OTHER_PREFIX")
        print("FAIL sky130 stream")
        return 1

    runs = [read_run(prefix) for prefix in sys.argv[1:]]
    failed = False

    # Counts of each run
    for name, words, view_starts, problems in runs:
        ends = view_starts[1:] + [len(words) + 1]
        sizes = " ".join(str(end - start) for start, end in zip(view_starts, ends))
        print(f"{name:<10} {len(words):>7} words  {len(view_starts):>3} views  "
              f"view sizes {sizes or 'none'}")
        for problem in problems:
            print(f"{name:<10} {problem}")
            failed = True

    # Word for word
    (reference_name, reference, reference_starts, _), (other_name, other, _, _) = runs
    if len(reference) != len(other):
        print(f"word counts differ: {reference_name} {len(reference)}, {other_name} {len(other)}")
        failed = True
    differences = [number for number, (left, right) in enumerate(zip(reference, other), 1)
                   if left != right]
    if differences:
        first = differences[0]
        print(f"{len(differences)} of {min(len(reference), len(other))} words differ, "
              f"the first is word {first} ({locate(first, reference_starts)})")
        print(f"  {reference_name:<10} {reference[first - 1]}")
        print(f"  {other_name:<10} {other[first - 1]}")
        failed = True
    elif reference and other:
        print(f"{min(len(reference), len(other))} words compared, none differs")

    print("FAIL sky130 stream" if failed else "PASS sky130 stream")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
