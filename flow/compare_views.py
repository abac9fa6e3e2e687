# ---------------------------------------------------------------------------
# compare_views.py    Hand-off views of two implementations compared
# ---------------------------------------------------------------------------

import argparse
import csv
import difflib
import io
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

MODES = (("func", "tfa"), ("shift", "tfa_shift"))
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CLOCKS = ("clk_core", "clk_link", "clk_ring")
KINDS = ("setup", "hold", "output max", "output min")
CLOCK_ARCS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")
CLOCK_FIGURES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_transition", "min pulse high",
                 "min pulse low", "minimum period", "insertion min", "insertion max")
GRID_TRANSITIONS = (0.02, 0.1, 0.6)
GRID_LOADS = (0.005, 0.02, 0.1)


class ViewError(Exception):
    pass


def read_view(folder, name):
    path = Path(folder) / name
    if not path.is_file():
        raise ViewError(f"missing view {path}")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"unreadable view {path}: {error}")


# ===========================================================================
# Liberty
# ===========================================================================

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ViewError(f"{path}: cannot read the text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        yield token[1:-1] if token.startswith('"') else token
    if position != len(text):
        raise ViewError(f"{path}: cannot read the text at offset {position}")


def parse_liberty(text, path):
    stream = list(tokens(text, path))
    root = Group("root", [])
    stack = [root]
    index = 0
    try:
        while index < len(stream):
            name = stream[index]
            if name == "}":
                stack.pop()
                if not stack:
                    raise ViewError(f"{path}: unbalanced braces")
                index += 1
                continue
            following = stream[index + 1]
            if following == ":":
                end = stream.index(";", index + 2)
                stack[-1].attributes[name] = " ".join(stream[index + 2:end])
                index = end + 1
            elif following == "(":
                end = stream.index(")", index + 2)
                arguments = [word for word in stream[index + 2:end] if word != ","]
                index = end + 1
                if index < len(stream) and stream[index] == "{":
                    group = Group(name, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                else:
                    stack[-1].attributes[name] = arguments
                    if index < len(stream) and stream[index] == ";":
                        index += 1
            else:
                raise ViewError(f"{path}: unexpected '{following}' after '{name}'")
    except (ValueError, IndexError):
        raise ViewError(f"{path}: the text ends inside a statement")
    if len(stack) != 1:
        raise ViewError(f"{path}: a group is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(arguments):
    return [[float(value) for value in row.replace(" ", "").split(",") if value] for row in arguments]


def interpolate(axis, values, position):
    """Linear in one axis, extrapolated from the end segments as timers do."""
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and position > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    share = (position - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


class Model:
    """One Liberty file: its templates and the pins of cell tfa."""

    def __init__(self, path, text):
        self.path = path
        library = parse_liberty(text, path)
        if library.attributes.get("time_unit") != "1ns":
            raise ViewError(f"{path}: time unit is {library.attributes.get('time_unit')}, not 1ns")
        if library.attributes.get("capacitive_load_unit") != ["1", "pF"]:
            raise ViewError(f"{path}: capacitive load unit is not 1 pF")
        self.templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
        cells = [cell for cell in library.children("cell") if cell.arguments == ["tfa"]]
        if len(cells) != 1:
            raise ViewError(f"{path}: no cell tfa")
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.arguments[0]] = (pin, pin.attributes.get("direction"))
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                direction = pin.attributes.get("direction", bus.attributes.get("direction"))
                self.pins[pin.arguments[0]] = (pin, direction)
        if not self.pins:
            raise ViewError(f"{path}: cell tfa has no pins")

    def table(self, group, point):
        template = group.arguments[0] if group.arguments else None
        rows = numbers(group.attributes.get("values", []))
        if not rows:
            raise ViewError(f"{self.path}: table {group.kind} has no values")
        if template == "scalar":
            return rows[0][0]
        if template not in self.templates:
            raise ViewError(f"{self.path}: unknown table template {template}")
        shape = self.templates[template].attributes
        variables = [shape[key] for key in ("variable_1", "variable_2") if key in shape]
        axes = []
        for number, variable in enumerate(variables, 1):
            key = f"index_{number}"
            if variable not in point:
                raise ViewError(f"{self.path}: template {template} has the variable {variable}, "
                                f"which this compare has no value for")
            axes.append((numbers(group.attributes.get(key) or shape[key])[0], point[variable]))
        if len(axes) == 1:
            return interpolate(axes[0][0], rows[0] if len(rows) == 1 else [row[0] for row in rows],
                               axes[0][1])
        (first, first_at), (second, second_at) = axes
        column = [interpolate(second, row, second_at) for row in rows]
        return interpolate(first, column, first_at)

    def figure(self, timing, names, pick, point):
        values = [self.table(table, point) for name in names for table in timing.children(name)]
        if not values:
            raise ViewError(f"{self.path}: a {timing.attributes.get('timing_type')} arc has no "
                            f"{' or '.join(names)} table")
        return pick(values)

    def arcs(self, point):
        """Setup and hold of each input and clock-to-output of each output
        at one operating point, keyed by port, clock and kind."""
        figures = {}
        for port, (pin, direction) in self.pins.items():
            outputs = {}
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                clock = timing.attributes.get("related_pin")
                if kind.startswith("setup") or kind.startswith("hold"):
                    side = "setup" if kind.startswith("setup") else "hold"
                    figures[(port, clock, side)] = self.figure(
                        timing, ("rise_constraint", "fall_constraint"), max, point)
                elif kind in ("rising_edge", "falling_edge"):
                    outputs.setdefault(clock, []).append(timing)
                elif kind not in CLOCK_ARCS:
                    raise ViewError(f"{self.path}: {port} has a {kind} arc, which this compare does not read")
            # The model writer puts the early times of an output in the group
            # with an sdf_cond, so two groups per clock are told apart by it.
            for clock, timings in outputs.items():
                early = [timing for timing in timings if "sdf_cond" in timing.attributes]
                late = [timing for timing in timings if "sdf_cond" not in timing.attributes]
                if len(timings) == 1:
                    early = late = timings
                elif len(early) != 1 or len(late) != 1:
                    raise ViewError(f"{self.path}: {port} has {len(timings)} clock-to-output groups on "
                                    f"{clock}, and the early one cannot be told")
                figures[(port, clock, "output max")] = self.figure(
                    late[0], ("cell_rise", "cell_fall"), max, point)
                figures[(port, clock, "output min")] = self.figure(
                    early[0], ("cell_rise", "cell_fall"), min, point)
        return figures

    def clock_pin(self, clock, point):
        if clock not in self.pins:
            raise ViewError(f"{self.path}: no pin {clock}")
        pin = self.pins[clock][0]
        if pin.attributes.get("clock") != "true":
            raise ViewError(f"{self.path}: pin {clock} is not a clock")
        figures = {}
        for name in ("capacitance", "rise_capacitance", "fall_capacitance", "max_transition"):
            if name in pin.attributes:
                figures[name] = float(pin.attributes[name])
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind == "min_pulse_width":
                for table, label in (("rise_constraint", "min pulse high"), ("fall_constraint", "min pulse low")):
                    if timing.children(table):
                        figures[label] = self.table(timing.children(table)[0], point)
            elif kind == "minimum_period":
                figures["minimum period"] = self.figure(timing, ("rise_constraint", "fall_constraint"), max, point)
            elif kind == "min_clock_tree_path":
                figures["insertion min"] = self.figure(timing, ("cell_rise", "cell_fall"), min, point)
            elif kind == "max_clock_tree_path":
                figures["insertion max"] = self.figure(timing, ("cell_rise", "cell_fall"), max, point)
        return figures


def operating_point(transition, load):
    return {"related_pin_transition": transition, "constrained_pin_transition": transition,
            "input_net_transition": transition, "total_output_net_capacitance": load}


# ===========================================================================
# Constraints
# ===========================================================================

def sdc_lines(text):
    lines = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            lines.append(line)
    return lines


def port_patterns(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return text.split()


def budgets(text, path):
    """Clock, direction and min and max external delay of each port pattern."""
    clocks = {}
    groups = {}
    found = {}
    for line in sdc_lines(text):
        match = re.match(r"set\s+(\w+)\s+\[list\s+(.*)\]$", line)
        if match and "-clock" in match.group(2):
            clocks[match.group(1)] = re.search(r"-clock\s+(\S+)", match.group(2)).group(1)
            continue
        match = re.match(r"set\s+(\w+)\s+\[get_ports\s+(.*)\]$", line)
        if match:
            groups[match.group(1)] = port_patterns(match.group(2))
            continue
        match = re.match(r"set_(input|output)_delay\s+(.*)$", line)
        if not match:
            continue
        words = match.group(2)
        clock = re.search(r"-clock\s+(\S+)", words)
        clock = clock.group(1) if clock else None
        for name, value in clocks.items():
            if re.search(rf"\{{\*\}}\${name}\b", words):
                clock = value
        bound = re.search(r"-(max|min)\s+([-\d.]+)", words)
        target = re.search(r"\$(\w+)\s*$", words) or re.search(r"\[get_ports\s+(.*)\]\s*$", words)
        if clock is None or bound is None or target is None:
            raise ViewError(f"{path}: cannot read '{line}'")
        patterns = groups.get(target.group(1)) or port_patterns(target.group(1))
        key = (clock, match.group(1), tuple(patterns))
        found.setdefault(key, {})[bound.group(1)] = float(bound.group(2))
    for clock in CLOCKS:
        for direction in ("input", "output"):
            if not any(key[0] == clock and key[1] == direction for key in found):
                raise ViewError(f"{path}: no {direction} budget on {clock}")
    return found


def budget_clocks(found, port, direction):
    clocks = set()
    for (clock, side, patterns) in found:
        if side == direction and any(fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns):
            clocks.add(clock)
    return clocks


def reference_pins(text):
    pins = {}
    for line in sdc_lines(text):
        match = re.match(r"set\s+\w+\s+\[list\s+-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{(.*)\}\]\]", line)
        if match:
            pins[match.group(1)] = match.group(2)
    return pins


def plain_sdc(text):
    return [re.sub(r"-reference_pin\s+\[get_pins\s+\{.*?\}\]", "-reference_pin REGISTER", line)
            for line in sdc_lines(text)]


def sdc_load(text, path):
    match = re.search(r"^set_load\s+([-\d.]+)\s+\[all_outputs\]", text, re.M)
    if not match:
        raise ViewError(f"{path}: no set_load on all outputs")
    return float(match.group(1))


# ===========================================================================
# Abstract
# ===========================================================================

def microns(text):
    return round(float(text) * 1000)


def parse_lef(text, path):
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ViewError(f"{path}: expected one MACRO, found {len(macros)}")
    header = {}
    pins = {}
    obstructions = []
    pin = None
    layer = None
    section = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shape": None, "shapes": [], "antenna": []}
            section = "pin"
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            section = None
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
        elif section is None and keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SIZE"):
            header[keyword] = " ".join(words[1:])
        elif section == "pin" and keyword in ("DIRECTION", "USE", "SHAPE"):
            pins[pin][keyword.lower()] = " ".join(words[1:])
        elif section == "pin" and keyword.startswith("ANTENNA"):
            pins[pin]["antenna"].append(" ".join(words))
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and section in ("pin", "obs"):
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            shape = (layer, keyword, tuple(microns(value) for value in values))
            (pins[pin]["shapes"] if section == "pin" else obstructions).append(shape)
        elif keyword in ("RECT", "POLYGON"):
            raise ViewError(f"{path}: line {number} has a shape outside any pin or OBS")
    if "SIZE" not in header:
        raise ViewError(f"{path}: no SIZE")
    if not pins:
        raise ViewError(f"{path}: no PIN")
    if not obstructions:
        raise ViewError(f"{path}: no OBS section")
    for name, data in pins.items():
        if not data["shapes"]:
            raise ViewError(f"{path}: pin {name} has no shape")
    return header, pins, obstructions


def shape_text(shape):
    layer, keyword, values = shape
    return f"{layer} {keyword} " + " ".join(f"{value / 1000:g}" for value in values)


PIN_ORDER_COLUMNS = ("edge", "index", "slot", "pin", "direction", "layer", "position_um", "x_um", "y_um")


def parse_pin_order(text, path):
    rows = list(csv.DictReader(io.StringIO(text)))
    if not rows or any(column not in rows[0] for column in PIN_ORDER_COLUMNS):
        raise ViewError(f"{path}: no rows or not the columns {', '.join(PIN_ORDER_COLUMNS)}")
    return {row["pin"]: tuple(row[column] for column in PIN_ORDER_COLUMNS) for row in rows}


# ===========================================================================
# Report
# ===========================================================================

def span(values):
    if not values:
        return "none"
    return f"{min(values):+.3f} .. {max(values):+.3f}"


def names(items, limit=8):
    items = sorted(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def compare_models(base, new, arguments, out):
    point = operating_point(arguments.transition, arguments.load)
    grid = [operating_point(transition, load) for transition in GRID_TRANSITIONS for load in GRID_LOADS]
    out.append("1. Timing models")
    out.append("================")
    out.append("")
    out.append(f"Figures in ns at a clock and data transition of {arguments.transition:g} ns and an output "
               f"load of {arguments.load:g} pF.")
    out.append("Setup and hold take the larger of rise and fall, clock-to-output max the larger of the late")
    out.append("times and min the smaller of the early times. Ranges cover the ports that the constraints")
    out.append("budget on each clock. A change is new less base.")
    arc_differences = 0
    for mode, prefix in MODES:
        base_sdc = read_view(base, f"tfa_{mode}.sdc")
        new_sdc = read_view(new, f"tfa_{mode}.sdc")
        base_budgets = budgets(base_sdc, f"{base}/tfa_{mode}.sdc")
        new_budgets = budgets(new_sdc, f"{new}/tfa_{mode}.sdc")
        for corner in CORNERS:
            name = f"{prefix}_{corner}.lib"
            models = [Model(f"{folder}/{name}", read_view(folder, name)) for folder in (base, new)]
            arcs = [model.arcs(point) for model in models]
            out.append("")
            out.append(f"{mode} {corner} ({name})")
            out.append("-" * len(out[-1]))
            out.append(f"{'Clock':<10}{'Arc':<12}{'Ports':>9}  {'Base range':<18}{'New range':<18}"
                       f"{'Largest change':>15}  Port")
            budgeted = [set(), set()]
            for clock in CLOCKS:
                for kind in KINDS:
                    direction = "input" if kind in ("setup", "hold") else "output"
                    sets = []
                    for side, (figures, found) in enumerate(((arcs[0], base_budgets), (arcs[1], new_budgets))):
                        keys = {key for key in figures if key[1] == clock and key[2] == kind
                                and clock in budget_clocks(found, key[0], direction)}
                        budgeted[side] |= keys
                        sets.append(keys)
                    if not sets[0] or not sets[1]:
                        raise ViewError(f"{name}: no budgeted {kind} arc on {clock} in the "
                                        f"{'base' if not sets[0] else 'new'} view")
                    change, port = 0.0, "-"
                    for key in sets[0] & sets[1]:
                        delta = arcs[1][key] - arcs[0][key]
                        if abs(delta) > abs(change) or port == "-":
                            change, port = delta, key[0]
                    out.append(f"{clock:<10}{kind:<12}{len(sets[0]):>4}/{len(sets[1]):<4}  "
                               f"{span([arcs[0][key] for key in sets[0]]):<18}"
                               f"{span([arcs[1][key] for key in sets[1]]):<18}{change:>+15.3f}  {port}")

            # Arcs that no port budget covers, such as those into synchronizers
            others = [{key for key in figures if key not in budgeted[side]} for side, figures in enumerate(arcs)]
            common = others[0] & others[1]
            line = f"Arcs outside the port budgets: {len(others[0])} in base, {len(others[1])} in new"
            if common:
                key = max(common, key=lambda key: abs(arcs[1][key] - arcs[0][key]))
                line += f", largest change {arcs[1][key] - arcs[0][key]:+.3f} ns at {key[0]} ({key[2]}, {key[1]})"
            out.append(line)

            # Budgeted ports without an arc, such as inputs that nothing reads
            for side, (model, figures, found) in enumerate(zip(models, arcs, (base_budgets, new_budgets))):
                bare = sorted(port for port, (_, direction) in model.pins.items()
                              if budget_clocks(found, port, direction)
                              and not any(key[0] == port for key in figures))
                out.append(f"Budgeted ports without an arc in {('base', 'new')[side]}: {len(bare)}"
                           + (f" ({names(bare, 5)})" if bare else ""))

            for label, only in (("base", set(arcs[0]) - set(arcs[1])), ("new", set(arcs[1]) - set(arcs[0]))):
                if only:
                    arc_differences += len(only)
                    out.append(f"Arcs in the {label} view only: "
                               f"{names(f'{key[0]} {key[2]} {key[1]}' for key in only)}")

            # Electrical figures of the signal pins
            signals = sorted(port for port in set(models[0].pins) & set(models[1].pins) if port not in CLOCKS)
            for figure, unit in (("capacitance", "pF"), ("max_transition", "ns"), ("max_capacitance", "pF")):
                values = {}
                for port in signals:
                    pair = [model.pins[port][0].attributes.get(figure) for model in models]
                    if None not in pair:
                        values[port] = [float(value) for value in pair]
                if not values:
                    continue
                port = max(values, key=lambda port: abs(values[port][1] - values[port][0]))
                change = values[port][1] - values[port][0]
                out.append(f"Signal pin {figure} ({unit}) of {len(values)} pins: base "
                           f"{min(pair[0] for pair in values.values()):.4f} .. {max(pair[0] for pair in values.values()):.4f}, "
                           f"new {min(pair[1] for pair in values.values()):.4f} .. {max(pair[1] for pair in values.values()):.4f}, "
                           + (f"largest change {change:+.4f} at {port}" if change else "no change"))

            # Every arc over a grid of transitions and loads
            worst = (0.0, None, None)
            for sample in grid:
                sampled = [model.arcs(sample) for model in models]
                for key in set(sampled[0]) & set(sampled[1]):
                    delta = sampled[1][key] - sampled[0][key]
                    if abs(delta) > abs(worst[0]):
                        worst = (delta, key, sample)
            if worst[1] is not None:
                key, sample = worst[1], worst[2]
                out.append(f"Largest change of any arc over transitions {'/'.join(f'{v:g}' for v in GRID_TRANSITIONS)} ns "
                           f"and loads {'/'.join(f'{v:g}' for v in GRID_LOADS)} pF: {worst[0]:+.3f} ns at "
                           f"{key[0]} ({key[2]}, {key[1]}, transition {sample['input_net_transition']:g} ns"
                           + (f", load {sample['total_output_net_capacitance']:g} pF)" if key[2].startswith("output")
                              else ")"))

            out.append("")
            out.append(f"{'Clock pin':<10}{'Figure':<18}{'Base':>10}{'New':>10}{'Change':>10}")
            for clock in CLOCKS:
                pins = [model.clock_pin(clock, point) for model in models]
                for label in [label for label in CLOCK_FIGURES if label in pins[0] or label in pins[1]]:
                    values = [pin.get(label) for pin in pins]
                    shown = [f"{value:.4f}" if value is not None else "absent" for value in values]
                    change = f"{values[1] - values[0]:+.4f}" if None not in values else "-"
                    out.append(f"{clock:<10}{label:<18}{shown[0]:>10}{shown[1]:>10}{change:>10}")
    return arc_differences


def compare_constraints(base, new, out):
    out.append("")
    out.append("2. Constraints")
    out.append("==============")
    differences = 0
    for mode, _ in MODES:
        texts = [read_view(folder, f"tfa_{mode}.sdc") for folder in (base, new)]
        found = [budgets(text, f"{folder}/tfa_{mode}.sdc") for text, folder in zip(texts, (base, new))]
        out.append("")
        out.append(f"tfa_{mode}.sdc")
        out.append("-" * len(out[-1]))
        out.append(f"Port budgets equal: {'yes' if found[0] == found[1] else 'no'} "
                   f"({len(found[0])} in base, {len(found[1])} in new)")
        if found[0] != found[1]:
            differences += 1
            for key in sorted(set(found[0]) | set(found[1])):
                if found[0].get(key) != found[1].get(key):
                    out.append(f"  {key[1]} {key[0]} {' '.join(key[2])}: base {found[0].get(key)}, new {found[1].get(key)}")
        pins = [reference_pins(text) for text in texts]
        for clock in CLOCKS:
            out.append(f"  reference of {clock:<9} base {pins[0].get(clock, 'none')}")
            out.append(f"  {'':<22} new  {pins[1].get(clock, 'none')}")
        lines = [plain_sdc(text) for text in texts]
        changed = [line for line in difflib.unified_diff(lines[0], lines[1], lineterm="", n=0)
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        differences += bool(changed)
        out.append(f"Commands other than the reference registers: "
                   f"{'equal' if not changed else f'{len(changed)} lines differ'}")
        for line in changed[:20]:
            out.append(f"  {line}")
    return differences


def compare_abstract(base, new, out):
    out.append("")
    out.append("3. Abstract and pin order")
    out.append("=========================")
    out.append("")
    lefs = [parse_lef(read_view(folder, "tfa.lef"), f"{folder}/tfa.lef") for folder in (base, new)]
    (base_header, base_pins, base_obs), (new_header, new_pins, new_obs) = lefs
    failures = []

    out.append(f"{'Item':<34}{'Base':<26}{'New':<26}Equal")
    for key in ("SIZE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
        values = [header.get(key, "none") for header in (base_header, new_header)]
        out.append(f"{key:<34}{values[0]:<26}{values[1]:<26}{'yes' if values[0] == values[1] else 'no'}")
        if key == "SIZE" and values[0] != values[1]:
            failures.append(f"outline: SIZE {values[0]} against {values[1]}")
    outlines = [sorted(shape for shape in obs if shape[0] == "OVERLAP") for obs in (base_obs, new_obs)]
    equal = outlines[0] == outlines[1]
    out.append(f"{'OVERLAP shapes (the L)':<34}{len(outlines[0]):<26}{len(outlines[1]):<26}{'yes' if equal else 'no'}")
    if not equal:
        failures.append("outline: OVERLAP shapes differ")
    out.append(f"{'Pins':<34}{len(base_pins):<26}{len(new_pins):<26}"
               f"{'yes' if set(base_pins) == set(new_pins) else 'no'}")
    for label, only in (("base", set(base_pins) - set(new_pins)), ("new", set(new_pins) - set(base_pins))):
        if only:
            failures.append(f"pins in the {label} abstract only: {names(only)}")

    common = sorted(set(base_pins) & set(new_pins))
    moved = [pin for pin in common if sorted(base_pins[pin]["shapes"]) != sorted(new_pins[pin]["shapes"])]
    typed = [pin for pin in common if any(base_pins[pin][key] != new_pins[pin][key]
                                          for key in ("direction", "use", "shape"))]
    antenna = [pin for pin in common if base_pins[pin]["antenna"] != new_pins[pin]["antenna"]]
    out.append(f"{'Pins with other shapes or layers':<34}{'':<26}{len(moved):<26}{'yes' if not moved else 'no'}")
    out.append(f"{'Pins with other direction or use':<34}{'':<26}{len(typed):<26}{'yes' if not typed else 'no'}")
    out.append(f"{'Pins with other antenna data':<34}{'':<26}{len(antenna):<26}{'yes' if not antenna else 'no'}")
    for pin in moved[:10]:
        out.append(f"  {pin}: base {'; '.join(shape_text(shape) for shape in sorted(base_pins[pin]['shapes'])[:2])}")
        out.append(f"  {'':<{len(pin)}}  new  {'; '.join(shape_text(shape) for shape in sorted(new_pins[pin]['shapes'])[:2])}")
    if moved:
        failures.append(f"pin shapes differ: {names(moved)}")
    if typed:
        failures.append(f"pin direction or use differs: {names(typed)}")

    layers = sorted({shape[0] for shape in base_obs + new_obs})
    counts = [sum(1 for shape in obs if shape[0] != "OVERLAP") for obs in (base_obs, new_obs)]
    out.append(f"{'Obstruction shapes, OVERLAP aside':<34}{counts[0]:<26}{counts[1]:<26}"
               f"{'yes' if sorted(base_obs) == sorted(new_obs) else 'no'}")
    for layer in layers:
        per_layer = [sum(1 for shape in obs if shape[0] == layer) for obs in (base_obs, new_obs)]
        out.append(f"  {layer:<32}{per_layer[0]:<26}{per_layer[1]:<26}")

    orders = [parse_pin_order(read_view(folder, "pin_order.csv"), f"{folder}/pin_order.csv")
              for folder in (base, new)]
    changed = sorted(pin for pin in set(orders[0]) | set(orders[1]) if orders[0].get(pin) != orders[1].get(pin))
    out.append(f"{'Pin order rows':<34}{len(orders[0]):<26}{len(orders[1]):<26}{'yes' if not changed else 'no'}")
    if changed:
        failures.append(f"pin order differs: {names(changed)}")
    out.append("")
    if failures:
        for failure in failures:
            out.append(f"FAIL pins and outline: {failure}")
    else:
        out.append(f"PASS pins and outline: SIZE, OVERLAP shapes, {len(base_pins)} pins with their shapes, "
                   f"layers, direction and use, and {len(orders[0])} pin order rows identical")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views of two implementations.")
    parser.add_argument("base", help="folder of the views to be replaced")
    parser.add_argument("new", help="folder of the replacing views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--transition", type=float, default=0.1, help="clock and data transition, ns")
    parser.add_argument("--load", type=float, help="output load, pF (default: set_load of the base constraints)")
    arguments = parser.parse_args()

    out = []
    try:
        for folder in (arguments.base, arguments.new):
            if not Path(folder).is_dir():
                raise ViewError(f"missing views folder {folder}")
        if arguments.load is None:
            arguments.load = sdc_load(read_view(arguments.base, "tfa_func.sdc"), f"{arguments.base}/tfa_func.sdc")
        command = " ".join(["python3", "flow/compare_views.py"] + sys.argv[1:])
        out += ["Hand-off views compared. Generated by flow/compare_views.py (make views-compare) with",
                f"  {command}", "", f"  base  {Path(arguments.base).resolve()}",
                f"  new   {Path(arguments.new).resolve()}", ""]
        arc_differences = compare_models(arguments.base, arguments.new, arguments, out)
        sdc_differences = compare_constraints(arguments.base, arguments.new, out)
        failures = compare_abstract(arguments.base, arguments.new, out)
    except ViewError as error:
        sys.exit(f"compare_views: {error}")

    out.append(f"{'FAIL' if arc_differences else 'PASS'} arcs: "
               + (f"{arc_differences} arcs in one view only" if arc_differences else "every arc in both views"))
    out.append(f"NOTE constraints: {sdc_differences} files or budget sets differ beyond the reference registers"
               if sdc_differences else "PASS constraints: equal but for the reference registers")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(out) + "\n")
    for line in out:
        if line.startswith(("PASS", "FAIL", "NOTE")):
            print(line)
    print(f"written {arguments.out}")
    sys.exit(1 if failures or arc_differences else 0)


if __name__ == "__main__":
    main()
