#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py    Power, cell classes, repair buffers and tie cells
# ---------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ===========================================================================
# Cell classes
# ===========================================================================

# Masters by kind, first match wins
MASTER_KINDS = (
    ("fill", r"^sg13g2_fill_"),
    ("decap", r"^sg13g2_decap_"),
    ("antenna", r"^sg13g2_antenna"),
    ("tie", r"^sg13g2_tie(hi|lo)$"),
    ("flip-flop", r"^sg13g2_s?df"),
    ("clock gate", r"^sg13g2_s?lgcp_"),
    ("buffer", r"^sg13g2_(buf|inv|dlygate)"),
)

CLASSES = ("flip-flops", "clock gates", "clock tree", "logic", "repair buffers",
           "ties", "antenna", "SRAM macros", "decap", "fill")
LOGIC_CELLS = ("flip-flops", "clock gates", "clock tree", "logic", "repair buffers",
               "ties", "antenna")

# Dynamic power by group; leakage of every cell is a group of its own
GROUPS = (
    ("Clock network and clock gates", ("clock tree", "clock gates")),
    ("Registers (flip-flops)", ("flip-flops",)),
    ("Combinational logic", ("logic", "repair buffers", "ties", "antenna", "decap", "fill")),
    ("SRAM macros", ("SRAM macros",)),
)

# Instance names that the repair commands of the flow give their buffers,
# by the cause that each command repairs. Layout buffers named otherwise
# count as "other".
PREFIX_CAUSES = {
    "fanout": "fanout",
    "load_slew": "slew",
    "max_cap": "capacitance",
    "wire": "long wire",
    "max_length": "long wire",
    "rebuffer": "setup",
    "split": "setup",
    "hold": "hold",
    "input": "port buffers",
    "output": "port buffers",
    "scan_en_buffer": "scan enable tree",
    "eco": "ECO patch",
}
DESIGN_REPAIR_PREFIXES = ("fanout", "load_slew", "max_cap", "wire", "max_length")

# Timing-driven global placement rebuilds the buffer trees of synthesis with
# its own repair, whose buffers carry the setup repair's name
STAGE_CAUSES = {("place", "rebuffer"): "placement buffering"}

CAUSES = ("fanout", "slew", "capacitance", "long wire", "setup", "hold", "placement buffering",
          "port buffers", "scan enable tree", "ECO patch", "other")

# Layout cells of buffer masters that restructured logic, not buffering
RESTRUCTURE_PREFIXES = ("remap",)

FANOUT_BINS = ((1, 1), (2, 2), (3, 4), (5, 8), (9, 10**9))
TREE_BINS = ((1, 8), (9, 32), (33, 128), (129, 512), (513, 10**9))

POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
CLOCK_PIN_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_pin_w")

# Tolerances of the checks
TOTAL_MW = 0.005
AREA_UM2 = 0.5
CLOCK_PIN_SHARE = 0.001
ROW_SHARE = 1e-6


def master_kind(master):
    for kind, pattern in MASTER_KINDS:
        if re.match(pattern, master):
            return kind
    return "logic"


def prefix(name):
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return match.group(0) if match else ""


def number(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else -1


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else None


def plain(name):
    return name.replace("\\", "")


def span(bins, value):
    for low, high in bins:
        if low <= value <= high:
            return (low, high)
    return bins[-1]


def span_label(bins, key):
    low, high = key
    if high >= 10**9:
        return f"{low} or more"
    return f"{low}" if low == high else f"{low} to {high}"


# ===========================================================================
# Inputs
# ===========================================================================

def read_lef(paths):
    """Size, class and pin directions of each master."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = dict(area=float(size.group(1)) * float(size.group(2)),
                                 block=kind is not None and kind.group(1) == "BLOCK", pins=pins)
    return masters


def read_components(path):
    """Instance names and masters of a DEF, names without escapes."""
    components = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[plain(match.group(1))] = match.group(2)
    if not components:
        raise ValueError(f"{path}: no COMPONENTS")
    return components


def read_def(path):
    """Components, ports with their directions, and every net's pins and use."""
    components = read_components(path)
    ports = {}
    nets = {}
    section = None
    header = None
    name = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def close():
        head = header.split(" + ")[0]
        use = re.search(r"\+\s+USE\s+(\w+)", header)
        nets[name] = dict(pins=[(plain(a), b) for a, b in connection.findall(head)],
                          use=use.group(1) if use else "SIGNAL")

    with open(path) as source:
        collecting = False
        for line in source:
            text = line.strip()
            if text.startswith("PINS"):
                section = "pins"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END PINS"):
                section = None
            elif text.startswith("END NETS"):
                if header is not None:
                    close()
                break
            elif section == "pins" and text.startswith("- "):
                direction = re.search(r"DIRECTION\s+(\w+)", text)
                ports[plain(text.split()[1])] = direction.group(1) if direction else "INPUT"
            elif section == "nets" and text.startswith("- "):
                if header is not None:
                    close()
                name = plain(text.split()[1])
                header = text
                collecting = True
            elif section == "nets" and collecting:
                if text.startswith("(") or text.startswith("+ USE"):
                    header += " " + text
                else:
                    collecting = False
    if not nets:
        raise ValueError(f"{path}: no NETS")
    return components, ports, nets


def read_table(path, columns):
    with open(path) as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, [])
        missing = [column for column in columns if column not in header]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in columns]
        rows = {}
        for row in reader:
            values = [row[i] if i < len(row) else "" for i in index]
            rows[plain(values[0])] = [values[1]] + [float(value) for value in values[2:]]
    return rows


