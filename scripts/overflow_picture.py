#!/usr/bin/env python3
"""Draws the gcell edges over capacity of one or more global routes on the die with its macros, as an SVG.

Each panel is LABEL=REPORT, a congestion report written by global_route -congestion_report_file. The macros
(sized by the LEF files given) come from the FIXED or PLACED components of a placed DEF whose master names start with fakeram. The script
exits 1 if a report holds a violation it cannot read, or if the DEF has no die area or no macro.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("panels", nargs="+", metavar="LABEL=REPORT")
parser.add_argument("--lef", action="append", required=True, help="LEF file of a macro, for its size")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


text = open(arguments.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    fail(f"{arguments.def_file} has no UNITS or DIEAREA")
dbu = int(units.group(1))
die_w, die_h = int(die.group(3)) / dbu, int(die.group(4)) / dbu
macros = [(int(x) / dbu, int(y) / dbu, master) for master, x, y in
          re.findall(r"^\s*- \S+ (fakeram\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)]
if not macros:
    fail(f"{arguments.def_file} places no macro")
sizes = {}
for name in arguments.lef:
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(name).read(), re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
missing = sorted({master for _, _, master in macros} - set(sizes))
if missing:
    fail(f"no size in the LEF files for {', '.join(missing)}")

scale = 3.0
margin = 20
panel_h = die_h * scale + 40
lines = []
for index, panel in enumerate(arguments.panels):
    if "=" not in panel:
        fail(f"panel {panel} is not LABEL=REPORT")
    label, report = panel.split("=", 1)
    content = open(report).read()
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", content)
    if len(boxes) != content.count("violation type"):
        fail(f"{report}: {content.count('violation type')} violations but {len(boxes)} boxes read")
    top = margin + index * panel_h
    lines.append(f'<text x="{margin}" y="{top + 14}" font-size="14" font-family="DejaVu Sans">'
                 f'{label}: {len(boxes)} gcell edges over capacity</text>')
    lines.append(f'<rect x="{margin}" y="{top + 24}" width="{die_w * scale}" height="{die_h * scale}" '
                 f'fill="white" stroke="black"/>')
    for x, y, master in macros:
        width, height = sizes[master]
        lines.append(f'<rect x="{margin + x * scale}" y="{top + 24 + (die_h - y - height) * scale}" '
                     f'width="{width * scale}" height="{height * scale}" fill="#c8c8c8" stroke="#808080"/>')
    for lx, ly, ux, uy in boxes:
        cx = margin + (float(lx) + float(ux)) / 2 * scale
        cy = top + 24 + (die_h - (float(ly) + float(uy)) / 2) * scale
        lines.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="4" fill="red"/>')

width = die_w * scale + 2 * margin
height = margin + len(arguments.panels) * panel_h
with open(arguments.output, "w") as svg:
    svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
    svg.write(f'<rect width="100%" height="100%" fill="white"/>\n')
    svg.write("\n".join(lines) + "\n</svg>\n")
