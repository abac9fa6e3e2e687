#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_compare.py    Registers whose next state differs between two netlists
# -----------------------------------------------------------------------------
"""Usage: eco_compare.py GOLDEN CANDIDATE OUT [--threads N] [--budget S]
                         [--start NETLIST] [--expect LIST] [--within LIST]

Both netlists are compared register by register with eqcheck, registers
paired by name alone. Registers that only one of them holds are cut: each is
removed and its outputs become inputs of both designs, so that every register
that reads one of them differs. OUT receives changed.txt with one line per
register, and the report of each run.

--start      every changed or removed register must stand in this netlist
--expect     the list must equal this one (a changed.txt of another compare,
             where lines starting with # are comments)
--within     every line of the list must stand in this one; lines of it that
             the compare did not show are printed
"""

import argparse
import json
import os
import re
import subprocess
import sys

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBS = [
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib",
]
OUTPUT_PINS = {"Q", "Q_N"}
REPORTED = 100000
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"FAIL eco compare: {message}")
    sys.exit(1)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def listed(path):
    """Lines of a list, without blank lines and comments"""
    lines = (line.strip() for line in open(path))
    return [line for line in lines if line and not line.startswith("#")]


def register_names(text):
    """Instance names of flip-flops, as the compare prints them"""
    names = set()
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        if "df" in cell:
            names.add(plain(name))
    return names


def cut(text, registers, ports):
    """Remove the given registers and drive their outputs from new inputs"""
    found = set()
    assigns = []

    def replace(match):
        name = plain(match.group(2))
        if name not in registers:
            return match.group(0)
        found.add(name)
        for pin, net in PIN.findall(match.group(3)):
            if pin in OUTPUT_PINS:
                port = ports[(name, pin)]
                assigns.append(f"  assign {net.strip()} = {port};")
        return ""

    text = INSTANCE.sub(replace, text)
    missing = registers - found
    if missing:
        fail(f"registers not found for the cut: {sorted(missing)}")
    return add_ports(text, sorted(set(ports.values())), assigns)


def add_ports(text, names, assigns):
    head_end = text.index(");", text.index("module tfa"))
    head = text[:head_end].rstrip()
    lines = "".join(f"\n  input {name};" for name in names)
    body = text[head_end + 2:]
    body_end = body.rindex("endmodule")
    body = body[:body_end] + "\n".join(assigns) + "\n" + body[body_end:]
    return head + "".join(f", {name}" for name in names) + ");" + lines + body


