#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# the base starts at 44%, which the grid of rows can only approach, and the final revision at most at 48%
LIMITS = {"base": (43.5, 44.5), "final": (0.0, 48.0), "compact": (0.0, 60.0)}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lefs():
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, so the ASAP7 LEF files cannot be found")
    files = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef"))
    if not files:
        fail("no LEF files under $FLOW_HOME/platforms/asap7/lef")
    macros = {}
    sites = {}
    for path in files:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                    table = macros if words[0] == "MACRO" else sites
                    table.setdefault(name, {"class": None, "size": None})
                elif name and words[:1] == ["CLASS"] and table[name]["class"] is None:
                    table[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and table[name]["size"] is None:
                    table[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros, sites


def netlist_area(path, macros):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as stream:
        text = stream.read()
    if len(re.findall(r"^\s*module\s", text, flags=re.M)) != 1:
        fail(f"{path} must hold exactly one module")
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    count = dict.fromkeys(area, 0)
    for master in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\(.*?\)\s*)?\\?[^\s(]+\s*\(", text, flags=re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        view = macros.get(master)
        if view is None or view["size"] is None:
            fail(f"{master} has no LEF view with a size")
        kind = {"BLOCK": "macros", "CORE SPACER": "fill", "CORE WELLTAP": "taps"}.get(view["class"], "cells")
        area[kind] += view["size"][0] * view["size"][1]
        count[kind] += 1
    return area, count


def main():
    parser = argparse.ArgumentParser(
        description="Utilization of a DEF: standard cells (tap cells and ties included) and macros over the core, "
        "the bounding box of the rows. Fill and decap cells are not counted.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", choices=sorted(LIMITS), default="final",
                        help="base: the outline at the floorplan's start, final: the last revision")
    parser.add_argument("--netlist",
                        help="take the cells from this synthesized netlist, as the flow's utilization setting counts them, "
                        "and only the core from the DEF")
    args = parser.parse_args()
    low, high = LIMITS[args.limit]

    if not os.path.isfile(args.def_file):
        fail(f"{args.def_file} does not exist")
    with open(args.def_file) as stream:
        text = stream.read()
    macros, sites = read_lefs()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, flags=re.M)
    if not units:
        fail("the DEF has no UNITS line")
    dbu = float(units.group(1))

    # core from the rows
    rows = re.findall(r"^ROW\s+([^;]*);", text, flags=re.M)
    if not rows:
        fail("the DEF has no rows")
    box = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for row in rows:
        match = re.fullmatch(r"\S+ (\S+) (-?\d+) (-?\d+) (N|S|FN|FS) DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?\s*", row)
        if not match or match.group(1) not in sites:
            fail(f"unparsed row: ROW {row}")
        site, x, y, _, columns, lines, step_x, step_y = match.groups()
        width, height = sites[site]["size"]
        x = int(x) / dbu
        y = int(y) / dbu
        step_x = int(step_x or 0) / dbu
        step_y = int(step_y or 0) / dbu
        box[0] = min(box[0], x)
        box[1] = min(box[1], y)
        box[2] = max(box[2], x + (int(columns) - 1) * step_x + width)
        box[3] = max(box[3], y + (int(lines) - 1) * step_y + height)
    core_area = (box[2] - box[0]) * (box[3] - box[1])

    # instances by LEF class
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        fail("the DEF has no COMPONENTS section")
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    count = dict.fromkeys(area, 0)
    spare_area = 0.0
    spare_count = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component: {statement.strip()[:80]}")
        master = macros.get(words[2])
        if master is None or master["size"] is None:
            fail(f"{words[2]} has no LEF view with a size")
        kind = {"BLOCK": "macros", "CORE SPACER": "fill", "CORE WELLTAP": "taps"}.get(master["class"], "cells")
        area[kind] += master["size"][0] * master["size"][1]
        count[kind] += 1
        if words[1].startswith("spare_c"):
            spare_area += master["size"][0] * master["size"][1]
            spare_count += 1
    if sum(count.values()) != int(section.group(1)):
        fail(f"the DEF announces {section.group(1)} components and lists {sum(count.values())}")

    # spare cells are placed by the layout, so they are counted from the DEF on top of the netlist's cells
    if args.netlist:
        area, count = netlist_area(args.netlist, macros)
        area["cells"] += spare_area
        count["cells"] += spare_count
        if spare_count:
            print(f"  spare cells from the DEF: {spare_count}, {spare_area:.1f} um2")
    used = area["cells"] + area["taps"] + area["macros"]
    utilization = 100.0 * used / core_area
    print(f"{args.def_file}: core {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, {core_area:.1f} um2")
    for kind, label in (("cells", "standard cells"), ("taps", "tap cells"), ("macros", "macros"), ("fill", "fill and decap, not counted")):
        print(f"  {label}: {count[kind]}, {area[kind]:.1f} um2")
    print(f"utilization {utilization:.2f}% (from {low:g}% to {high:g}%, {args.limit})")
    if not low <= utilization <= high:
        fail(f"utilization {utilization:.2f}% is outside {low:g}% to {high:g}%")
    print("utilization: passed")


if __name__ == "__main__":
    main()
