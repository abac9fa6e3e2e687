#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fill.py    Metal and active fill of the block's GDS
# ---------------------------------------------------------------------------

import json
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from fnmatch import fnmatch
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
FINAL = ROOT / "build" / "tfa" / "final"
RULES = (Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
         / "rule_decks" / "sg13g2_tech_default.json")
TOP = "tfa"
MACROS = "RM_IHPSG13_*"
CELLS = "sg13g2_*"
THREADS = int(os.environ.get("THREADS", "4"))

# Fill boxes are moved onto the manufacturing grid after placement, so every
# space is kept with this much to spare
GRID = 0.005
SLACK = 0.01
TILE = 100.0

# ===========================================================================
# Layers
# ===========================================================================

FILL = 22
PIN = 2
NOFILL = 23
SLIT = 24
ACTIV = 1
GATPOLY = 5
CONT = 6
NSD_BLOCK = (7, 21)
PSD = 14
TRANS = 26
SALBLOCK = 28
NWELL = 31
PWELL_BLOCK = (46, 21)
NO_METAL_FILL = 160
BOUNDARY = (189, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

# The SRAMs obstruct Metal1 to Metal4 and hold no Metal5 and no fill
# exclusion, so Metal5 is filled over them too. Without it the 800 um windows
# over the macros stay below the kit's Metal5 density.
OVER_MACROS = {"Metal5"}

# Density limits as the kit's density deck names them, with the coverage
# rules of the 800 um windows where the deck has them
LIMITS = {
    "Activ":     ("AFil_g", "AFil_g1", "AFil_g2", "AFil_g3"),
    "GatPoly":   ("GFil_g", None, None, None),
    "Metal1":    ("M1_j", "M1_k", "MFil_h", "MFil_k"),
    "Metal2":    ("Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    "Metal3":    ("Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    "Metal4":    ("Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    "Metal5":    ("Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    "TopMetal1": ("TM1_c", "TM1_d", None, None),
}
MATERIAL = {"Activ": [(ACTIV, 0), (ACTIV, 20), (ACTIV, FILL)], "GatPoly": [(GATPOLY, 0), (GATPOLY, FILL)]}
for name, layer in METALS.items():
    MATERIAL[name] = [(layer, 0), (layer, FILL)]


# ===========================================================================
# Outline
# ===========================================================================

def outline(def_file):
    """The L: the die less the notch that the placement blockage marks."""
    die = notch = None
    with open(def_file) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", line))
                die = db.Box(x0, y0, x1, y1)
            elif line.lstrip().startswith("- PLACEMENT RECT"):
                x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", line))
                if (x1, y1) == (die.right, die.top):
                    notch = db.Box(x0, y0, x1, y1)
            elif line.startswith("END BLOCKAGES"):
                break
    if die is None or notch is None:
        sys.exit(f"{def_file}: no die area or no notch blockage")
    return die, db.Region(die) - db.Region(notch)


# ===========================================================================
# Shapes of the layout
# ===========================================================================

class Shapes:
    """Shapes of the top cell and the standard cells, and of the macros
    where asked."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top

    def of(self, *layers, top_only=False, macros=False):
        iterators = []
        for spec in layers:
            layer, datatype = spec if isinstance(spec, tuple) else (spec, 0)
            index = self.layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = self.top.begin_shapes_rec(index)
            if not macros:
                shapes.unselect_cells(MACROS)
            if top_only:
                shapes.max_depth = 0
            iterators.append(shapes)
        return iterators


def to_dbu(layout, microns):
    return int(round(microns / layout.dbu))


def fill_cell(layout, name, layer, width, height):
    index = layout.layer(layer, FILL)
    cell = layout.create_cell(name)
    box = db.Box(0, 0, to_dbu(layout, width), to_dbu(layout, height))
    cell.shapes(index).insert(box)
    return cell, box


class Pieces(db.TileOutputReceiver):
    def __init__(self):
        self.regions = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        if not obj.is_empty():
            self.regions.append(obj.dup())


def pieces(layout, area, keep_out, margin):
    """The area less the keep-out, cut into tiles whose edges stay half a
    margin clear, so that the fill of neighbouring tiles keeps its space.
    The keep-out is a list of shapes, each with the space that it needs."""
    process = db.TilingProcessor()
    process.threads = 1
    process.dbu = layout.dbu
    process.tile_size(TILE, TILE)
    border = max(space for shapes, space in keep_out) * layout.dbu
    process.tile_border(border, border)
    process.input("area", area)
    terms = []
    for number, (shapes, space) in enumerate(keep_out):
        process.input(f"k{number}", shapes)
        terms.append(f"k{number}.sized({space})" if space else f"k{number}")
    process.var("half", (margin + 1) // 2)
    result = Pieces()
    process.output("result", result)
    process.queue(f"_output(result, (area - ({' + '.join(terms)})) & _tile.sized(-half))")
    process.execute("fill area")
    return result.regions


def fill(layout, top, area, keep_out, layer, sizes, space, label):
    """Fill the area with boxes of the first size, then of the next in what
    is left, each keeping the given space to the boxes already placed."""
    index = layout.layer(layer, FILL)
    margin = to_dbu(layout, space + SLACK)
    grid = to_dbu(layout, GRID)
    patterns = []
    for number, (width, height) in enumerate(sizes):
        patterns.append(fill_cell(layout, f"{label}_{number}", layer, width, height))
    target = top.shapes(index)
    boxes = dropped = 0
    for piece in pieces(layout, area, keep_out, margin):
        scratch = layout.create_cell(f"{label}_SCRATCH")
        left = piece
        for cell, box in patterns:
            if left.is_empty():
                break
            step_x = db.Vector(box.width() + margin, 0)
            step_y = db.Vector(0, box.height() + margin)
            scratch.fill_region_multi(left, cell.cell_index(), box, step_x, step_y,
                                      db.Vector(margin, margin), None, db.Box())
            placed = db.Region(scratch.begin_shapes_rec(index))
            left = piece - placed.sized(margin)
        scratch.flatten(False)
        placed = []
        for shape in scratch.shapes(index).each():
            box = shape.box
            shift = db.Vector(round(box.left / grid) * grid - box.left,
                              round(box.bottom / grid) * grid - box.bottom)
            placed.append(box.moved(shift))
        kept = spaced(placed, margin - 2 * grid)
        dropped += len(placed) - len(kept)
        for box in kept:
            target.insert(box)
        boxes += len(kept)
        layout.delete_cell(scratch.cell_index())
    for cell, box in patterns:
        layout.delete_cell(cell.cell_index())
    return boxes, dropped


def spaced(boxes, space):
    """The boxes less each one that comes closer than the space to a box
    kept before it. The iterations of fill_region_multi, each with an origin
    of its own, were seen to place boxes 0.035 um apart."""
    bucket = 2 * space + max((max(box.width(), box.height()) for box in boxes), default=1)
    kept = []
    grid = {}
    for box in boxes:
        column, row = box.left // bucket, box.bottom // bucket
        clash = False
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in grid.get((column + dx, row + dy), ()):
                    gap_x = max(0, other.left - box.right, box.left - other.right)
                    gap_y = max(0, other.bottom - box.top, box.bottom - other.top)
                    if gap_x * gap_x + gap_y * gap_y < space * space:
                        clash = True
        if not clash:
            kept.append(box)
            grid.setdefault((column, row), []).append(box)
    return kept


# ===========================================================================
# Density
# ===========================================================================

class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(ix, iy)] = (tile, float(obj))


def macro_densities(layout, top, layers):
    """Coverage of each macro's own layout, taken as even over its box."""
    densities = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not fnmatch(cell.name, MACROS) or cell.name in densities:
            continue
        material = db.Region()
        for layer, datatype in layers:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                material += db.Region(cell.begin_shapes_rec(index))
        densities[cell.name] = material.area() / cell.bbox().area()
    return densities


def tile_areas(layout, top, chip, layers, macros, step, origin, counts):
    """Material and outline area of every tile of one grid. Macros count
    by their boxes, the rest by its shapes."""
    process = db.TilingProcessor()
    process.threads = THREADS
    process.dbu = layout.dbu
    process.tile_size(step, step)
    process.tile_origin(*origin)
    process.tiles(*counts)
    names = []
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(MACROS)
            names.append(f"m{len(names)}")
            process.input(names[-1], shapes)
    process.input("chip", chip)
    material, boundary = Areas(), Areas()
    process.output("material", material)
    process.output("boundary", boundary)
    union = " + ".join(names)
    process.queue(f"var inside = chip & _tile; _output(boundary, inside.area);"
                  f" _output(material, (({union}) & inside).area)")
    process.execute("density")
    areas = {}
    for key, (tile, used) in material.tiles.items():
        inside = chip & db.Region(tile)
        for box, density in macros:
            used += (inside & db.Region(box)).area() * density
        areas[key] = (used, boundary.tiles[key][1])
    return areas


def densities(layout, top, chip, layers, window):
    """Global coverage over the outline and over its box, and coverage of
    every window of the density deck: window wide, half a window apart,
    with windows flush with the top and right edges."""
    bbox = chip.bbox()
    dbu = layout.dbu
    step = window / 2
    width, height = bbox.width() * dbu, bbox.height() * dbu
    columns = max(1 + int((width - window) // step), 1)
    rows = max(1 + int((height - window) // step), 1)
    shift_x = (width - window - (columns - 1) * step) % step
    shift_y = (height - window - (rows - 1) * step) % step
    per_master = macro_densities(layout, top, layers)
    macros = [(instance.bbox(), per_master[layout.cell(instance.cell_index).name])
              for instance in top.each_inst() if fnmatch(layout.cell(instance.cell_index).name, MACROS)]
    coverage = []
    on_chip = None
    for origin_x in sorted({0.0, shift_x}):
        for origin_y in sorted({0.0, shift_y}):
            counts = (int(-(-(width - origin_x) // step)), int(-(-(height - origin_y) // step)))
            areas = tile_areas(layout, top, chip, layers, macros, step,
                               (bbox.left * dbu + origin_x, bbox.bottom * dbu + origin_y), counts)
            if origin_x == 0 and origin_y == 0:
                used = sum(area for area, outline in areas.values())
                on_chip = used / chip.area()
                on_box = used / bbox.area()
            for (ix, iy) in areas:
                if (ix + 2) * step + origin_x > width + 1e-3 or (iy + 2) * step + origin_y > height + 1e-3:
                    continue
                keys = [(ix + dx, iy + dy) for dx in (0, 1) for dy in (0, 1)]
                outline = sum(areas[key][1] for key in keys)
                if outline > 0:
                    corner = (origin_x + ix * step, origin_y + iy * step)
                    coverage.append((sum(areas[key][0] for key in keys) / outline, corner))
    return on_chip, on_box, coverage


def report(layout, top, chip, rules, log):
    window = rules["AFil_g_w"]
    print(f"\n{'layer':<10} {'outline':>8} {'box':>8} {'window min':>11} {'window max':>11}  limits (%)",
          file=log)
    for name, (low, high, window_low, window_high) in LIMITS.items():
        on_chip, on_box, windows = densities(layout, top, chip, MATERIAL[name], window)
        limits = f"{rules[low] * 100:.0f}"
        if high:
            limits += f"-{rules[high] * 100:.0f}"
        if window_low:
            limits += f", {rules[window_low] * 100:.0f}-{rules[window_high] * 100:.0f}"
            low_window, high_window = min(windows), max(windows)
            lowest = f"{low_window[0] * 100:10.1f}%"
            highest = f"{high_window[0] * 100:10.1f}%"
            worst = "  lowest at ({:.0f}, {:.0f})".format(*low_window[1])
        else:
            lowest = highest = f"{'':>11}"
            worst = ""
        print(f"{name:<10} {on_chip * 100:7.1f}% {on_box * 100:7.1f}% {lowest} {highest}  {limits}{worst}",
              file=log)
        log.flush()


# ===========================================================================
# Main
# ===========================================================================

def measure(def_file, gds):
    """Density of a GDS over the L and over its box, and in the windows."""
    rules = json.load(open(RULES))["drc_rules"]
    layout = db.Layout()
    layout.read(str(gds))
    die, chip = outline(def_file)
    report(layout, layout.cell(TOP), chip, rules, sys.stdout)


def open_layout(gds):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"{gds} has no cell {TOP}")
    return layout, top


def macro_boxes(layout, top):
    macros = db.Region()
    for instance in top.each_inst():
        if fnmatch(layout.cell(instance.cell_index).name, MACROS):
            macros.insert(instance.bbox())
    macros.merge()
    return macros


def fill_layers(job):
    """Fill of one group of layers, as boxes for each layer."""
    group, def_file, gds_in = job
    rules = json.load(open(RULES))["drc_rules"]
    layout, top = open_layout(gds_in)
    die, chip = outline(def_file)
    macros = macro_boxes(layout, top)
    shapes = Shapes(layout, top)
    start = time.time()
    counts = {}

    def um(value):
        return to_dbu(layout, value + SLACK)

    def keep(iterators, space):
        return [(shapes, um(space) if space else 0) for shapes in iterators]

    # Activ and GatPoly fill stay out of the layout box of every cell, which
    # holds its wells and implants too, by the largest space of the rules
    if group == "front":
        cells = db.Region()
        for instance in top.each_inst():
            if fnmatch(layout.cell(instance.cell_index).name, CELLS):
                cells.insert(instance.bbox())
        cells.merge()

        space = max(rules["AFil_c"], rules["AFil_c1"], rules["AFil_d"], rules["AFil_e"], rules["AFil_i"])
        keep_out = keep([cells, macros] + shapes.of(ACTIV, GATPOLY, CONT, NWELL, TRANS, PWELL_BLOCK, top_only=True),
                        space)
        keep_out += keep(shapes.of((ACTIV, NOFILL)), 0)
        largest = rules["AFil_a"]
        sizes = [(largest, largest), (rules["AFil_size_x"], rules["AFil_size_y"])]
        counts["Activ"] = fill(layout, top, chip.sized(-um(space)), keep_out, ACTIV, sizes,
                               rules["AFil_space"], "ACTIV_FILL")
        activ_fill = db.Region(top.shapes(layout.layer(ACTIV, FILL)))

        space = max(rules["GFil_d"], rules["GFil_e"], rules["GFil_f"])
        keep_out = keep([cells, macros, activ_fill]
                        + shapes.of(ACTIV, GATPOLY, CONT, PSD, NSD_BLOCK, SALBLOCK, NWELL, TRANS, top_only=True), space)
        keep_out += keep(shapes.of((GATPOLY, NOFILL)), 0)
        size = (rules["GFil_size_x"], rules["GFil_size_y"])
        counts["GatPoly"] = fill(layout, top, chip.sized(-um(space)), keep_out, GATPOLY, [size, size[::-1]],
                                 rules["GFil_c"], "GATPOLY_FILL")

    # Metal1 to Metal5: boxes as wide as the rules allow, then the kit's own
    # size in what is left
    elif group != "TopMetal1":
        layer = METALS[group]
        space = rules["MFil_c"]
        if group in OVER_MACROS:
            keep_out = keep(shapes.of(layer, (layer, PIN), macros=True), space)
            keep_out += keep(shapes.of(TRANS, macros=True), rules["MFil_d"])
        else:
            keep_out = keep(shapes.of(layer, (layer, PIN)) + [macros], space)
            keep_out += keep(shapes.of(TRANS), rules["MFil_d"])
        keep_out += keep(shapes.of((layer, NOFILL), (layer, SLIT), NO_METAL_FILL), 0)
        largest = rules["MFil_a2"]
        sizes = [(largest, largest), (rules["MFil_size_x"], rules["MFil_size_y"]),
                 (rules["MFil_size_y"], rules["MFil_size_x"])]
        counts[group] = fill(layout, top, chip.sized(-um(space)), keep_out, layer, sizes,
                             rules["MFil_space"], f"{group.upper()}_FILL")

    else:
        layer = METALS[group]
        space = rules["TM1Fil_c"]
        keep_out = keep(shapes.of(layer, (layer, PIN)) + [macros], space)
        keep_out += keep(shapes.of(TRANS), rules["TM1Fil_d"])
        keep_out += keep(shapes.of((layer, NOFILL), (layer, SLIT), NO_METAL_FILL), 0)
        largest = rules["TM1Fil_a1"]
        sizes = [(largest, largest), (rules["TM1Fil_size_x"], rules["TM1Fil_size_y"]),
                 (rules["TM1Fil_size_y"], rules["TM1Fil_size_x"]), (rules["TM1Fil_a"], rules["TM1Fil_a"])]
        counts[group] = fill(layout, top, chip.sized(-um(space)), keep_out, layer, sizes,
                             rules["TM1Fil_space"], "TOPMETAL1_FILL")

    boxes = {}
    for name in counts:
        layer = {"Activ": ACTIV, "GatPoly": GATPOLY}.get(name, METALS.get(name))
        index = layout.layer(layer, FILL)
        boxes[layer] = [(box.left, box.bottom, box.right, box.top)
                        for box in (shape.box for shape in top.shapes(index).each())]
    return group, counts, boxes, time.time() - start


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "measure":
        measure(sys.argv[2], sys.argv[3])
        return
    def_file = Path(sys.argv[1]) if len(sys.argv) > 1 else FINAL / "6_final.def"
    gds_in = Path(sys.argv[2]) if len(sys.argv) > 2 else FINAL / "tfa.gds"
    gds_out = Path(sys.argv[3]) if len(sys.argv) > 3 else ROOT / "build" / "tfa" / "fill" / "tfa.gds"
    rules = json.load(open(RULES))["drc_rules"]
    start = time.time()

    layout, top = open_layout(gds_in)
    die, chip = outline(def_file)
    print(f"{'outline':<24}{chip.area() * layout.dbu ** 2 / 1e6:10.3f} mm2")
    print(f"{'macros':<24}{macro_boxes(layout, top).count():10d}", flush=True)

    # The L itself is the block's boundary, so that density counts over the
    # block and not over the neighbour in the notch
    top.shapes(layout.layer(*BOUNDARY)).insert(chip)

    # Each group of layers is filled in a process of its own, one thread each
    groups = ["front"] + list(METALS)
    jobs = [(group, def_file, gds_in) for group in groups]
    with ProcessPoolExecutor(max_workers=THREADS) as pool:
        for group, counts, boxes, seconds in pool.map(fill_layers, jobs):
            for layer, coordinates in boxes.items():
                target = top.shapes(layout.layer(layer, FILL))
                for left, bottom, right, top_edge in coordinates:
                    target.insert(db.Box(left, bottom, right, top_edge))
            for name, (count, dropped) in counts.items():
                print(f"{name:<24}{count:10d} boxes  {dropped:4d} dropped  {seconds:6.0f} s", flush=True)

    gds_out.parent.mkdir(parents=True, exist_ok=True)
    # Without time stamps equal fills give equal files
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(gds_out), options)
    print(f"wrote {gds_out}  {time.time() - start:.0f} s", flush=True)

    report(layout, top, chip, rules, sys.stdout)


if __name__ == "__main__":
    main()