def run_compare(folder, golden, candidate, threads, budget):
    os.makedirs(f"{folder}/in", exist_ok=True)
    for name in ("report.json", "equiv.log", "run.log"):
        if os.path.exists(f"{folder}/{name}"):
            os.remove(f"{folder}/{name}")
    with open(f"{folder}/in/golden.v", "w") as handle:
        handle.write(golden)
    with open(f"{folder}/in/candidate.v", "w") as handle:
        handle.write(candidate)
    libs = ", ".join(f"'{lib}'" for lib in LIBS)

    # The default search pairs registers by behaviour where names do not, and
    # names only the differences that its diagnosis finds after the first one,
    # which on the routed netlists of change 1 left out ring_out_data[0]. The
    # sweep of search: points decides every point under the pairs of names.
    job = f"""input_paths: [in/golden.v, in/candidate.v]
verilog_design1_top: tfa
verilog_design2_top: tfa
liberty_files: [{libs}]
registers: paired
search: points
max_reported_differences: {REPORTED}
clock: [clk_core, clk_link, clk_ring]
control_rule: off
constants: {{scan_en: 0, test_mode: 0}}
threads: {threads}
budget_wall_s: {budget}
report_json: report.json
log_file: equiv.log
"""
    with open(f"{folder}/job.yaml", "w") as handle:
        handle.write(job)
    with open(f"{folder}/run.log", "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=folder,
                                 stdout=log, stderr=subprocess.STDOUT)
    try:
        report = json.load(open(f"{folder}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"no report in {folder}: {error}")
    if report.get("exit_code") != status:
        fail(f"{folder}: exit {status} but the report gives {report.get('exit_code')}")
    if status == 0:
        if report.get("verdict") != "EQUIVALENT":
            fail(f"{folder}: exit 0 but the verdict is {report.get('verdict')}")
        return {"unmatched": [], "differs": []}
    if status != 2:
        fail(f"{folder}: exit {status}: {report.get('why')}")
    diagnosis = report.get("diagnosis")
    if diagnosis is None:
        fail(f"{folder}: the report has no diagnosis")
    if diagnosis.get("undecided") or diagnosis.get("open"):
        fail(f"{folder}: compare points left undecided: {report.get('why')}")
    if diagnosis.get("failing_found", 0) > len(diagnosis.get("failing", [])):
        fail(f"{folder}: the list of failing points was cut short")

    # Exit 2 is an answer here only when its reasons are the registers
    # without partner or the points that differ under names
    differs = []
    for reason in report.get("reasons", []):
        code = reason.get("code")
        objects = reason.get("objects", [])
        if code == "unmatched-registers":
            continue
        if code != "points-left":
            fail(f"{folder}: no answer ({code}): {report.get('why')}")
        if reason.get("objects_count") != len(objects):
            fail(f"{folder}: {reason.get('objects_count')} points differ, {len(objects)} named")
        for item in objects:
            kind, _, point = item.partition(" ")
            if kind != "differs" or not point:
                fail(f"{folder}: a point that is not shown to differ: {item}")
            differs.append(point)
    if not report.get("reasons"):
        fail(f"{folder}: exit 2 without a reason: {report.get('why')}")
    return {"unmatched": diagnosis.get("unmatched", []), "differs": differs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--start")
    parser.add_argument("--expect")
    parser.add_argument("--within")
    args = parser.parse_args()

    out = os.path.realpath(args.out)
    os.makedirs(out, exist_ok=True)
    golden = open(args.golden).read()
    candidate = open(args.candidate).read()

    # First pass: which registers have no partner
    result = run_compare(f"{out}/pair", golden, candidate, args.threads, args.budget)
    unmatched = result["unmatched"]
    added = sorted(u["register"] for u in unmatched if u["design"] == "candidate")
    removed = sorted(u["register"] for u in unmatched if u["design"] == "golden")

    # Second pass: new and removed registers cut into inputs
    ports = {}
    for design, names in (("candidate", added), ("golden", removed)):
        for name in names:
            for pin in sorted(OUTPUT_PINS):
                ports[(name, pin)] = f"eco_cut_{len(ports)}"
    golden_ports = {key: value for key, value in ports.items() if key[0] in removed}
    candidate_ports = {key: value for key, value in ports.items() if key[0] in added}
    golden_cut = cut(golden, set(removed), golden_ports)
    candidate_cut = cut(candidate, set(added), candidate_ports)
    golden_cut = add_ports(golden_cut, sorted(set(candidate_ports.values())), [])
    candidate_cut = add_ports(candidate_cut, sorted(set(golden_ports.values())), [])
    result = run_compare(f"{out}/cut", golden_cut, candidate_cut, args.threads, args.budget)
    if result["unmatched"]:
        fail(f"registers still without partner: {result['unmatched']}")

    changed = set()
    outputs = set()
    for point in result["differs"]:
        register, _, pin = point.partition(":")
        if pin:
            changed.add(f"{register} {pin}")
        else:
            outputs.add(register)

    lines = [f"added {name}" for name in added]
    lines += [f"removed {name}" for name in removed]
    lines += [f"changed {name}" for name in sorted(changed)]
    lines += [f"output {name}" for name in sorted(outputs)]
    with open(f"{out}/changed.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    problems = []
    if args.start:
        present = register_names(open(args.start).read())
        for name in sorted(name.split()[0] for name in changed) + removed:
            if name not in present:
                problems.append(f"changed register {name} is not in {args.start}")
    if args.expect:
        expected = listed(args.expect)
        if sorted(expected) != sorted(lines):
            for line in sorted(set(expected) - set(lines)):
                problems.append(f"expected but not found: {line}")
            for line in sorted(set(lines) - set(expected)):
                problems.append(f"found but not expected: {line}")
    if args.within:
        allowed = listed(args.within)
        if not allowed:
            problems.append(f"{args.within} lists nothing")
        for line in sorted(set(lines) - set(allowed)):
            problems.append(f"not in {args.within}: {line}")
        for line in sorted(set(allowed) - set(lines)):
            print(f"  listed but not shown: {line}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} problems")
    print(f"PASS eco compare: {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} changed registers, {len(outputs)} outputs")


if __name__ == "__main__":
    main()
