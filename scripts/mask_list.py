#!/usr/bin/env python3
import argparse
import inspect
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

ROUTING = re.compile(r"^(M[1-9]|V[1-8])$", re.IGNORECASE)
MAX_WINDOWS = 100000


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, text=""):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(f"FAIL {text}")

    def finish(self, output):
        self.lines += self.failures
        if self.failures:
            count = len(self.failures)
            self.lines.append(f"FAIL mask list: {count} problem{'' if count == 1 else 's'}")
        else:
            self.lines.append("PASS mask list: only routing layers differ")
        text = "\n".join(self.lines) + "\n"
        sys.stdout.write(text)
        if output:
            Path(output).parent.mkdir(parents=True, exist_ok=True)
            Path(output).write_text(text)
        return 1 if self.failures else 0


# layer map
def split_name(text):
    text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", text or "").strip()
    if not text:
        return None
    words = text.split()
    base, _, suffix = words[0].partition(".")
    purpose = " ".join(words[1:]) or suffix.lower() or "drawing"
    return base, purpose


def read_lyp(path, names):
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        name = split_name(properties.findtext("name"))
        if source and name:
            names.setdefault((int(source[1]), int(source[2])), name + (path.name,))


def read_lyt(path, names):
    root = ElementTree.parse(path).getroot()
    properties_file = root.findtext("layer-properties_file")
    if properties_file and (path.parent / properties_file).is_file():
        read_lyp(path.parent / properties_file, names)
    for layer_map in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), split_name(name) + (path.name,))
    for symbol in root.iter("symbols"):
        match = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*", symbol.text or "")
        if match:
            names.setdefault((int(match[2]), int(match[3])), (match[1], "drawing", path.name))


def read_layer_map(path):
    path = Path(path)
    names = {}
    if path.is_dir():
        folder = path / "KLayout" if (path / "KLayout").is_dir() else path
        files = sorted(folder.glob("*.lyp")) + sorted(folder.glob("*.lyt"))
    elif path.is_file():
        files = [path]
    else:
        raise ValueError("no such file or folder")
    for file in files:
        if file.suffix == ".lyp":
            read_lyp(file, names)
        elif file.suffix == ".lyt":
            read_lyt(file, names)
        else:
            raise ValueError(f"{file} is neither a .lyp nor a .lyt file")
    if not names:
        raise ValueError("no layer is named there")
    return names, files


# layouts
class Side:
    def __init__(self, label, path):
        self.label = label
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top cells")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if not self.top.bbox(index).empty():
                self.layers[(info.layer, info.datatype)] = index
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        self.occurrence_cache = {}

    def occurrences(self, name):
        if name not in self.occurrence_cache:
            cell = self.cells[name]
            result = [db.ICplxTrans()] if cell.cell_index() == self.top.cell_index() else []
            for parent_array in cell.each_parent_inst():
                parent = self.layout.cell(parent_array.parent_cell_index())
                for outer in self.occurrences(parent.name):
                    for trans in parent_array.child_inst().cell_inst.each_cplx_trans():
                        result.append(outer * trans)
            self.occurrence_cache[name] = result
        return self.occurrence_cache[name]

    def instance_counts(self):
        names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        counts = Counter({self.top.name: 1})
        for index in self.layout.each_cell_top_down():
            parent = names[index]
            if counts[parent] == 0:
                continue
            children = Counter()
            for instance in self.layout.cell(index).each_inst():
                children[instance.cell_index] += instance.size()
            for child, number in children.items():
                counts[names[child]] += counts[parent] * number
        return counts

    def own_region(self, name, key):
        index = self.layers.get(key)
        return db.Region(self.cells[name].shapes(index)) if index is not None else db.Region()

    def own_texts(self, name, key):
        texts = Counter()
        index = self.layers.get(key)
        if index is not None:
            for shape in self.cells[name].shapes(index).each(db.Shapes.STexts):
                texts[(shape.text_string, shape.text_pos.x, shape.text_pos.y)] += 1
        return texts


