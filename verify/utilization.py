#!/usr/bin/env python3
"""Core utilization"""

import argparse
import os
import sys

NAME = "utilization"

# Run under OpenROAD's Python, which has the database reader
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", os.path.abspath(__file__)] + sys.argv[1:])

parser = argparse.ArgumentParser(description="Core utilization of the floorplan and of later databases.")
parser.add_argument("floorplan", help="the floorplan database (2_floorplan.odb), which is judged")
parser.add_argument("later", nargs="*", help="placed or routed databases, reported beside it")
parser.add_argument("--band", nargs=2, type=float, default=(44.0, 46.0), metavar=("LOW", "HIGH"), help="starting utilization, percent")
parser.add_argument("--aspect", nargs=2, type=float, default=(1.25, 1.35), metavar=("LOW", "HIGH"), help="core width over height")
parser.add_argument("--csv", help="also write the table here")
parser.add_argument("--same-outline", action="store_true", help="also fail when a later database's die or core differs from the floorplan's")
args = parser.parse_args()


def measure(path):
    """Return the outline and the areas of one database in um and um2."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    figures = {
        "die_width": die.dx() / dbu, "die_height": die.dy() / dbu,
        "core_width": core.dx() / dbu, "core_height": core.dy() / dbu,
        "cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0, "cell_count": 0, "macro_count": 0,
    }

    # Sort every instance by kind
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        kind = master.getType()
        name = master.getName()
        if master.isBlock():
            figures["macros"] += area
            figures["macro_count"] += 1
        elif kind == "CORE_WELLTAP" or "__tap" in name:
            figures["taps"] += area
        elif kind == "CORE_SPACER" or "__fill" in name or "__decap" in name:
            figures["fill"] += area
        else:
            figures["cells"] += area
            figures["cell_count"] += 1
    figures["die_area"] = figures["die_width"] * figures["die_height"]
    figures["core_area"] = figures["core_width"] * figures["core_height"]
    figures["aspect"] = figures["core_width"] / figures["core_height"]
    core_area = figures["core_area"]
    figures["without_taps"] = 100 * (figures["cells"] + figures["macros"]) / core_area
    figures["with_taps"] = 100 * (figures["cells"] + figures["taps"] + figures["macros"]) / core_area
    figures["with_fill"] = 100 * (figures["cells"] + figures["taps"] + figures["fill"] + figures["macros"]) / core_area
    return figures


# Measure each database
results = []
for path in [args.floorplan] + args.later:
    if not os.path.isfile(path):
        print(f"{NAME}: cannot read {path}")
        print(f"{NAME}: FAIL")
        sys.exit(1)
    print(f"{NAME}: reading {path}", flush=True)
    results.append((os.path.basename(path), measure(path)))

# Print the table
rows = [
    ("die width x height, um", lambda f: f"{f['die_width']:.2f} x {f['die_height']:.2f}"),
    ("die area, mm2", lambda f: f"{f['die_area'] / 1e6:.4f}"),
    ("core width x height, um", lambda f: f"{f['core_width']:.2f} x {f['core_height']:.2f}"),
    ("core area, mm2", lambda f: f"{f['core_area'] / 1e6:.4f}"),
    ("core aspect", lambda f: f"{f['aspect']:.3f}"),
    ("standard cells", lambda f: f"{f['cell_count']}"),
    ("standard cell area, um2", lambda f: f"{f['cells']:.0f}"),
    ("tap area, um2", lambda f: f"{f['taps']:.0f}"),
    ("fill and decap area, um2", lambda f: f"{f['fill']:.0f}"),
    ("macros", lambda f: f"{f['macro_count']}"),
    ("macro area, um2", lambda f: f"{f['macros']:.0f}"),
    ("utilization, cells and macros, %", lambda f: f"{f['without_taps']:.2f}"),
    ("utilization, with taps, %", lambda f: f"{f['with_taps']:.2f}"),
    ("utilization, with taps and fill, %", lambda f: f"{f['with_fill']:.2f}"),
]
width = max(24, *(len(name) for name, _ in results))
print(f"{'':36} " + " ".join(f"{name:>{width}}" for name, _ in results))
for label, value in rows:
    print(f"{label:36} " + " ".join(f"{value(figures):>{width}}" for _, figures in results))
if args.csv:
    with open(args.csv, "w") as handle:
        handle.write("figure," + ",".join(name for name, _ in results) + "\n")
        for label, value in rows:
            handle.write(f"\"{label}\"," + ",".join(value(figures) for _, figures in results) + "\n")

# Judge the floorplan
failures = []
floorplan = results[0][1]
low, high = args.band
if not low <= floorplan["with_taps"] <= high:
    failures.append(f"starting utilization {floorplan['with_taps']:.2f}% (cells, taps and macros) is outside {low}% to {high}%")
if not args.aspect[0] <= floorplan["aspect"] <= args.aspect[1]:
    failures.append(f"core aspect {floorplan['aspect']:.3f} is outside {args.aspect[0]} to {args.aspect[1]}")

# Hold the later outlines to the floorplan's
if args.same_outline:
    for name, figures in results[1:]:
        changed = 0
        for outline in ("die", "core"):
            size = (figures[f"{outline}_width"], figures[f"{outline}_height"])
            planned = (floorplan[f"{outline}_width"], floorplan[f"{outline}_height"])
            if size != planned:
                failures.append(f"{name} {outline} is {size[0]:.2f} x {size[1]:.2f} um, the floorplan's {planned[0]:.2f} x {planned[1]:.2f} um")
                changed += 1
        if not changed:
            print(f"{NAME}: {name} keeps the floorplan's die and core")

print(f"{NAME}: starting utilization {floorplan['with_taps']:.2f}% in {results[0][0]}, band {low}% to {high}%, aspect {floorplan['aspect']:.3f}")
for name, figures in results[1:]:
    inside = "inside" if low <= figures["with_taps"] <= high else "outside"
    print(f"{NAME}: {name} {figures['with_taps']:.2f}%, {inside} the band (reported, not judged)")
for failure in failures:
    print(f"{NAME}: MISS {failure}")
print(f"{NAME}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