def read_stage_log(path):
    """Counts of the layout tool's stage logs, by stage, step and command."""
    counts = defaultdict(dict)
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            key = (row["stage"], int(row["step"]), row["command"])
            counts[key][row["item"]] = float(row["count"])
    return counts


# ===========================================================================
# Report
# ===========================================================================

class Report:
    def __init__(self):
        self.lines = []
        self.results = []

    def text(self, line=""):
        self.lines.append(line)

    def title(self, text):
        self.text()
        self.text(text)
        self.text("=" * len(text))
        self.text()

    def table(self, header, rows, widths=None):
        widths = widths or [max(len(str(row[i])) for row in [header] + rows)
                            for i in range(len(header))]
        rule = "  ".join("-" * width for width in widths)
        numeric = [column > 0 and all(re.match(r"^[-+]?[\d,.]*%?$", str(row[column]))
                                      for row in rows if column < len(row))
                   for column in range(len(header))]
        self.text(rule)
        for index, row in enumerate([header] + rows):
            if index > 0 and str(row[0]).startswith("Sum"):
                self.text(rule)
            cells = [str(cell).rjust(width) if numeric[column] else str(cell).ljust(width)
                     for column, (cell, width) in enumerate(zip(row, widths))]
            self.text("  ".join(cells).rstrip())
            if index == 0:
                self.text(rule)
        self.text(rule)

    def check(self, name, passed, detail):
        self.results.append((name, passed, detail))

    def write(self, path):
        self.title("Checks")
        for name, passed, detail in self.results:
            self.text(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed = sum(1 for _, passed, _ in self.results if not passed)
        verdict = "FAIL" if failed else "PASS"
        self.text()
        self.text(f"POWER BREAKDOWN {verdict}: {len(self.results) - failed} of "
                  f"{len(self.results)} checks passed")
        Path(path).write_text("\n".join(self.lines) + "\n")
        return failed == 0


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


# ===========================================================================
# Analysis
# ===========================================================================

def classify(components, masters, nets, synthesized):
    """Class of every instance. Buffers that drive clock nets are the tree."""
    clock_drivers = set()
    for net in nets.values():
        if net["use"] != "CLOCK":
            continue
        for inst, pin in net["pins"]:
            master = components.get(inst)
            if master and masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                clock_drivers.add(inst)

    classes = {}
    for inst, master in components.items():
        kind = master_kind(master)
        if master not in masters or masters[master]["block"]:
            classes[inst] = "SRAM macros"
        elif kind == "flip-flop":
            classes[inst] = "flip-flops"
        elif kind == "clock gate":
            classes[inst] = "clock gates"
        elif kind in ("fill", "decap", "antenna"):
            classes[inst] = kind
        elif kind == "tie":
            classes[inst] = "ties"
        elif kind == "buffer" and inst in clock_drivers:
            classes[inst] = "clock tree"
        elif kind == "buffer" and inst not in synthesized \
                and prefix(inst) not in RESTRUCTURE_PREFIXES:
            classes[inst] = "repair buffers"
        else:
            classes[inst] = "logic"
    return classes


def connectivity(components, masters, ports, nets):
    """Sinks of every instance's outputs, and the driver of every net."""
    sinks = defaultdict(list)
    drivers = {}
    inputs = defaultdict(list)
    for name, net in nets.items():
        outputs = []
        loads = []
        for inst, pin in net["pins"]:
            if inst == "PIN":
                (outputs if ports.get(pin) == "INPUT" else loads).append(("port", pin))
                continue
            direction = masters.get(components.get(inst), {}).get("pins", {}).get(pin, "INPUT")
            (outputs if direction == "OUTPUT" else loads).append((inst, pin))
        for driver, _ in outputs:
            if driver != "port":
                sinks[driver].extend(loads)
        if outputs:
            drivers[name] = outputs[0]
        for load, pin in loads:
            if load != "port":
                inputs[load].append((name, pin))
    return sinks, drivers, inputs


def unit_shares(components, classes, sinks):
    """Share of each unit in every instance. A cell without a unit name passes
    its power to the sinks of its outputs in equal parts, through other such
    cells, until it reaches cells with a unit name or output ports."""
    shares = {}
    for inst in components:
        unit = unit_of(inst)
        if unit:
            shares[inst] = {unit: 1.0}
        elif classes[inst] in ("decap", "fill", "antenna"):
            shares[inst] = {"(decap, fill, antenna)": 1.0}

    for start in components:
        if start in shares:
            continue
        stack = [start]
        active = set()
        while stack:
            inst = stack[-1]
            if inst in shares:
                stack.pop()
                continue
            loads = sinks.get(inst, [])
            waiting = [load for load, _ in loads
                       if load != "port" and load not in shares and load not in active]
            if waiting and inst not in active:
                active.add(inst)
                stack.extend(waiting)
                continue
            total = defaultdict(float)
            for load, _ in loads:
                if load == "port":
                    part = {"(output ports)": 1.0}
                else:
                    part = shares.get(load, {"(loop)": 1.0})
                for unit, value in part.items():
                    total[unit] += value / len(loads)
            shares[inst] = dict(total) if loads else {"(no load)": 1.0}
            active.discard(inst)
            stack.pop()
    return shares


def tree_of(inst, classes, sinks, drivers, inputs):
    """Sinks beyond the repair buffers of the buffer tree that holds a repair
    buffer."""
    seen = set()
    while True:
        nets_in = [net for net, pin in inputs.get(inst, [])]
        if not nets_in:
            break
        driver = drivers.get(nets_in[0], ("port", ""))[0]
        if driver == "port" or classes.get(driver) != "repair buffers" or driver in seen:
            break
        seen.add(driver)
        inst = driver
    count = 0
    stack = [inst]
    visited = set()
    while stack:
        node = stack.pop()
        if node in visited:
            continue
        visited.add(node)
        for load, _ in sinks.get(node, []):
            if load != "port" and classes.get(load) == "repair buffers":
                stack.append(load)
            else:
                count += 1
    return count


def tie_class(load, pin, classes):
    if load == "port":
        return "output ports"
    kind = classes.get(load)
    if kind == "flip-flops":
        if pin in ("RESET_B", "SET_B"):
            return "reset or set of flip-flops"
        if pin in ("SCD", "SCE", "SI", "SE"):
            return "scan pins of flip-flops"
        return "data pins of flip-flops"
    if kind == "SRAM macros":
        stem = re.sub(r"\[\d+\]$", "", pin)
        if "BIST" in stem:
            return "SRAM BIST pins"
        if "DLY" in stem:
            return "SRAM delay select"
        if re.search(r"_BM$", stem):
            return "SRAM bit mask"
        return f"SRAM {stem}"
    if kind == "clock gates":
        return "clock gate pins"
    return "logic inputs"


# ===========================================================================
# Sections
# ===========================================================================

def power_by_group(report, power, classes, total, signoff):
    report.title("1. Power by group")
    report.text("Dynamic power (internal and switching) of each group of cell")
    report.text("classes, and the leakage of every cell as a group of its own (mW).")
    report.text()
    rows = []
    group_sum = 0.0
    for label, members in GROUPS:
        internal = sum(power[i][1] for i in power if classes[i] in members)
        switching = sum(power[i][2] for i in power if classes[i] in members)
        cells = sum(1 for i in power if classes[i] in members
                    and classes[i] not in ("decap", "fill"))
        group_sum += internal + switching
        rows.append([label, cells, mw(internal), mw(switching), mw(internal + switching),
                     share(internal + switching, total)])
    leakage = sum(values[3] for values in power.values())
    group_sum += leakage
    rows.append(["Leakage, every cell", len(power), "", "", mw(leakage), share(leakage, total)])
    rows.append(["Sum", "", "", "", mw(group_sum), share(group_sum, total)])
    report.table(["Group", "Cells", "Internal", "Switching", "Power", "Share"], rows)
    report.text()
    report.text("Combinational logic holds the synthesized gates, the repair buffers,")
    report.text("the tie cells and the antenna diodes. Decap and fill cells have")
    report.text("leakage only.")
    report.check("groups", abs(group_sum - total) <= ROW_SHARE * total,
                 f"the groups add up to {mw(group_sum)} mW of {mw(total)} mW")

    # The sign-off command's own groups, each with its leakage
    report.text()
    report.text("The same cells against the groups of the sign-off command's report,")
    report.text("which hold their own leakage (mW).")
    report.text()
    pairs = (("clock_power_mw", ("clock tree", "clock gates")),
             ("sequential_power_mw", ("flip-flops",)),
             ("combinational_power_mw", ("logic", "repair buffers", "ties", "antenna", "decap",
                                         "fill")),
             ("macro_power_mw", ("SRAM macros",)))
    rows = []
    for key, members in pairs:
        ours = sum(power[i][4] for i in power if classes[i] in members)
        theirs = signoff.get(key)
        rows.append([key, mw(ours), f"{theirs:.3f}" if theirs is not None else "-"])
    report.table(["Sign-off figure", "Classes", "Sign-off"], rows)


def register_split(report, power, classes, clock_pins):
    report.title("2. Register power by pin")
    if clock_pins is None:
        report.text("Not computed: no table of the flip-flops' clock-pin power was given.")
        return
    flops = [i for i in power if classes[i] == "flip-flops"]
    internal = sum(power[i][1] for i in flops)
    switching = sum(power[i][2] for i in flops)
    leakage = sum(power[i][3] for i in flops)
    missing = [i for i in flops if i not in clock_pins]
    clock = sum(clock_pins[i][4] for i in flops if i in clock_pins)
    theirs = sum(clock_pins[i][1] for i in flops if i in clock_pins)
    report.text("Internal power of the flip-flops split by the pin whose transitions")
    report.text("cost it, from the timer's power analysis on the sign-off run's netlist,")
    report.text("parasitics and activity (mW).")
    report.text()
    rows = [["Clock pin (CLK)", mw(clock), share(clock, internal + switching + leakage)],
            ["Data, scan, reset pins and Q, internal", mw(internal - clock),
             share(internal - clock, internal + switching + leakage)],
            ["Q nets, switching", mw(switching), share(switching, internal + switching + leakage)],
            ["Leakage", mw(leakage), share(leakage, internal + switching + leakage)],
            ["Sum", mw(internal + switching + leakage), "100.0%"]]
    report.table(["Part", "Power", "Share"], rows)
    matched = not missing and abs(theirs - internal) <= CLOCK_PIN_SHARE * internal
    report.check("clock pins", matched,
                 f"{len(flops) - len(missing)} of {len(flops)} flip-flops, internal power "
                 f"{mw(theirs)} mW against {mw(internal)} mW of the table")


def power_by_unit(report, power, classes, shares, clock_pins, total):
    report.title("3. Power by unit")
    report.text("Power of each unit by instance name. A cell without a unit name (tree")
    report.text("and repair buffers, most synthesized gates) passes its power to the")
    report.text("sinks of its output net in equal parts, through other such cells, until")
    report.text("it reaches cells with a unit name; clock tree power thus follows the")
    report.text("clock pins of each unit. Columns are dynamic power but for leakage (mW).")
    report.text()
    columns = ("cells", "registers", "clock pins", "clock", "logic", "sram", "leakage", "total")
    units = defaultdict(lambda: dict.fromkeys(columns, 0.0))
    for inst, values in power.items():
        kind = classes[inst]
        dynamic = values[1] + values[2]
        for unit, part in shares[inst].items():
            row = units[unit]
            if kind not in ("decap", "fill"):
                row["cells"] += part
            if kind == "flip-flops":
                row["registers"] += part * dynamic
                if clock_pins is not None and inst in clock_pins:
                    row["clock pins"] += part * clock_pins[inst][4]
            elif kind in ("clock tree", "clock gates"):
                row["clock"] += part * dynamic
            elif kind == "SRAM macros":
                row["sram"] += part * dynamic
            else:
                row["logic"] += part * dynamic
            row["leakage"] += part * values[3]
            row["total"] += part * values[4]

    def order(name):
        return (name.startswith("("), [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)])

    rows = []
    for unit in sorted(units, key=order):
        row = units[unit]
        rows.append([unit, f"{row['cells']:.0f}", mw(row["registers"]),
                     mw(row["clock pins"]) if clock_pins is not None else "-",
                     mw(row["clock"]), mw(row["logic"]), mw(row["sram"]), mw(row["leakage"]),
                     mw(row["total"]), share(row["total"], total)])
    unit_sum = sum(row["total"] for row in units.values())
    rows.append(["Sum", f"{sum(row['cells'] for row in units.values()):.0f}",
                 mw(sum(row["registers"] for row in units.values())),
                 mw(sum(row["clock pins"] for row in units.values())) if clock_pins is not None
                 else "-",
                 mw(sum(row["clock"] for row in units.values())),
                 mw(sum(row["logic"] for row in units.values())),
                 mw(sum(row["sram"] for row in units.values())),
                 mw(sum(row["leakage"] for row in units.values())), mw(unit_sum),
                 share(unit_sum, total)])
    report.table(["Unit", "Cells", "Registers", "of it CLK", "Clock", "Logic", "SRAM",
                  "Leakage", "Total", "Share"], rows)
    report.text()
    report.text("Registers: flip-flops, of which CLK is their clock-pin internal power.")
    report.text("Clock: clock gates and the unit's share of the tree. Logic: synthesized")
    report.text("gates, repair buffers and ties.")
    report.check("units", abs(unit_sum - total) <= ROW_SHARE * total,
                 f"the units add up to {mw(unit_sum)} mW of {mw(total)} mW")


