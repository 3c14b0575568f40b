#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_lef(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise ValueError(f"{path}: {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                sizes[name] = width * height
                kind_line = re.search(r"\bCLASS\s+([^;]+);", body)
                classes[name] = " ".join(kind_line.group(1).split()) if kind_line else ""
    return sizes, classes, sites


def physical_only(master, lef_class):
    return lef_class.startswith(("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")) or "__decap_" in master


def main():
    parser = argparse.ArgumentParser(description="starting utilization of a floorplan DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, required=True, help="percentage points either way")
    args = parser.parse_args()

    try:
        sizes, classes, sites = read_lef(args.lef)
        text = Path(args.def_file).read_text()
    except (OSError, ValueError) as error:
        print(f"MISS  {error}")
        return 1

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not units or not components or not rows:
        print(f"MISS  {args.def_file}: no units, components or rows")
        return 1
    dbu = int(units.group(1))

    # core: the bounding box of the rows
    left, bottom, right, top = None, None, None, None
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            print(f"MISS  row site {site} is in no LEF")
            return 1
        x, y = int(x) / dbu, int(y) / dbu
        width = (int(columns) - 1) * int(step_x) / dbu + sites[site][0]
        height = (int(lines) - 1) * int(step_y) / dbu + sites[site][1]
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = x + width if right is None else max(right, x + width)
        top = y + height if top is None else max(top, y + height)
    core = (right - left) * (top - bottom)

    # instances by kind
    cells = macros = physical = 0
    cell_area = macro_area = 0.0
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.M)
    if len(instances) != int(components.group(1)):
        print(f"MISS  {len(instances)} components read, the DEF declares {components.group(1)}")
        return 1
    for name, master in instances:
        if master not in sizes:
            print(f"MISS  {name}: master {master} is in no LEF")
            return 1
        if classes[master].startswith("BLOCK"):
            macros += 1
            macro_area += sizes[master]
        elif physical_only(master, classes[master]):
            physical += 1
        else:
            cells += 1
            cell_area += sizes[master]

    utilization = 100.0 * (cell_area + macro_area) / core
    print(f"core {right - left:.2f} x {top - bottom:.2f} um = {core:.0f} um2, the bounding box of the rows")
    print(f"cells {cells}, {cell_area:.0f} um2")
    print(f"macros {macros}, {macro_area:.0f} um2")
    print(f"taps and other physical cells {physical}, not counted")
    line = f"utilization {utilization:.2f}%, target {args.target:g}% +- {args.tolerance:g} points"
    if abs(utilization - args.target) <= args.tolerance:
        print(f"ok    {line}")
        return 0
    print(f"MISS  {line}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
