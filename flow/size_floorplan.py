#!/usr/bin/env python3
"""Write die, core and notch of the L-shaped floorplan from the synthesis area report."""
import argparse
import math
import re
import sys

SITE_W = 0.054          # asap7sc7p5t site
ROW_H = 0.27
MARGIN = 1.08           # die edge to core: pin escape, 20 sites and 4 rows
UTIL = 0.54             # cells and macros over the L
ASPECT = 1.6            # box width over height
NOTCH_W = 0.40          # of the box width
NOTCH_H = 0.45          # of the box height


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"MACRO {macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"size_floorplan: no SIZE for {macro} in {path}")
    return float(found.group(1)) * float(found.group(2))


def lib_area(path, cell):
    text = open(path).read()
    found = re.search(rf"cell\s*\(\s*\"?{cell}\"?\s*\)\s*{{.*?area\s*:\s*([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"size_floorplan: no area for {cell} in {path}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="yosys stat report with Liberty areas (synth_stat.txt)")
    parser.add_argument("--macro", nargs=3, action="append", metavar=("NAME", "LEF", "LIB"), required=True)
    args = parser.parse_args()

    text = open(args.stat).read()
    chip = re.findall(r"Chip area for (?:top )?module '\\?bergamot_psw':\s*([\d.]+)", text)
    if not chip:
        sys.exit(f"size_floorplan: no chip area in {args.stat}")
    chip_area = float(chip[-1])

    # Yosys counts a macro at its Liberty area; the floorplan needs its LEF footprint.
    cell_area = chip_area
    macro_area = 0.0
    macro_count = 0
    for name, lef, lib in args.macro:
        counts = re.findall(rf"^\s+(\d+)\s+(?:[\d.E+-]+\s+)?{name}\s*$|^\s+{name}\s+(\d+)\s*$", text, re.M)
        count = max((int(a or b) for a, b in counts), default=0)
        if count == 0:
            sys.exit(f"size_floorplan: no {name} in {args.stat}")
        cell_area -= count * lib_area(lib, name)
        macro_area += count * lef_size(lef, name)
        macro_count += count

    l_area = (cell_area + macro_area) / UTIL
    box_area = l_area / (1 - NOTCH_W * NOTCH_H)
    height = math.sqrt(box_area / ASPECT)
    rows = math.ceil(height / ROW_H)
    sites = math.ceil(ASPECT * rows * ROW_H / SITE_W)
    core_w = sites * SITE_W
    core_h = rows * ROW_H
    notch_w = round(NOTCH_W * sites) * SITE_W
    notch_h = round(NOTCH_H * rows) * ROW_H
    util = (cell_area + macro_area) / (core_w * core_h - notch_w * notch_h)

    x0, y0 = MARGIN, MARGIN
    x1, y1 = x0 + core_w, y0 + core_h
    die_w, die_h = x1 + MARGIN, y1 + MARGIN
    print(f"# Written by flow/size_floorplan.py from {args.stat}")
    print(f"# cells {cell_area:.1f} um2, {macro_count} macros {macro_area:.1f} um2, L {core_w * core_h - notch_w * notch_h:.1f} um2, utilisation {100 * util:.1f}%")
    print(f"export DIE_AREA = 0 0 {die_w:.3f} {die_h:.3f}")
    print(f"export CORE_AREA = {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
    print(f"export NOTCH_AREA = {x1 - notch_w:.3f} {y1 - notch_h:.3f} {x1:.3f} {y1:.3f}")
    print(f"export FLOORPLAN_CELL_AREA = {cell_area:.2f}")
    print(f"export FLOORPLAN_MACRO_AREA = {macro_area:.2f}")
    print(f"export FLOORPLAN_UTIL = {UTIL}")


if __name__ == "__main__":
    main()