def cells_by_class(report, components, masters, power, classes, signoff):
    report.title("4. Cells by class")
    report.text("Cells, area (from the LEF sizes) and power of each class (mW).")
    report.text()
    rows = []
    count_sum = area_sum = 0
    for kind in CLASSES:
        members = [i for i in components if classes[i] == kind]
        area = sum(masters[components[i]]["area"] for i in members if components[i] in masters)
        values = [sum(power[i][k] for i in members if i in power) for k in (1, 2, 3, 4)]
        rows.append([kind, len(members), f"{area:,.0f}"] + [mw(v) for v in values])
        if kind in LOGIC_CELLS:
            count_sum += len(members)
            area_sum += area
        if kind == "antenna":
            rows.append(["Sum, standard cells without decap and fill", count_sum,
                         f"{area_sum:,.3f}", "", "", "", ""])
    report.table(["Class", "Cells", "Area um2", "Internal", "Switching", "Leakage", "Total"], rows)
    report.text()
    report.text("Clock tree: buffers and inverters that drive clock nets. Repair")
    report.text("buffers: buffers, inverters and delay cells that the layout added")
    report.text("outside the clock tree. Logic: synthesized gates, buffers and")
    report.text("inverters kept from synthesis, and gates that timing repair rebuilt.")
    area_ok = "cell_area_um2" in signoff and abs(area_sum - signoff["cell_area_um2"]) <= AREA_UM2
    report.check("area", area_ok,
                 f"{area_sum:,.3f} um2 of standard cells without decap and fill, sign-off "
                 f"{signoff.get('cell_area_um2', float('nan')):,.3f} um2")
    count_ok = signoff.get("placed_cells") == count_sum
    report.check("cells", count_ok,
                 f"{count_sum} standard cells without decap and fill, sign-off "
                 f"{signoff.get('placed_cells', 'none')}")


