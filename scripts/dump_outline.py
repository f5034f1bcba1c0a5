#!/usr/bin/env python3
import argparse
import difflib
import glob
import os
import re
import sys

EDGES = ("south", "west", "north", "east", "inside")

# pin shapes turn about the pin's placement point
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def site_sizes():
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, so the ASAP7 LEF files cannot be found")
    sizes = {}
    for path in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")):
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^SITE (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, flags=re.S | re.M):
            sizes.setdefault(name, (float(width), float(height)))
    if not sizes:
        fail("no SITE in the LEF files under $FLOW_HOME/platforms/asap7/lef")
    return sizes


def dump(def_file):
    if not os.path.isfile(def_file):
        fail(f"{def_file} does not exist")
    with open(def_file) as stream:
        text = stream.read()

    design = re.search(r"^DESIGN (\S+)\s*;", text, flags=re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, flags=re.M)
    die = re.search(r"^DIEAREA\s+([^;]*);", text, flags=re.M)
    if not (design and units and die):
        fail(f"{def_file} lacks its DESIGN, UNITS or DIEAREA line")
    dbu = int(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) < 2:
        fail(f"unparsed DIEAREA {die.group(1)}")
    die_box = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))

    # core from the rows
    sizes = site_sizes()
    rows = []
    for row in re.findall(r"^ROW\s+([^;]*);", text, flags=re.M):
        match = re.fullmatch(r"\S+ (\S+) (-?\d+) (-?\d+) (N|S|FN|FS) DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?\s*", row)
        if not match or match.group(1) not in sizes:
            fail(f"unparsed row: ROW {row}")
        site, x, y, _, columns, lines, step_x, step_y = match.groups()
        x, y = int(x), int(y)
        rows.append((x, y,
                     x + (int(columns) - 1) * int(step_x or 0) + round(sizes[site][0] * dbu),
                     y + (int(lines) - 1) * int(step_y or 0) + round(sizes[site][1] * dbu)))
    if not rows:
        fail(f"{def_file} has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

    # pin shapes, placed
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, flags=re.S | re.M)
    if not pins:
        fail(f"{def_file} has no PINS section")
    count, body = int(pins.group(1)), pins.group(2)
    shapes = []
    names = 0
    for statement in body.split(";"):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            fail(f"unparsed pin: {statement.strip()[:80]}")
        name = tokens[1]
        names += 1
        before = len(shapes)
        pending = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                numbers = [t for t in tokens[index + 2:index + 10] if t not in ("(", ")")]
                if tokens[index + 2] != "(" or len(numbers) < 4:
                    fail(f"unparsed shape of pin {name}")
                pending.append((tokens[index + 1], [int(n) for n in numbers[:4]]))
                index += 10
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                if orientation not in ORIENTATIONS:
                    fail(f"pin {name} has the orientation {orientation}")
                a, b, c, d = ORIENTATIONS[orientation]
                for layer, (x1, y1, x2, y2) in pending:
                    xs = (a * x1 + b * y1, a * x2 + b * y2)
                    ys = (c * x1 + d * y1, c * x2 + d * y2)
                    shapes.append((name, layer, (x + min(xs), y + min(ys), x + max(xs), y + max(ys))))
                pending = []
                index += 6
            elif token in ("POLYGON", "VIA"):
                fail(f"pin {name} has a {token}, which this dump does not read")
            else:
                index += 1
        if pending or len(shapes) == before:
            fail(f"pin {name} has a shape without a placement, or no shape")
    if names != count:
        fail(f"the DEF announces {count} pins and lists {names}")

    # edge and order along it
    placed = []
    for name, layer, box in shapes:
        if box[1] <= die_box[1]:
            edge, position = "south", (box[0] + box[2]) / 2
        elif box[0] <= die_box[0]:
            edge, position = "west", (box[1] + box[3]) / 2
        elif box[3] >= die_box[3]:
            edge, position = "north", (box[0] + box[2]) / 2
        elif box[2] >= die_box[2]:
            edge, position = "east", (box[1] + box[3]) / 2
        else:
            edge, position = "inside", None
        placed.append((EDGES.index(edge), position, name, layer, box))
    placed.sort(key=lambda item: (item[0], item[1] if item[1] is not None else 0, item[4], item[2]))

    def um(value):
        return f"{value / dbu:.3f}"

    lines = [f"design {design.group(1)}",
             "die " + " ".join(um(v) for v in die_box),
             "core " + " ".join(um(v) for v in core)]
    order = {}
    for edge, position, name, layer, box in placed:
        if position is None:
            lines.append(f"pin {name} {layer} inside " + " ".join(um(v) for v in box))
        else:
            order[edge] = order.get(edge, 0) + 1
            lines.append(f"pin {name} {layer} {EDGES[edge]} {um(position)} {order[edge]} " + " ".join(um(v) for v in box))
    return lines


