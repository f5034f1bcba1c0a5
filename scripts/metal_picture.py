#!/usr/bin/env python3
"""Picture of revision 3's metal change: the die, its macros, the spares that the change uses, the wires that it
cut and the wires that it added, coloured by layer. Written as SVG and turned into PNG by ImageMagick."""
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import metal_wires  # noqa: E402

COLOURS = {"M2": "#3b82f6", "M3": "#22c55e", "M4": "#f97316", "V1": "#3b82f6", "V2": "#22c55e", "V3": "#f97316"}


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--metal-def", required=True, help="changed layout (6_1_metal.def)")
    parser.add_argument("--routed", required=True, help="routing session's DEF, whose metal_route_* nets are the added wires")
    parser.add_argument("--cut-report", required=True)
    parser.add_argument("--spares", required=True, help="the stage's table of used spares")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--metals", default="M2,M3,M4")
    parser.add_argument("--vias", default="VIA12,VIA23,VIA34")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    metal_wires.CHANGE_METALS[:] = arguments.metals.split(",")
    metal_wires.CHANGE_VIAS[:] = arguments.vias.split(",")

    text = Path(arguments.metal_def).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = macro_sizes(arguments.macro_lef)
    macros = []
    for name, master, x, y in re.findall(r"^    - (\S+) (\S+) \+ FIXED \( (\d+) (\d+) \) \S+ ;", text, re.M):
        if master in sizes:
            macros.append((int(x) / dbu, int(y) / dbu) + sizes[master])
    if not macros:
        metal_wires.fail("no macro found in the changed layout")
    widths, vias = metal_wires.read_tech(arguments.tech_lef, dbu)

    routed = metal_wires.Def(arguments.routed)
    added = []
    for name in routed.names:
        if name.startswith("metal_route_"):
            _, _, tokens = metal_wires.split_entry(name, routed.entries[name])
            added += [metal_wires.Element(name, words, widths, vias) for words in tokens]
    cut = []
    for line in Path(arguments.cut_report).read_text().splitlines():
        if line.startswith("cut ") and not line.startswith("cut on "):
            words = line.split()
            cut.append(metal_wires.Element(words[1], words[2:], widths, vias))
    if not added:
        metal_wires.fail("no added wire in the routing session's DEF")
    spares = []
    for line in Path(arguments.spares).read_text().splitlines():
        if line and not line.startswith("#") and len(line.split()) > 3 and "," in line.split()[3]:
            x, y = (float(value) for value in line.split()[3].split(","))
            spares.append((x, y))

    scale = 4.0
    width, height = die[2] * scale, die[3] * scale
    legend = 28
    shapes = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width + 20:.0f}" height="{height + 20 + legend:.0f}">',
              f'<rect x="0" y="0" width="{width + 20:.0f}" height="{height + 20 + legend:.0f}" fill="black"/>',
              f'<g transform="translate(10,{10 + legend}) scale({scale},{-scale}) translate(0,{-die[3]})">',
              f'<rect x="0" y="0" width="{die[2]}" height="{die[3]}" fill="#1f1f1f" stroke="#888" stroke-width="0.3"/>']
    for x, y, w, h in macros:
        shapes.append(f'<rect x="{x}" y="{y}" width="{w}" height="{h}" fill="#3a3a3a" stroke="#777" stroke-width="0.2"/>')
    for element in cut:
        for layer, (x1, y1, x2, y2) in element.shapes:
            if layer.startswith("M") and layer != "M1":
                shapes.append(f'<rect x="{x1 / dbu - 0.3}" y="{y1 / dbu - 0.3}" width="{(x2 - x1) / dbu + 0.6}" '
                              f'height="{(y2 - y1) / dbu + 0.6}" fill="#ff3030"/>')
    for layer_name in metal_wires.CHANGE_METALS:
        for element in added:
            if element.kind == "segment" and element.layer == layer_name:
                x1, y1, x2, y2 = element.span
                shapes.append(f'<rect x="{x1 / dbu - 0.2}" y="{y1 / dbu - 0.2}" width="{(x2 - x1) / dbu + 0.4}" '
                              f'height="{(y2 - y1) / dbu + 0.4}" fill="{COLOURS.get(layer_name, "white")}"/>')
    for x, y in spares:
        shapes.append(f'<circle cx="{x}" cy="{y}" r="1.2" fill="#ff6060"/>')
    shapes.append("</g>")
    entries = [(f"added on {layer}", COLOURS.get(layer, "white")) for layer in metal_wires.CHANGE_METALS]
    entries += [("cut", "#ff3030"), (f"spares used ({len(spares)})", "#ff6060")]
    x = 10
    for label, colour in entries:
        shapes.append(f'<rect x="{x}" y="8" width="14" height="10" fill="{colour}"/>')
        shapes.append(f'<text x="{x + 18}" y="17" fill="white" font-family="DejaVu Sans" font-size="13">{label}</text>')
        x += 30 + 8 * len(label)
    shapes.append("</svg>")
    with tempfile.TemporaryDirectory() as folder:
        svg = Path(folder) / "picture.svg"
        svg.write_text("\n".join(shapes) + "\n")
        subprocess.run(["magick", str(svg), "+dither", "-colors", "40", "-strip", f"PNG8:{arguments.output}"],
                       check=True)
    print(f"metal picture: {len(added)} added and {len(cut)} cut wires and vias, {len(spares)} spares, {arguments.output}")


if __name__ == "__main__":
    main()