def synthesis_to_layout(report, components, synthesized_masters, classes):
    report.title("5. Cells from synthesis to the final layout")
    report.text("Standard cells of the synthesized netlist and of the final layout, by")
    report.text("the kind of their master (decap and fill left out).")
    report.text()

    def kind_of(inst, master, final):
        kind = master_kind(master)
        if final and classes.get(inst) == "clock tree":
            return "clock tree buffers"
        return {"buffer": "buffers and inverters", "flip-flop": "flip-flops",
                "clock gate": "clock gates", "tie": "ties", "antenna": "antenna diodes"
                }.get(kind, "other logic")

    kinds = ("flip-flops", "clock gates", "clock tree buffers", "buffers and inverters", "ties",
             "antenna diodes", "other logic")
    before = Counter(kind_of(i, m, False) for i, m in synthesized_masters.items()
                     if m.startswith("sg13g2_"))
    after = Counter(kind_of(i, m, True) for i, m in components.items()
                    if classes[i] in LOGIC_CELLS)
    removed = Counter(kind_of(i, m, False) for i, m in synthesized_masters.items()
                      if m.startswith("sg13g2_") and i not in components)
    rows = []
    for kind in kinds:
        kept = before[kind] - removed[kind]
        rows.append([kind, before[kind], removed[kind], after[kind] - kept, after[kind],
                     f"{after[kind] - before[kind]:+d}"])
    rows.append(["Sum", sum(before.values()), sum(removed.values()),
                 sum(after.values()) - sum(before.values()) + sum(removed.values()),
                 sum(after.values()), f"{sum(after.values()) - sum(before.values()):+d}"])
    report.table(["Kind", "Synthesized", "Removed", "Added", "Final", "Change"], rows)
    report.text()
    report.text("A synthesized cell counts as kept where the final layout holds its")
    report.text("name, whatever size the repair gave it; a flip-flop stays one when it")
    report.text("is swapped for its scan twin.")


