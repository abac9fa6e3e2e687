#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_compare.py    Registers whose next state differs between two netlists
# -----------------------------------------------------------------------------
"""Usage: eco_compare.py GOLDEN CANDIDATE OUT [--threads N] [--start NETLIST]
                         [--expect LIST]

Both netlists are compared register by register with eqcheck. Registers that
only one of them holds are cut: each is removed and its outputs become inputs
of both designs, so that every register that reads one of them differs. OUT
receives changed.txt with one line per register, and the report of each run.

--start      every changed or removed register must stand in this netlist
--expect     the list must equal this one (a changed.txt of another compare)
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
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"FAIL eco compare: {message}")
    sys.exit(1)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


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
    with open(f"{folder}/in/golden.v", "w") as handle:
        handle.write(golden)
    with open(f"{folder}/in/candidate.v", "w") as handle:
        handle.write(candidate)
    libs = ", ".join(f"'{lib}'" for lib in LIBS)
    job = f"""input_paths: [in/golden.v, in/candidate.v]
verilog_design1_top: tfa
verilog_design2_top: tfa
liberty_files: [{libs}]
registers: paired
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
    if "diagnosis" not in report or "comparison" not in report:
        fail(f"{folder}: the report has no diagnosis or comparison")
    return status, report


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
    status, report = run_compare(f"{out}/pair", golden, candidate, args.threads, args.budget)
    unmatched = report["diagnosis"].get("unmatched", [])
    added = sorted(u["register"] for u in unmatched if u["design"] == "candidate")
    removed = sorted(u["register"] for u in unmatched if u["design"] == "golden")
    if status not in (0, 1, 2):
        fail(f"the first compare ended with exit {status} ({report.get('why')})")
    if status == 2 and not unmatched:
        fail(f"the first compare gave no answer: {report.get('why')}")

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
    status, report = run_compare(f"{out}/cut", golden_cut, candidate_cut, args.threads, args.budget)
    diagnosis = report["diagnosis"]
    if status == 2 or diagnosis.get("undecided") or diagnosis.get("open"):
        fail(f"the compare of the cut designs gave no full answer: {report.get('why')}")
    if status not in (0, 1):
        fail(f"the compare of the cut designs ended with exit {status}")
    if report["comparison"].get("differences_truncated"):
        fail("the list of differences was cut short")
    if diagnosis.get("unmatched"):
        fail(f"registers still without partner: {diagnosis['unmatched']}")

    changed = set()
    outputs = set()
    for item in diagnosis.get("failing", []):
        point = item.get("candidate") or item.get("golden") or ""
        if not point:
            fail(f"a failing point without a name: {item}")
        register, _, pin = point.partition(":")
        if pin:
            changed.add(f"{register} {pin}")
        else:
            outputs.add(register)
    if status == 1 and not changed and not outputs:
        fail("the compare found a difference but named no point")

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
        expected = [line.strip() for line in open(args.expect) if line.strip()]
        if sorted(expected) != sorted(lines):
            for line in sorted(set(expected) - set(lines)):
                problems.append(f"expected but not found: {line}")
            for line in sorted(set(lines) - set(expected)):
                problems.append(f"found but not expected: {line}")
    if args.within:
        allowed = [line.strip() for line in open(args.within) if line.strip()]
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
