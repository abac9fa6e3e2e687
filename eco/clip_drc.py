#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clip_drc.py    Kit's full rule deck on the region an ECO changed
# -----------------------------------------------------------------------------
"""Usage: clip_drc.py START_GDS ECO_GDS OUT [--margin UM] [--threads N]
                      [--box X0,Y0,X1,Y1] [--inject]

Every layer of the two filled GDS files is compared, and the box of all their
differences is taken, unless --box gives it. The ECO's GDS is clipped to that
box grown by the margin, and the kit's rule decks, the extra rules included
and density left out, run on the clip. Markers within half the margin of the
box must not exist; those nearer the clip's edge come from shapes cut by the
clip and are only counted. --inject adds a TopMetal2 square of 0.5 um, far
below that layer's width, at the middle of the box, which the decks must
find; the block draws no TopMetal2, so the square joins no other shape.
"""

import argparse
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")


def fail(message):
    print(f"FAIL clip drc: {message}")
    sys.exit(1)


def difference_box(start_path, eco_path, threads):
    start = db.Layout()
    start.read(start_path)
    eco = db.Layout()
    eco.read(eco_path)
    layers = set()
    for layout in (start, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    store.threads = threads
    box = db.Box()
    for layer, datatype in sorted(layers):
        regions = []
        for layout in (start, eco):
            index = layout.find_layer(layer, datatype)
            top = layout.top_cell()
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            print(f"layer {layer}/{datatype}: {difference.count()} pieces differ in {difference.bbox().to_dtype(eco.dbu)}")
            box += difference.bbox()
    if box.empty():
        fail("the two layouts do not differ")
    return box.to_dtype(eco.dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("out")
    parser.add_argument("--margin", type=float, default=50.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--box")
    parser.add_argument("--inject", action="store_true")
    args = parser.parse_args()

    out = os.path.realpath(args.out)
    os.makedirs(out, exist_ok=True)
    if args.box:
        box = db.DBox(*map(float, args.box.split(",")))
    else:
        box = difference_box(args.start, args.eco, args.threads)
    print(f"box of the differences: {box}")

    # Clip of the ECO's layout
    layout = db.Layout()
    layout.read(args.eco)
    clip_box = box.enlarged(args.margin, args.margin)
    index = layout.clip(layout.top_cell().cell_index(), clip_box.to_itype(layout.dbu))
    clip = layout.cell(index)
    clip.name = "tfa_clip"
    if args.inject:
        top_metal2 = layout.layer(134, 0)
        centre = box.center()
        clip.shapes(top_metal2).insert(db.DBox(centre.x, centre.y, centre.x + 0.5, centre.y + 0.5).to_itype(layout.dbu))
        print(f"injected a TopMetal2 square of 0.5 um at {centre}")
    options = db.SaveLayoutOptions()
    options.add_cell(index)
    clip_path = os.path.join(out, "clip.gds")
    layout.write(clip_path, options)

    # The kit's decks on the clip
    run_dir = os.path.join(out, "drc")
    command = [sys.executable, DECKS, f"--path={clip_path}", "--topcell=tfa_clip", "--no_density",
               f"--mp={args.threads}", f"--run_dir={run_dir}"]
    with open(os.path.join(out, "drc.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    text = open(os.path.join(out, "drc.log")).read()
    if "maximal" not in text:
        fail("the log names no run of the extra rules (sg13g2_maximal)")
    reports = glob.glob(os.path.join(run_dir, "*.lyrdb"))
    if not reports:
        fail(f"the decks wrote no report (exit {status})")

    inner = box.enlarged(args.margin / 2, args.margin / 2)
    inside = {}
    edge = 0
    for report in reports:
        root = tree.parse(report).getroot()
        for item in root.iter("item"):
            category = (item.findtext("category") or "").strip("'")
            values = " ".join(value.text or "" for value in item.iter("value"))
            numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", values)]
            if len(numbers) < 2:
                fail(f"a marker of {category} without coordinates in {report}")
            xs, ys = numbers[0::2], numbers[1::2]
            marker = db.DBox(min(xs), min(ys), max(xs), max(ys))
            if marker.overlaps(inner) or inner.contains(marker.center()):
                inside[category] = inside.get(category, 0) + 1
            else:
                edge += 1
    print(f"reports: {len(reports)}, markers near the clip's edge: {edge}")
    for category, count in sorted(inside.items()):
        print(f"  {category}: {count} markers within the changed region")
    if inside:
        fail(f"{sum(inside.values())} markers within {args.margin / 2:.0f} um of the changed region")
    print(f"PASS clip drc: no marker within {args.margin / 2:.0f} um of the changed region {box}")


if __name__ == "__main__":
    main()