def repair_buffers(report, components, classes, stages, stage_log, sinks, drivers, inputs):
    report.title("6. Repair buffers by cause")
    first = {}
    for stage, names in stages:
        for inst in names:
            first.setdefault(inst, stage)
    stage_names = [stage for stage, _ in stages] + ["after route"]

    # The design repair of a stage numbers its buffers before the setup
    # repair of the same stage, which may take the same names
    design_counts = defaultdict(float)
    setup_counts = defaultdict(float)
    for (stage, _, command), items in (stage_log or {}).items():
        if command == "repair_design":
            design_counts[stage] += items.get("buffers_inserted", 0)
        if command == "repair_timing_setup":
            setup_counts[stage] += items.get("buffers_inserted", 0)
    late_setup = set()
    for stage in stage_names:
        family = sorted((number(i), i) for i in components
                        if classes[i] == "repair buffers" and first.get(i, "after route") == stage
                        and prefix(i) in DESIGN_REPAIR_PREFIXES)
        if stage in design_counts and setup_counts.get(stage):
            limit = int(design_counts[stage])
            late_setup.update(i for _, i in family[limit:])

    causes = {}
    for inst in components:
        if classes[inst] != "repair buffers":
            continue
        stage = first.get(inst, "after route")
        name = prefix(inst)
        cause = STAGE_CAUSES.get((stage, name), PREFIX_CAUSES.get(name, "other"))
        if inst in late_setup:
            cause = "setup"
        causes[inst] = (cause, stage, name)

    report.text("Buffers, inverters and delay cells that the layout added outside the")
    report.text("clock tree, counted in the final layout by the stage whose DEF first")
    report.text("holds them and by the cause that the name of the repair command gives.")
    report.text()
    table = defaultdict(Counter)
    for cause, stage, _ in causes.values():
        table[cause][stage] += 1
    rows = []
    for cause in CAUSES:
        if cause not in table:
            rows.append([cause] + ["0"] * (len(stage_names) + 1))
            continue
        rows.append([cause] + [table[cause][s] for s in stage_names]
                    + [sum(table[cause].values())])
    others = sorted({name for cause, _, name in causes.values() if cause == "other"})
    rows.append(["Sum"] + [sum(table[c][s] for c in table) for s in stage_names]
                + [len(causes)])
    report.table(["Cause"] + stage_names + ["Final"], rows)
    report.text()
    if others:
        report.text(f"Other: names {', '.join(others)}.")
    report.text(f"Setup at a stage whose design repair also ran: {len(late_setup)} buffers")
    report.text("named as the design repair names its own, numbered after the count of")
    report.text("buffers that the design repair reported in that stage's log.")

    # Clock tree by stage
    clock = Counter(first.get(i, "after route") for i in components if classes[i] == "clock tree")
    report.text()
    report.text("Clock tree buffers by stage: " + ", ".join(
        f"{s} {clock[s]}" for s in stage_names if clock[s]) + f"; final {sum(clock.values())}.")

    # Counts of the stage logs
    if stage_log:
        report.text()
        report.text("Counts of the layout stage logs, in the order of the commands. They")
        report.text("include buffers that a later command removed again.")
        report.text()
        rows = []
        for (stage, step, command), items in sorted(stage_log.items(),
                                                    key=lambda entry: (stage_order(entry[0][0]),
                                                                       entry[0][1])):
            for item, value in items.items():
                rows.append([stage, command, item, f"{value:g}"])
        report.table(["Stage", "Command", "Item", "Count"], rows)

    # Loads of the design repair's buffers
    report.text()
    report.text("Buffers of the design repair (fanout, slew and capacitance) by the")
    report.text("first kind of load in this order that they drive.")
    report.text()
    kinds = ("SRAM pins", "reset pins", "scan pins", "flip-flop data", "output ports",
             "logic or buffers")
    loads = defaultdict(Counter)
    for inst, (cause, _, _) in causes.items():
        if cause not in ("fanout", "slew", "capacitance", "long wire"):
            continue
        found = set()
        for load, pin in sinks.get(inst, []):
            kind = classes.get(load)
            if load == "port":
                found.add("output ports")
            elif kind == "SRAM macros":
                found.add("SRAM pins")
            elif kind == "flip-flops" and pin in ("RESET_B", "SET_B"):
                found.add("reset pins")
            elif kind == "flip-flops" and pin in ("SCD", "SCE"):
                found.add("scan pins")
            elif kind == "flip-flops":
                found.add("flip-flop data")
            else:
                found.add("logic or buffers")
        loads[cause][next((k for k in kinds if k in found), "logic or buffers")] += 1
    rows = [[cause] + [loads[cause][k] for k in kinds] for cause in CAUSES if cause in loads]
    report.table(["Cause"] + list(kinds), rows)

    # Trees of the repair buffers
    report.text()
    report.text("Repair buffers by the number of sinks of the buffer tree they belong to")
    report.text("(the loads of the tree's root net beyond its repair buffers).")
    report.text()
    tree = {inst: tree_of(inst, classes, sinks, drivers, inputs) for inst in causes}
    bins = Counter((causes[i][0], span(TREE_BINS, tree[i])) for i in causes)
    rows = []
    for cause in CAUSES:
        if not any(bins[(cause, b)] for b in TREE_BINS):
            continue
        rows.append([cause] + [bins[(cause, b)] for b in TREE_BINS])
    report.table(["Cause"] + [span_label(TREE_BINS, b) for b in TREE_BINS], rows)
    return causes


