#!/usr/bin/env python3
"""Rows and cells in the channels of the north macro row of a placed DEF.

For each channel between two north macros (and the bands at the core's west and east ends) it prints the
row length that the placer can use above the channel's mouth, the standard cells placed there and their
density, and then the density of the band below the north row in 40 um columns. It reads the DEF's DIEAREA,
ROWS and COMPONENTS and the cell sizes of the LEF files given; it exits 1 if any of them is missing, if the
north row holds no macro, or if a placed cell has no size in the LEF files.
"""
import argparse
import glob
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True, help="LEF file or glob, for the cells' sizes")
parser.add_argument("--macro", default="fakeram_256x128", help="master of the north row's macros")
parser.add_argument("--mouth-um", type=float, default=12.0, help="depth of the channels' soft mouth below the row")
parser.add_argument("--band-um", type=float, default=40.0, help="height of the band below the mouth")
parser.add_argument("--halo-um", type=float, default=2.0, help="row halo at each side of a macro")
parser.add_argument("--check", action="store_true",
                    help="exit 1 if a channel between two north macros holds less than the rows its macros and halos leave")
parser.add_argument("--extract", metavar="DEF", help="write the rows and macros of the north row alone to DEF, as a case")
arguments = parser.parse_args()


def fail(message):
    print(f"channel report: {message}", file=sys.stderr)
    sys.exit(1)


sizes = {}
lef_files = [name for pattern in arguments.lef for name in sorted(glob.glob(pattern))]
if not lef_files:
    fail("no LEF file matches " + " ".join(arguments.lef))
for name in lef_files:
    text = open(name).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

text = open(arguments.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
rows = re.findall(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;", text, re.M)
if not units or not components or not rows:
    fail(f"{arguments.def_file} lacks UNITS, COMPONENTS or ROW lines")
dbu = int(units.group(1))

macros = []
cells = []
for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+", components.group(1),
                         re.M):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu
    if master == arguments.macro:
        macros.append((x, y, name))
    elif master.startswith(("TAPCELL", "FILL", "DECAP", "fakeram")):
        continue
    elif master not in sizes:
        fail(f"cell {name} of master {master} has no size in the LEF files")
    else:
        width, height = sizes[master]
        cells.append((x, y, width * height))
if not macros or arguments.macro not in sizes:
    fail(f"no placed {arguments.macro}, or no size for it in the LEF files")

macro_width, macro_height = sizes[arguments.macro]
north_y = min(y for _, y, _ in macros)
top_y = north_y + macro_height
macros.sort()
row_spans = [(int(x) / dbu, int(y) / dbu, int(x) / dbu + int(count) * int(step) / dbu) for x, y, count, step in rows]
site_width = int(rows[0][3]) / dbu
core_lx = min(lx for lx, _, _ in row_spans)
core_ux = max(ux for _, _, ux in row_spans)


def row_length(lx, ux, ly, uy):
    return sum(max(0.0, min(ux, row_ux) - max(lx, row_lx)) for row_lx, y, row_ux in row_spans if ly <= y < uy)


def cell_area(lx, ux, ly, uy):
    chosen = [area for x, y, area in cells if lx <= x < ux and ly <= y < uy]
    return len(chosen), sum(chosen)


if arguments.extract:
    with open(arguments.extract, "w") as case:
        case.write(f"# north row of {arguments.def_file}, written by scripts/channel_report.py --extract\n")
        for line in text.splitlines():
            if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA")):
                case.write(line + "\n")
        for line in re.findall(r"^\s*ROW .*$", text, re.M):
            y = int(line.split()[4]) / dbu
            if north_y <= y < top_y:
                case.write(line.strip() + "\n")
        case.write(f"COMPONENTS {len(macros)} ;\n")
        for x, y, name in macros:
            case.write(f"    - {name} {arguments.macro} + FIXED ( {round(x * dbu)} {round(y * dbu)} ) N ;\n")
        case.write("END COMPONENTS\nEND DESIGN\n")

upper = north_y + arguments.mouth_um
row_heights = sorted({y for _, y, _ in row_spans if upper <= y < top_y})
short = []
edges = [(core_lx, "core west")] + [(x, name) for x, _, name in macros] + [(core_ux, "core east")]
print(f"# channels of the north row ({len(macros)} {arguments.macro}, y {north_y:.2f} to {top_y:.2f} um), "
      f"counted above y {upper:.2f} um")
print(f"{'channel, x um':>24} {'width':>7} {'row um':>9} {'of full':>8} {'cells':>6} {'density':>8}")
for (left_x, left_name), (right_x, right_name) in zip(edges, edges[1:]):
    lx = left_x if left_name == "core west" else left_x + macro_width
    ux = right_x
    if ux - lx <= 0.5:
        continue
    full = (ux - lx) * (top_y - upper) / 0.27
    length = row_length(lx, ux, upper, top_y)
    count, area = cell_area(lx, ux, upper, top_y)
    print(f"{lx:11.2f} to {ux:8.2f} {ux - lx:7.2f} {length:9.1f} {100 * length / full:7.1f}% {count:6d} "
          f"{100 * area / ((ux - lx) * (top_y - upper)):7.1f}%")
    if "core" not in left_name + right_name:
        # rows end at a site on each side of the halo, so up to two sites a row are lost to snapping
        expected = len(row_heights) * (ux - lx - 2 * arguments.halo_um)
        if length < expected - len(row_heights) * 2 * site_width:
            short.append(f"FAIL channel {lx:.2f} to {ux:.2f} um holds {length:.1f} um of rows, under the "
                         f"{expected:.1f} um of {len(row_heights)} rows that its macros and halos leave")

band_ly = north_y - arguments.mouth_um - arguments.band_um
band_uy = north_y - arguments.mouth_um
print(f"# band below the mouths, y {band_ly:.2f} to {band_uy:.2f} um")
x = core_lx
while x < core_ux - 0.5:
    ux = min(core_ux, x + 40.0)
    count, area = cell_area(x, ux, band_ly, band_uy)
    print(f"{x:11.2f} to {ux:8.2f} {count:6d} cells {100 * area / ((ux - x) * (band_uy - band_ly)):6.1f}%")
    x = ux

if arguments.check:
    for line in short:
        print(line)
    if short:
        sys.exit(1)
    print(f"channel check: every channel between two north macros holds its full rows, {len(row_heights)} rows "
          f"above the mouths")