# cell by cell differences, in the coordinates of each cell
class Differences:
    def __init__(self, final, metal):
        self.final = final
        self.metal = metal
        self.shapes = defaultdict(list)
        self.instances = defaultdict(list)
        self.cells_only = {"FINAL": [], "METAL": []}
        self.cell = None
        self.key = None
        self.errors = []
        diff = db.LayoutDiff()
        diff.on_begin_cell(self.guard(self.begin_cell))
        diff.on_begin_layer(self.guard(self.begin_layer))
        diff.on_cell_in_a_only(self.guard(lambda cell: self.cells_only["FINAL"].append(cell.name)))
        diff.on_cell_in_b_only(self.guard(lambda cell: self.cells_only["METAL"].append(cell.name)))
        diff.on_instance_in_a_only(self.guard(lambda array, _: self.instance(final, array)))
        diff.on_instance_in_b_only(self.guard(lambda array, _: self.instance(metal, array)))
        for event in ("polygon", "box", "path", "edge", "edge_pair"):
            getattr(diff, f"on_{event}_in_a_only")(self.guard(self.shape))
            getattr(diff, f"on_{event}_in_b_only")(self.guard(self.shape))
        diff.on_text_in_a_only(self.guard(self.text))
        diff.on_text_in_b_only(self.guard(self.text))
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.BoxesAsPolygons
                 | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.NoProperties
                 | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoLayerNames)
        diff.compare(final.top, metal.top, flags)
        if self.errors:
            raise RuntimeError(f"layout compare stopped: {self.errors[0]!r}")

    # KLayout only warns about an exception raised in an event handler, so each one is kept and raised afterwards.
    # The wrapper keeps the handler's number of arguments because KLayout passes that many.
    def guard(self, handler):
        def call(*args):
            try:
                handler(*args)
            except Exception as error:
                self.errors.append(error)
        count = len(inspect.signature(handler).parameters)
        return {1: lambda a: call(a), 2: lambda a, b: call(a, b), 3: lambda a, b, c: call(a, b, c)}[count]

    def begin_cell(self, cell_final, cell_metal):
        self.cell = (cell_final or cell_metal).name

    def begin_layer(self, info, index_final, index_metal):
        self.key = (info.layer, info.datatype)

    def instance(self, side, array):
        self.instances[(self.cell, side, side.layout.cell(array.cell_index).name)].append(array.cplx_trans)

    def shape(self, shape, _):
        self.shapes[(self.cell, self.key)].append(shape.bbox())

    def text(self, text, _):
        self.shapes[(self.cell, self.key)].append(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))

    def geometry_changed(self, name, key):
        xor = (self.final.own_region(name, key) ^ self.metal.own_region(name, key)).merged()
        return not xor.is_empty() or self.final.own_texts(name, key) != self.metal.own_texts(name, key)

    # every difference of one layer lies inside these windows, in top cell coordinates; None stands for the
    # whole layer once there are more than MAX_WINDOWS of them
    def windows(self, key):
        boxes = []
        for (name, change_key), changed in self.shapes.items():
            if change_key != key or name not in self.final.cells:
                continue
            if name == self.final.top.name:
                transforms = [db.ICplxTrans()]
                local = changed
            else:
                transforms = self.final.occurrences(name)
                local = [db.Box()]
                for box in changed:
                    local[0] += box
            if len(boxes) + len(transforms) * len(local) > MAX_WINDOWS:
                return None
            boxes += [box.transformed(trans) for trans in transforms for box in local]
        for (parent, side, child), transforms in self.instances.items():
            index = side.layers.get(key)
            if index is None or parent not in side.cells:
                continue
            box = side.cells[child].bbox(index)
            if box.empty():
                continue
            outers = side.occurrences(parent)
            if len(boxes) + len(outers) * len(transforms) > MAX_WINDOWS:
                return None
            boxes += [box.transformed(outer * trans) for outer in outers for trans in transforms]
        # a region drops boxes without area, and a cell that holds only texts on a layer has such a box
        region = db.Region()
        for box in boxes:
            region.insert(box.enlarged(1, 1))
        return region