def stage_order(stage):
    order = ("floorplan", "place", "cts", "route", "finish")
    return order.index(stage) if stage in order else len(order)


def tie_cells(report, components, classes, sinks):
    report.title("7. Tie cells by what they tie")
    ties = [i for i in components if classes[i] == "ties"]
    pins = Counter()
    by_class = defaultdict(Counter)
    fanout = Counter()
    for inst in ties:
        loads = sinks.get(inst, [])
        level = "high" if "tiehi" in components[inst] else "low"
        kinds = Counter(tie_class(load, pin, classes) for load, pin in loads)
        for kind, count in kinds.items():
            pins[(kind, level)] += count
        main = kinds.most_common(1)[0][0] if kinds else "no load"
        by_class[main][level] += 1
        group = "flip-flop reset" if main == "reset or set of flip-flops" \
            else "SRAM pins" if main.startswith("SRAM") else "other"
        fanout[(span(FANOUT_BINS, len(loads)), group)] += 1
    report.text("Tie cells by the class of pin that most of their loads are, with the")
    report.text("pins tied high and low.")
    report.text()
    rows = []
    for kind in sorted(by_class, key=lambda k: -sum(by_class[k].values())):
        rows.append([kind, by_class[kind]["high"], by_class[kind]["low"],
                     sum(by_class[kind].values()), pins[(kind, "high")], pins[(kind, "low")]])
    rows.append(["Sum", sum(c["high"] for c in by_class.values()),
                 sum(c["low"] for c in by_class.values()), len(ties),
                 sum(v for (k, l), v in pins.items() if l == "high"),
                 sum(v for (k, l), v in pins.items() if l == "low")])
    report.table(["Tied pins", "Tie high", "Tie low", "Ties", "Pins high", "Pins low"], rows)
    report.text()
    report.text("Tie cells by the number of pins each drives.")
    report.text()
    rows = []
    groups = ("flip-flop reset", "SRAM pins", "other")
    for key in FANOUT_BINS:
        counts = [fanout[(key, group)] for group in groups]
        rows.append([span_label(FANOUT_BINS, key)] + counts
                    + [sum(counts), share(sum(counts), len(ties))])
    report.table(["Loads"] + [f"Ties, {group}" for group in groups] + ["Ties", "Share"], rows)


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off power of every instance")
    parser.add_argument("--report", required=True, help="sign-off report.json of the run")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--synthesis", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF in flow order")
    parser.add_argument("--stage-log", help="counts of the layout stage logs")
    parser.add_argument("--clock-pins", help="clock-pin power of the flip-flops")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    report = Report()
    report.text("Power and cell breakdown of a final layout, written by")
    report.text("flow/power_breakdown.py (make power-breakdown) from:")
    report.text()
    for label, value in (("power", arguments.instances), ("figures", arguments.report),
                         ("layout", arguments.def_file), ("synthesis", arguments.synthesis),
                         ("stage logs", arguments.stage_log), ("clock pins", arguments.clock_pins)):
        if value:
            report.text(f"  {label:<12}{value}")
    for item in arguments.stage:
        report.text(f"  {'stage':<12}{item}")

    try:
        power = read_table(arguments.instances, POWER_COLUMNS)
        signoff = json.loads(Path(arguments.report).read_text()).get("figures", {})
        masters = read_lef(arguments.lef)
        components, ports, nets = read_def(arguments.def_file)
        synthesized_masters = {}
        pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(")
        with open(arguments.synthesis) as source:
            for line in source:
                match = pattern.match(line)
                if match:
                    synthesized_masters[plain(match.group(2))] = match.group(1)
        if not synthesized_masters:
            raise ValueError(f"{arguments.synthesis}: no cell instances")
        stages = [(item.split("=", 1)[0], set(read_components(item.split("=", 1)[1])))
                  for item in arguments.stage]
        stage_log = read_stage_log(arguments.stage_log) if arguments.stage_log else None
        clock_pins = read_table(arguments.clock_pins, CLOCK_PIN_COLUMNS) \
            if arguments.clock_pins else None
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        report.check("inputs", False, str(error))
        report.write(arguments.output)
        sys.exit(f"power_breakdown: {error}")

    # Table against itself, the layout and the run's total
    bad_rows = [i for i, v in power.items()
                if abs(v[1] + v[2] + v[3] - v[4]) > ROW_SHARE * abs(v[4]) + 1e-15]
    report.check("rows", not bad_rows,
                 f"{len(power) - len(bad_rows)} of {len(power)} rows hold internal + switching "
                 f"+ leakage = total" + (f", first exception {bad_rows[0]}" if bad_rows else ""))
    only_table = sorted(set(power) - set(components))
    only_layout = sorted(set(components) - set(power))
    report.check("instances", not only_table and not only_layout,
                 f"{len(power)} instances in the table, {len(components)} in the layout, "
                 f"{len(only_table)} only in the table, {len(only_layout)} only in the layout"
                 + (f" (first {(only_table + only_layout)[0]})" if only_table or only_layout
                    else ""))
    total = sum(values[4] for values in power.values())
    recorded = signoff.get("power_mw")
    report.check("total", recorded is not None and abs(total * 1e3 - recorded) <= TOTAL_MW,
                 f"the table adds up to {mw(total)} mW, the run's power_mw is "
                 f"{recorded if recorded is None else f'{recorded:.3f}'} mW")
    if only_layout:
        for inst in only_layout:
            power[inst] = [components[inst], 0.0, 0.0, 0.0, 0.0]
    for inst in only_table:
        del power[inst]

    synthesized = set(synthesized_masters)
    classes = classify(components, masters, nets, synthesized)
    sinks, drivers, inputs = connectivity(components, masters, ports, nets)
    shares = unit_shares(components, classes, sinks)

    power_by_group(report, power, classes, total, signoff)
    register_split(report, power, classes, clock_pins)
    power_by_unit(report, power, classes, shares, clock_pins, total)
    cells_by_class(report, components, masters, power, classes, signoff)
    synthesis_to_layout(report, components, synthesized_masters, classes)
    repair_buffers(report, components, classes, stages, stage_log, sinks, drivers, inputs)
    tie_cells(report, components, classes, sinks)

    passed = report.write(arguments.output)
    print(report.lines[-1])
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