def load(path):
    if path.endswith(".def"):
        return dump(path)
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("design "):
        fail(f"{path} is not an outline dump")
    return lines


# supply pins inside the die follow the mesh of each outline, so only their names and layers are compared
def pin_order(lines, path):
    shapes = []
    inside = set()
    for line in lines[3:]:
        fields = line.split()
        if fields[0] != "pin" or len(fields) != (8 if fields[3:4] == ["inside"] else 10):
            fail(f"unparsed line of {path}: {line}")
        if fields[3] == "inside":
            inside.add(f"{fields[1]} {fields[2]} inside")
        else:
            shapes.append(" ".join(fields[1:4] + fields[5:6]))
    return shapes + sorted(inside)


def compare_order(old, new, paths):
    difference = list(difflib.unified_diff(pin_order(old, paths[0]), pin_order(new, paths[1]),
                                           paths[0], paths[1], lineterm="", n=0))
    if difference:
        print("\n".join(difference[:60]))
        changed = sum(1 for line in difference[2:] if line[:1] in "+-")
        fail(f"pin order or layers differ in {changed} lines")
    die = [float(value) for value in new[1].split()[1:]]
    width, height = die[2] - die[0], die[3] - die[1]
    print(new[1])
    print(new[2])
    print(f"die {width:.3f} x {height:.3f} um, {width * height:.1f} um2, width / height {width / height:.3f}")
    counts = {}
    shapes = pin_order(new, paths[1])
    for shape in shapes:
        edge, layer = shape.split()[2], shape.split()[1]
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    for (edge, layer), count in sorted(counts.items()):
        print(f"{edge} {layer}: {count} pins")
    print(f"pin order and layers match: {len(shapes)} pins")


def main():
    parser = argparse.ArgumentParser(
        description="Write the die and core boxes and every pin of a DEF as plain text, one pin shape a line "
        "(name, layer, edge, position along the edge in um, order along the edge from its west or south end), "
        "or compare two dumps or DEFs.")
    parser.add_argument("inputs", nargs="+", help="a DEF to dump, or with --compare two dumps or DEFs")
    parser.add_argument("-o", "--output", help="file to write, instead of standard output")
    parser.add_argument("--compare", action="store_true", help="fail when the two inputs differ")
    parser.add_argument("--order", action="store_true",
                        help="with --compare, compare only each pin's layer, edge and order along the edge, "
                        "so that an outline of its own may place the same pins")
    args = parser.parse_args()
    if args.order and not args.compare:
        fail("--order needs --compare")

    if args.compare:
        if len(args.inputs) != 2:
            fail("--compare takes two inputs")
        old, new = (load(path) for path in args.inputs)
        if args.order:
            compare_order(old, new, args.inputs)
            return
        difference = list(difflib.unified_diff(old, new, args.inputs[0], args.inputs[1], lineterm="", n=0))
        if difference:
            print("\n".join(difference[:60]))
            changed = sum(1 for line in difference[2:] if line[:1] in "+-")
            fail(f"outlines differ in {changed} lines")
        counts = {}
        for line in old:
            fields = line.split()
            if fields[0] == "pin":
                key = (fields[3], fields[2])
                counts[key] = counts.get(key, 0) + 1
        print(old[1])
        print(old[2])
        for (edge, layer), count in sorted(counts.items()):
            print(f"{edge} {layer}: {count} pin shapes")
        print(f"outlines match: {len(old)} lines")
        return

    if len(args.inputs) != 1:
        fail("a dump takes one DEF")
    lines = dump(args.inputs[0])
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"{args.output}: {len(lines) - 3} pin shapes")
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