# XOR in tiles on several threads; only the pieces that touch a tile edge are merged again, because merging the
# whole result of two unrelated layouts took longer than the XOR itself
def tiled_xor(final, metal, key, window, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = final.layout.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    empty = db.Region()
    frame = db.Box()
    for name, side in (("a", final), ("b", metal)):
        index = side.layers.get(key)
        if index is None:
            processor.input(name, empty)
        else:
            processor.input(name, side.layout, side.top.cell_index(), index)
            frame += side.top.bbox(index)
    if window is None:
        xor = "(a ^ b)"
    else:
        processor.input("w", window)
        frame = frame & window.bbox()
        xor = "((a & w) ^ (b & w))"
    processor.queue(f"var x = {xor} & _tile; var edges = _tile.edges; "
                    "_output(whole, x.not_interacting(edges)); _output(cut, x.interacting(edges))")
    whole = db.Region()
    cut = db.Region()
    processor.output("whole", whole)
    processor.output("cut", cut)
    processor.frame = frame.to_dtype(final.layout.dbu).enlarged(0.01)
    processor.execute("mask list")
    whole.merged_semantics = False
    cut.merge()
    return whole.count() + cut.count(), whole.area() + cut.area()


def text_difference(final, metal, key, window):
    counts = Counter()
    for side, sign in ((final, 1), (metal, -1)):
        index = side.layers.get(key)
        if index is None:
            continue
        if window is None:
            texts = db.Texts(side.top.begin_shapes_rec(index))
        else:
            # touching, not overlapping: a text has a box without area, which never overlaps a window
            iterator = db.RecursiveShapeIterator(side.layout, side.top, index, window, False)
            texts = db.Texts(iterator).interacting(window)
        for text in texts.each():
            counts[(text.string, text.x, text.y)] += sign
    return sum(abs(number) for number in counts.values())


def main():
    parser = argparse.ArgumentParser(description="List the layers in which two GDS files of the block differ.")
    parser.add_argument("final", help="GDS of the final revision")
    parser.add_argument("metal", help="GDS of the metal-only revision")
    parser.add_argument("--layer-map", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                        help="platform folder, .lyp or .lyt file that names the layers")
    parser.add_argument("--extra-layer", action="append", default=[], metavar="L/D=NAME",
                        help="name a layer that the map lacks; it must not differ, like a base layer")
    parser.add_argument("--full", action="store_true", help="XOR whole layers rather than the windows around changes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--planned", help="comma-separated masks that may differ; any other differing mask fails")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size of the XOR in um")
    parser.add_argument("-o", "--output", help="report file, written besides standard output")
    args = parser.parse_args()
    report = Report()
    try:
        compare(args, report)
    except RuntimeError as error:
        report.fail(f"compare stopped: {error}")
    return report.finish(args.output)


def compare(args, report):
    report.add(f"mask list of {args.metal} (METAL) against {args.final} (FINAL)")

    # layer names
    try:
        names, map_files = read_layer_map(args.layer_map)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        report.fail(f"layer map {args.layer_map} unreadable: {error}")
        return
    report.add(f"layer map: {', '.join(str(file) for file in map_files)}")
    for extra in args.extra_layer:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", extra)
        if not match:
            report.fail(f"--extra-layer {extra} is not L/D=NAME")
            return
        names[(int(match[1]), int(match[2]))] = (match[3], "drawing", "--extra-layer")
        report.add(f"named on the command line: {match[3]} {match[1]}/{match[2]}")

    # layouts
    sides = []
    for label, path in (("FINAL", args.final), ("METAL", args.metal)):
        if not Path(path).is_file():
            report.fail(f"{label} GDS {path} is missing")
            continue
        try:
            sides.append(Side(label, path))
        except (RuntimeError, ValueError) as error:
            report.fail(f"{label} GDS {path} unreadable: {error}")
    if len(sides) < 2:
        return
    final, metal = sides
    if abs(final.layout.dbu - metal.layout.dbu) > 1e-12:
        report.fail(f"database units differ: {final.layout.dbu} um in FINAL, {metal.layout.dbu} um in METAL")
        return
    if final.top.name != metal.top.name:
        report.fail(f"top cell {final.top.name} in FINAL, {metal.top.name} in METAL")
    report.add(f"top cell {final.top.name}, database unit {final.layout.dbu} um")
    report.add()

    keys = sorted(set(final.layers) | set(metal.layers))
    if not keys:
        report.fail("neither GDS draws any layer")
        return
    classes = {}
    for key in keys:
        if key not in names:
            classes[key] = "unknown"
        elif ROUTING.match(names[key][0]):
            classes[key] = "metal"
        else:
            classes[key] = "base"

    # a routing cell draws routing layers only, as the vias do; every other cell is a placed cell
    def drawn(side, name):
        cell = side.cells[name]
        return {key for key, index in side.layers.items() if not cell.bbox(index).empty()}

    routing = set()
    for name in set(final.cells) | set(metal.cells):
        layers = set()
        for side in (final, metal):
            if name in side.cells:
                layers |= drawn(side, name)
        if layers and all(classes[key] == "metal" for key in layers):
            routing.add(name)

    differences = Differences(final, metal)

    # layers
    rows = []
    same = []
    for key in keys:
        name, purpose, source = names.get(key, ("?", "", ""))
        label = f"{key[0]}/{key[1]}"
        note = []
        if key in final.layers and key in metal.layers:
            window = None if args.full else differences.windows(key)
            if window is not None and window.is_empty():
                same.append((name, label, classes[key]))
                continue
        else:
            window = None
            note.append("only in FINAL" if key in final.layers else "only in METAL")
        count, area = tiled_xor(final, metal, key, window, args.threads, args.tile)
        area *= final.layout.dbu ** 2
        texts = text_difference(final, metal, key, window)
        if count == 0 and texts == 0:
            same.append((name, label, classes[key]))
            continue
        if classes[key] == "metal" and name.upper() == "M1":
            note.append("metal mask, also drawn inside the standard cells")
        if source == "--extra-layer":
            note.append("named on the command line")
        rows.append((name, label, classes[key], purpose, count, area, texts, ", ".join(note)))
        if classes[key] == "base":
            report.fail(f"base layer {name} {label} ({purpose}) differs: XOR polygons {count}, "
                        f"area {area:.6f} um2, texts {texts}")
    for key in keys:
        if classes[key] == "unknown":
            report.fail(f"layer {key[0]}/{key[1]} is not named by the layer map")

    report.add("differing layers")
    report.add(f"{'name':<14}{'layer':<9}{'class':<9}{'purpose':<10}{'XOR polygons':>13}{'XOR area um2':>16}"
               f"{'texts':>8}  note")
    for name, label, kind, purpose, count, area, texts, note in rows:
        report.add(f"{name:<14}{label:<9}{kind:<9}{purpose:<10}{count:>13}{area:>16.6f}{texts:>8}  {note}".rstrip())
    if not rows:
        report.add("none")
    report.add()
    report.add(f"identical layers: {', '.join(f'{name} {label}' for name, label, _ in same) or 'none'}")
    report.add()

    # cells
    for label in ("FINAL", "METAL"):
        only = sorted(differences.cells_only[label])
        placed = [name for name in only if name not in routing]
        report.add(f"cells only in {label}: {len(only)}, of which placed cells: {len(placed)}")
        for name in placed:
            report.add(f"  {name}")
    changed = sorted({name for name, _ in differences.shapes if name in final.cells and name in metal.cells})
    for name in changed:
        if name == final.top.name:
            continue
        layers = [key for key in keys if (name, key) in differences.shapes and differences.geometry_changed(name, key)]
        if not layers:
            continue
        text = ", ".join(f"{names.get(key, ('?',))[0]} {key[0]}/{key[1]}" for key in layers)
        if name in routing:
            report.add(f"routing cell {name} is defined differently on {text}")
        else:
            report.fail(f"placed cell {name} is defined differently on {text}")
    report.add()

    # instances
    moved = defaultdict(lambda: [0, 0])
    for (_, side, child), transforms in differences.instances.items():
        moved[child][0 if side is final else 1] += len(transforms)
    final_counts = final.instance_counts()
    metal_counts = metal.instance_counts()
    report.add("instances by cell, flattened")
    report.add(f"{'cell':<28}{'kind':<9}{'FINAL':>10}{'METAL':>10}{'only FINAL':>12}{'only METAL':>12}")
    listed = 0
    for name in sorted(set(final_counts) | set(metal_counts) | set(moved)):
        count_final = final_counts.get(name, 0)
        count_metal = metal_counts.get(name, 0)
        removed, added = moved.get(name, (0, 0))
        if count_final == count_metal and removed == 0 and added == 0:
            continue
        kind = "routing" if name in routing else "placed"
        report.add(f"{name:<28}{kind:<9}{count_final:>10}{count_metal:>10}{removed:>12}{added:>12}")
        listed += 1
        if kind == "placed":
            report.fail(f"placed cell {name}: {count_final} instances in FINAL, {count_metal} in METAL, "
                        f"placements only in FINAL {removed}, only in METAL {added}")
    if not listed:
        report.add("none differ")
    for label, counts in (("FINAL", final_counts), ("METAL", metal_counts)):
        placed = sum(count for name, count in counts.items() if name not in routing and name != final.top.name)
        vias = sum(count for name, count in counts.items() if name in routing)
        report.add(f"{label}: {placed} placed cell instances, {vias} routing cell instances")
    report.add()

    masks = [f"{name} ({label})" for name, label, kind, purpose, *_ in rows if kind == "metal" and purpose == "drawing"]
    others = [f"{name} {purpose} ({label})" for name, label, kind, purpose, *_ in rows
              if kind == "metal" and purpose != "drawing"]
    report.add(f"masks re-ordered: {', '.join(masks) if masks else 'none'}")
    if args.planned:
        planned = set(args.planned.split(","))
        unplanned = [name for name, label, kind, purpose, *_ in rows
                     if kind == "metal" and purpose == "drawing" and name not in planned]
        if unplanned:
            report.fail(f"masks outside the planned set {args.planned} differ: {', '.join(unplanned)}")
        else:
            report.add(f"only planned masks differ ({args.planned})")
    if others:
        report.add(f"other routing datatypes differing: {', '.join(others)}")


if __name__ == "__main__":
    sys.exit(main())
