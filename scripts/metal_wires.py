#!/usr/bin/env python3
"""Wires of revision 3's metal-only change, in the routed DEF of the final revision.

cut:    from the DEF with the changed connections (every wire still as routed) and the change record of
        flow/metal_eco.tcl, cut from each touched net only the wires that reached a pin that left it, on the
        layers that the change may use, patch what the cut leaves under a layer's least area or as a line end
        in front of other nets' metal, and list the connections that are still to be routed (the routing
        tasks, each with its pins without wires and, for each wired piece of the net, the shapes that the new
        route may end on).
splice: add the wires that flow/metal_route.tcl drew for the tasks to their nets, check that they lie on the
        change's layers alone and that nothing else in the DEF differs, and report the wires cut and added.

Each DEF wire statement is one element: a segment, a via or a patch (RECT), as the flow's DEF writer gives
them. Anything else on a touched net fails.
"""
import argparse
import re
import sys
from collections import defaultdict

CHANGE_METALS = ["M2", "M3"]
CHANGE_VIAS = ["VIA12", "VIA23"]
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
AREAS = {}
LINE_ENDS = {}
NET_ENTRY = re.compile(r"^    - (\S+)")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# ---------------------------------------------------------------------------------------------------------------
# technology: routing layer widths and via shapes, in DEF units


def read_tech(path, dbu):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as stream:
        for raw in stream:
            words = raw.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                continue
            if words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                continue
            if words[0] == "END":
                if via is not None and len(words) > 1 and words[1] == via:
                    via = None
                    via_layer = None
                elif layer is not None and len(words) > 1 and words[1] == layer:
                    layer = None
                continue
            if via is not None:
                if words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT":
                    x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                    vias[via].append((via_layer, (x1, y1, x2, y2)))
                continue
            if layer is not None and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1]) * dbu)
            if layer is not None and words[0] == "AREA" and layer not in AREAS:
                AREAS[layer] = round(float(words[1]) * dbu * dbu)
    read_line_ends(path, dbu)
    for name in CHANGE_VIAS:
        if name not in vias:
            fail(f"the technology LEF has no via {name}")
    for name in CHANGE_METALS:
        if name not in widths:
            fail(f"the technology LEF has no width for {name}")
    return widths, vias


def read_line_ends(path, dbu):
    """Each routing layer's end-of-line rule, in DEF units: the longest edge that counts as a line end, the space
    it needs ahead and the reach to either side, the end-to-end space and the corner space."""
    with open(path) as stream:
        text = "\n".join(line.split("#")[0] for line in stream)
    for match in re.finditer(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.MULTILINE | re.DOTALL):
        layer, body = match.group(1), match.group(2)
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        rules = re.findall(r"(?<![A-Z_])SPACING\s+(\S+)\s+ENDOFLINE\s+(\S+)\s+WITHIN\s+(\S+)([^;]*)", body)
        if not rules:
            continue
        corners = [float(value) for value in re.findall(r"CORNERSPACING[^;]*?(?<![A-Z_])SPACING\s+(\S+)", body)]
        ends = [float(value) for _, _, _, rest in rules for value in re.findall(r"ENDTOEND\s+(\S+)", rest)]
        LINE_ENDS[layer] = {
            "width": round(max(float(rule[1]) for rule in rules) * dbu),
            "space": round(max(float(rule[0]) for rule in rules) * dbu),
            "within": round(max(float(rule[2]) for rule in rules) * dbu),
            "end_to_end": round(max(ends, default=0) * dbu),
            "corner": round(max(corners, default=0) * dbu),
        }


# ---------------------------------------------------------------------------------------------------------------
# DEF


class Def:
    """The DEF as text, with the NETS section cut into one entry a net."""

    def __init__(self, path):
        with open(path) as stream:
            lines = stream.read().split("\n")
        try:
            start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
            end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
        except StopIteration:
            fail(f"{path} has no NETS section")
        self.head = lines[:start + 1]
        self.tail = lines[end:]
        self.names = []
        self.entries = {}
        name = None
        for line in lines[start + 1:end]:
            match = NET_ENTRY.match(line)
            if match:
                name = match.group(1)
                if name in self.entries:
                    fail(f"{path}: net {name} twice")
                self.names.append(name)
                self.entries[name] = [line]
            elif name is None:
                fail(f"{path}: line outside a net entry: {line}")
            else:
                self.entries[name].append(line)
        self.dbu = None
        for line in self.head:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                self.dbu = int(match.group(1))
        if self.dbu is None:
            fail(f"{path} has no UNITS line")

    def text(self):
        lines = list(self.head)
        for name in self.names:
            lines += self.entries[name]
        return "\n".join(lines + self.tail)


def split_entry(name, lines):
    """A net entry's pins, other properties and wire elements (each a list of tokens)."""
    tokens = " ".join(lines).split()
    if tokens[0] != "-" or tokens[-1] != ";":
        fail(f"net {name}: entry not understood")
    tokens = tokens[2:-1]
    pins = []
    properties = []
    elements = []
    i = 0
    while i < len(tokens) and tokens[i] == "(":
        if tokens[i + 3] != ")":
            fail(f"net {name}: pin not understood")
        pins.append((tokens[i + 1], tokens[i + 2]))
        i += 4
    routed = False
    current = None
    while i < len(tokens):
        token = tokens[i]
        if token == "+" and tokens[i + 1] == "ROUTED":
            if routed:
                fail(f"net {name}: two ROUTED statements")
            routed = True
            current = []
            elements.append(current)
            i += 2
            continue
        if token == "+":
            if routed:
                fail(f"net {name}: property {tokens[i + 1]} after its wires")
            j = i + 1
            while j < len(tokens) and tokens[j] != "+":
                j += 1
            properties.append(tokens[i:j])
            i = j
            continue
        if not routed:
            fail(f"net {name}: token {token} not understood")
        if token == "NEW":
            current = []
            elements.append(current)
        else:
            current.append(token)
        i += 1
    return pins, properties, elements


def join_entry(name, pins, properties, elements):
    head = f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in pins)
    for words in properties:
        head += " " + " ".join(words)
    lines = [head]
    for index, element in enumerate(elements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + " ".join(element))
    lines[-1] += " ;"
    return lines


class Element:
    """One wire statement and its shapes."""

    def __init__(self, net, tokens, widths, vias):
        self.net = net
        self.tokens = tokens
        self.text = " ".join(tokens)
        layer = tokens[0]
        self.layer = layer
        rest = tokens[1:]

        def point(words, previous=None):
            if len(words) != 4 or words[0] != "(" or words[3] != ")":
                fail(f"net {net}: wire {self.text} not understood")
            x = previous[0] if words[1] == "*" else int(words[1])
            y = previous[1] if words[2] == "*" else int(words[2])
            return x, y

        if len(rest) == 8 and rest[4] == "(":
            self.kind = "segment"
            (x1, y1) = point(rest[0:4])
            (x2, y2) = point(rest[4:8], (x1, y1))
            if x1 != x2 and y1 != y2:
                fail(f"net {net}: diagonal wire {self.text}")
            if layer not in widths:
                fail(f"net {net}: no width for layer {layer}")
            half = widths[layer] // 2
            self.shapes = [(layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
            self.length = abs(x2 - x1) + abs(y2 - y1)
            self.nodes = [(layer, (x1, y1)), (layer, (x2, y2))]
            self.span = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        elif len(rest) == 5 and rest[4] in vias:
            self.kind = "via"
            x, y = point(rest[0:4])
            self.via = rest[4]
            self.shapes = [(name, (x + a, y + b, x + c, y + d)) for name, (a, b, c, d) in vias[self.via]]
            self.length = 0
            metals = sorted({name for name, _ in self.shapes if not name.startswith("V")}, key=lambda m: int(m[1:]))
            self.nodes = [(metal, (x, y)) for metal in metals]
        elif len(rest) == 11 and rest[4] == "RECT" and rest[5] == "(" and rest[10] == ")":
            self.kind = "rect"
            x, y = point(rest[0:4])
            a, b, c, d = (int(value) for value in rest[6:10])
            self.shapes = [(layer, (x + a, y + b, x + c, y + d))]
            self.length = 0
            self.nodes = [(layer, (x, y))]
        else:
            fail(f"net {net}: wire {self.text} not understood")
        self.changeable = (self.kind == "via" and self.via in CHANGE_VIAS) or (
            self.kind != "via" and layer in CHANGE_METALS)
        self.removed = False

    def layer_name(self):
        """The mask that the element counts for: its metal, or its via's cut layer."""
        if self.kind == "via":
            cuts = [name for name, _ in self.shapes if name.startswith("V")]
            return cuts[0] if cuts else self.via
        return self.layer

    def __repr__(self):
        return f"{self.net}: {self.text}"


def touching(first, second):
    """Whether two shape lists meet on a layer (edges that abut count, as they conduct)."""
    for layer_a, (ax1, ay1, ax2, ay2) in first:
        for layer_b, (bx1, by1, bx2, by2) in second:
            if layer_a == layer_b and ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                return True
    return False


def union_area(boxes):
    """Area of a union of rectangles."""
    xs = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def center(shapes):
    xs = [(box[0] + box[2]) / 2 for _, box in shapes]
    ys = [(box[1] + box[3]) / 2 for _, box in shapes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def read_change(path):
    """Touched nets with their pins removed, added and kept, and the shapes of those pins."""
    nets = {}
    shapes = defaultdict(list)
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net" and len(words) == 2:
                nets[words[1]] = {"removed": [], "added": [], "kept": []}
            elif words[0] in ("removed", "added", "kept") and len(words) == 4:
                if words[1] not in nets:
                    fail(f"{path} line {number}: net {words[1]} before its net line")
                nets[words[1]][words[0]].append((words[2], words[3]))
            elif words[0] == "shape" and len(words) == 8:
                shapes[(words[1], words[2])].append((words[3], tuple(int(value) for value in words[4:8])))
            else:
                fail(f"{path} line {number} not understood: {raw.strip()}")
    if not nets:
        fail(f"{path} names no touched net")
    return nets, shapes


# ---------------------------------------------------------------------------------------------------------------
# other nets' metal, for the line ends that the cut leaves

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*) \)")


def section(lines, title):
    """The statements of a DEF section, each as one line of text."""
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith(title + " "))
    except StopIteration:
        return []
    text = []
    for line in lines[start + 1:]:
        if line.startswith("END " + title):
            break
        text.append(line.strip())
    return [item.strip() for item in " ".join(text).split(" ;") if item.strip()]


def read_def_vias(design, vias):
    """The tech vias with the DEF's own via definitions, fixed shapes and via rules alike."""
    found = dict(vias)
    for item in section(design.head, "VIAS"):
        words = item.split()
        if words[0] != "-":
            fail(f"via definition not understood: {item}")
        name = words[1]
        shapes = []
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            shapes.append((match.group(1), tuple(int(value) for value in match.group(2, 3, 4, 5))))
        if "VIARULE" in words:
            values = {}
            for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                               ("ORIGIN", 2), ("OFFSET", 4)):
                if key in words:
                    at = words.index(key)
                    values[key] = words[at + 1:at + 1 + count]
            if any(key not in values for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
                fail(f"via rule not understood: {item}")
            cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
            enclosure = [int(value) for value in values["ENCLOSURE"]]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _, top = values["LAYERS"]
            for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])):
                cx, cy = origin_x + dx, origin_y + dy
                shapes.append((layer, (round(cx - half_x - ex), round(cy - half_y - ey),
                                       round(cx + half_x + ex), round(cy + half_y + ey))))
        elif not shapes:
            fail(f"via definition not understood: {item}")
        found[name] = shapes
    return found


def other_metal(design, layers, widths, vias):
    """Metal of every net on the given layers, regular and special wiring: for each layer, a list
    of nets and boxes. A regular path is extended by half its width at each end, a special one is not."""
    found = {layer: [] for layer in layers}
    statement = re.compile(r"^(?:\+ ROUTED|NEW) (\S+) (.*)$")
    for item in section(design.head, "NONDEFAULTRULES"):
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", item):
            if layer in found and int(width) != widths[layer]:
                fail(f"non-default rule {item.split()[1]} widens {layer}, which the cut does not read")

    def add(net, layer, width, extension, rest):
        rest = re.sub(r"\b(?:TAPER|TAPERRULE \S+|MASK \d+)\b", " ", rest)
        if "RECT" in rest.split():
            head, box = rest.split("RECT", 1)
            (x, y), = [(int(a), int(b)) for a, b in POINT.findall(head)]
            a, b, c, d = (int(value) for value in re.findall(r"-?\d+", box)[:4])
            if layer in found:
                found[layer].append((net, (x + a, y + b, x + c, y + d)))
            return
        points = []
        for match in POINT.finditer(rest):
            px = points[-1][0] if match.group(1) == "*" else int(match.group(1))
            py = points[-1][1] if match.group(2) == "*" else int(match.group(2))
            points.append((px, py))
        words = POINT.sub(" ", rest).split()
        if not points or len(words) > 1:
            fail(f"net {net}: wire {layer} {rest} not understood")
        if words:
            if words[0] not in vias:
                fail(f"net {net}: via {words[0]} is not defined")
            x, y = points[-1]
            for via_layer, (a, b, c, d) in vias[words[0]]:
                if via_layer in found:
                    found[via_layer].append((net, (x + a, y + b, x + c, y + d)))
        if layer not in found:
            return
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                found[layer].append((net, (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)))
            else:
                found[layer].append((net, (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)))

    for item in section(design.head + design.tail, "SPECIALNETS"):
        net = item.split()[1]
        if re.search(r"\+ (?:FIXED|COVER|SHIELD|RECT|POLYGON|VIA) ", item):
            fail(f"special net {net}: wiring other than routed paths and vias, which the cut does not read")
        for part in re.split(r" (?=\+ ROUTED |NEW )", item)[1:]:
            match = re.match(r"^(?:\+ ROUTED|NEW) (\S+) (\d+)((?: \+ (?:SHAPE|STYLE) \S+)*) (\(.*)$", part.strip())
            if not match:
                fail(f"special net {net}: wire {part} not understood")
            rest = re.sub(r" \+ (?:USE|SOURCE|WEIGHT) .*$", "", match.group(4))
            add(net, match.group(1), int(match.group(2)), 0, rest)
    # the writer's usual statements are read at once, the rest through add
    usual = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \)(?: \( (-?\d+|\*) (-?\d+|\*) \)"
                       r"| RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)| (\S+))\s*;?\s*$")
    halves = {layer: widths[layer] // 2 for layer in layers}
    for net in design.names:
        for line in design.entries[net]:
            match = usual.match(line)
            if match:
                layer, x, y, x2, y2, a, b, c, d, via = match.groups()
                if via is not None:
                    if via not in vias:
                        fail(f"net {net}: via {via} is not defined")
                    x, y = int(x), int(y)
                    for via_layer, (a, b, c, d) in vias[via]:
                        if via_layer in found:
                            found[via_layer].append((net, (x + a, y + b, x + c, y + d)))
                elif layer not in found:
                    continue
                elif a is not None:
                    x, y = int(x), int(y)
                    found[layer].append((net, (x + int(a), y + int(b), x + int(c), y + int(d))))
                else:
                    x, y = int(x), int(y)
                    x2 = x if x2 == "*" else int(x2)
                    y2 = y if y2 == "*" else int(y2)
                    half = halves[layer]
                    found[layer].append((net, (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half,
                                               max(y, y2) + half)))
                continue
            text = line.strip().rstrip(";").strip()
            match = statement.match(text)
            if not match:
                if re.match(r"(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)) ", text):
                    fail(f"net {net}: wire {text} not understood")
                continue
            layer = match.group(1)
            width = widths.get(layer, 0)
            add(net, layer, width, width // 2, match.group(2))
    return found


def line_end_patch(name, layer, node, boxes, segment, metal, widths):
    """A patch that carries a line end that the cut leaves on kept metal past other nets' metal that ends in
    front of it, along the track of the removed segment, so that their ends lie side by side; None where no patch
    is needed, and a reason where none fits inside the removed segment."""
    rule = LINE_ENDS.get(layer)
    if rule is None:
        return None
    horizontal = layer not in VERTICAL
    (x, y) = node[1]
    far = [point for _, point in segment.nodes if point != (x, y)][0]
    ahead = (far[0] - x) if horizontal else (far[1] - y)
    if ahead == 0:
        return None
    sign = 1 if ahead > 0 else -1

    # in a frame that looks toward falling a along the track, with c across it
    def frame(box):
        a1, c1, a2, c2 = (box[0], box[1], box[2], box[3]) if horizontal else (box[1], box[0], box[3], box[2])
        return (-a2, -a1, c1, c2) if sign > 0 else (a1, a2, c1, c2)

    def unframe(a1, a2, c1, c2):
        if sign > 0:
            a1, a2 = -a2, -a1
        return (a1, c1, a2, c2) if horizontal else (c1, a1, c2, a2)

    def along(point):
        return -sign * (point[0] if horizontal else point[1])

    _, _, track_low, track_high = frame(segment.shapes[0][1])
    node_a = along((x, y))
    limit = along(far)
    kept = [frame(box) for box in boxes]
    on_track = [box for box in kept if box[2] < track_high and box[3] > track_low]
    if not on_track:
        return None
    start = min(box[0] for box in on_track)
    edge = [box for box in on_track if box[0] == start]
    if union_length([(box[2], box[3]) for box in edge]) >= rule["width"]:
        return None
    reach = max(rule["within"], rule["corner"])
    space = max(rule["space"], rule["end_to_end"], rule["corner"])
    overlap = widths[layer]

    # other nets' edges that face the line end: the ends of their metal toward it, less those inside a net's metal
    x1, y1, x2, y2 = unframe(limit - space, start + overlap + 1, track_low - reach, track_high + reach)
    near = defaultdict(list)
    for net, box in metal:
        if net != name and box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1:
            near[net].append(frame(box))
    edges = []
    for net, net_boxes in near.items():
        for a1, a2, c1, c2 in net_boxes:
            if a1 >= start:
                continue
            inside = [(box[2], box[3]) for box in net_boxes if box[0] <= a2 < box[1]]
            covered = union_length([(max(low, c1), min(high, c2)) for low, high in inside if low < c2 and high > c1])
            if covered < c2 - c1:
                edges.append((a1, a2, c1, c2, net))
    end = start
    blockers = set()
    while True:
        facing = [item for item in edges if item[0] < end and end - space < item[1] < end + overlap]
        if not facing:
            break
        same = sorted({item[4] for item in facing if item[2] < track_high and item[3] > track_low})
        if same:
            return f"metal of {' '.join(same)} ends ahead on the same track"
        end = min(item[1] for item in facing) - overlap
        blockers |= {item[4] for item in facing}
        if end < limit:
            return "the removed segment is too short to pass " + " ".join(sorted(blockers))
    if end == start:
        return None
    return unframe(end, node_a, track_low, track_high), start - end, sorted(blockers)


def union_length(spans):
    """Length of a union of intervals."""
    total = 0
    top = None
    for low, high in sorted(span for span in spans if span[1] > span[0]):
        if top is None or low > top:
            total += high - low
            top = high
        elif high > top:
            total += high - top
            top = high
    return total


# ---------------------------------------------------------------------------------------------------------------
# cut


def cut(arguments):
    design = Def(arguments.patched)
    widths, vias = read_tech(arguments.tech_lef, design.dbu)
    nets, pin_shapes = read_change(arguments.change)
    report = []
    tasks = []
    removed_by_layer = defaultdict(lambda: [0, 0])
    all_current = {}
    kept_elements = {}
    metal = None
    line_ends = 0
    for name in sorted(nets):
        key = name
        if key not in design.entries:
            fail(f"touched net {name} is not in {arguments.patched}")
        pins, properties, tokens = split_entry(key, design.entries[key])
        for words in properties:
            if words[1] in ("NONDEFAULTRULE", "SHIELDNET", "FIXEDBUMP") or "TAPER" in words:
                fail(f"net {name} has {' '.join(words)}, which the change does not handle")
        current = list(pins)
        record = nets[name]
        if sorted(current) != sorted(record["added"] + record["kept"]):
            fail(f"net {name}: the DEF's pins differ from the change record's")
        for pin in current + record["removed"]:
            if pin not in pin_shapes:
                fail(f"no shapes for pin {' '.join(pin)}")
        elements = [Element(name, words, widths, vias) for words in tokens]
        for element in elements:
            if "MASK" in element.tokens or "TAPER" in element.tokens:
                fail(f"net {name}: wire {element.text} not understood")
        neighbours = {index: [] for index in range(len(elements))}
        for a in range(len(elements)):
            for b in range(a + 1, len(elements)):
                if touching(elements[a].shapes, elements[b].shapes):
                    neighbours[a].append(b)
                    neighbours[b].append(a)
        on_pin = {index: [pin for pin in current if touching(elements[index].shapes, pin_shapes[pin])]
                  for index in range(len(elements))}

        # the wire's topology: the points where wires end and vias stand, on each layer, and the elements that
        # meet there (a wire also meets a point inside its span)
        at_node = defaultdict(set)
        for index, element in enumerate(elements):
            for node in element.nodes:
                at_node[node].add(index)
        for index, element in enumerate(elements):
            if element.kind != "segment":
                continue
            x1, y1, x2, y2 = element.span
            for (layer, (x, y)), members in at_node.items():
                if layer == element.layer and x1 <= x <= x2 and y1 <= y <= y2:
                    members.add(index)
        interior = defaultdict(int)
        for (layer, point), members in at_node.items():
            for index in members:
                if (layer, point) not in elements[index].nodes:
                    interior[index] += 1

        def on_current_pin(node):
            layer, (x, y) = node
            return any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for pin in current for shape_layer, box in pin_shapes[pin])

        def others(node, index):
            """Live wires and vias other than the element at a point, and whether a kept pin is there."""
            live = [other for other in at_node[node]
                    if other != index and not elements[other].removed and elements[other].kind != "rect"]
            return live, on_current_pin(node)

        # prune from each removed pin what then ends nowhere: a wire or via of the change's layers with an end at
        # which nothing else meets, and a patch once nothing is left at its point; a wire with a joint inside its
        # span stays. The cut runs up to a held via, whose landing is then bare: the new route must reach it
        queue = [index for index in range(len(elements))
                 if any(touching(elements[index].shapes, pin_shapes[pin]) for pin in record["removed"])]
        start = set(queue)
        cut_nodes = set()
        bare_landings = set()
        removed_at = defaultdict(list)
        while queue:
            index = queue.pop()
            element = elements[index]
            if element.removed or not element.changeable:
                continue
            ends = [others(node, index) for node in element.nodes]
            if element.kind == "rect":
                if ends[0][0] or ends[0][1]:
                    continue
            else:
                if on_pin[index] and any(live for live, _ in ends):
                    continue
                if interior[index]:
                    continue
                if not any(not live and not pin for live, pin in ends) and index not in start:
                    continue
            element.removed = True
            for node in element.nodes:
                removed_at[node].append(index)
            removed_by_layer[element.layer_name()][0] += 1
            removed_by_layer[element.layer_name()][1] += element.length
            report.append(f"cut {name} {element.text}")
            for node in element.nodes:
                cut_nodes.add(node)
                queue.extend(other for other in at_node[node] if not elements[other].removed)

        def add_patch(node, patch):
            layer, (x, y) = node
            tokens = [layer, "(", str(x), str(y), ")", "RECT", "(", str(patch[0] - x), str(patch[1] - y),
                      str(patch[2] - x), str(patch[3] - y), ")"]
            element = Element(name, tokens, widths, vias)
            elements.append(element)
            neighbours[len(elements) - 1] = []
            on_pin[len(elements) - 1] = []
            return element

        # the cut must leave no metal under the layer's least area: where the metal left at a cut point on the
        # change's layers is too small (a via's landing whose wire went), a patch lengthens it along the layer's
        # direction, toward the cut point, inside the room that the cut freed
        for node in sorted(cut_nodes):
            layer, (x, y) = node
            if layer not in CHANGE_METALS or layer not in AREAS:
                continue
            seeds = [index for index in at_node[node] if not elements[index].removed]
            if not seeds:
                continue
            boxes = []
            group = set()
            queue = list(seeds)
            while queue:
                index = queue.pop()
                if index in group:
                    continue
                group.add(index)
                mine = [box for name_, box in elements[index].shapes if name_ == layer]
                boxes += mine
                for other in neighbours[index]:
                    if other not in group and not elements[other].removed and any(
                            touching([(layer, box)], [(layer, theirs)]) for box in mine
                            for name_, theirs in elements[other].shapes if name_ == layer):
                        queue.append(other)
            if not boxes:
                continue
            if len(group) == 1 and elements[next(iter(group))].kind == "via" \
                    and not elements[next(iter(group))].changeable:
                # a held via's bare landing is a tap of the new route, which gives it its metal
                bare_landings.add(node)
            elif union_area(boxes) < AREAS[layer]:
                area = union_area(boxes)
                x1 = min(box[0] for box in boxes)
                y1 = min(box[1] for box in boxes)
                x2 = max(box[2] for box in boxes)
                y2 = max(box[3] for box in boxes)
                # toward the far end of a wire that the cut took away here, else toward the cut point
                toward = None
                for index in removed_at[node]:
                    element = elements[index]
                    if element.kind == "segment" and element.layer == layer:
                        far = [point for node_layer, point in element.nodes if point != (x, y)]
                        if far:
                            toward = far[0]
                if toward is None:
                    toward = (x, y)
                if layer in VERTICAL:
                    width = x2 - x1
                    need = -(-AREAS[layer] // width) - (y2 - y1)
                    if toward[1] <= (y1 + y2) / 2:
                        patch = (x1, y1 - need, x2, y1 + 1)
                    else:
                        patch = (x1, y2 - 1, x2, y2 + need)
                else:
                    width = y2 - y1
                    need = -(-AREAS[layer] // width) - (x2 - x1)
                    if toward[0] <= (x1 + x2) / 2:
                        patch = (x1 - need, y1, x1 + 1, y2)
                    else:
                        patch = (x2 - 1, y1, x2 + need, y2)
                element = add_patch(node, patch)
                boxes.append(patch)
                report.append(f"area {name} {layer} at {x} {y}: {area} of {AREAS[layer]} nm2 left, patch {element.text}")

            # a line end that the cut leaves on held or kept metal is fixed metal in the routing session, which the
            # router cannot mend, so a patch on the freed track carries it past other nets' ends in front of it
            for index in removed_at[node]:
                segment = elements[index]
                if segment.kind != "segment" or segment.layer != layer or (layer in VERTICAL) != (
                        segment.span[0] == segment.span[2]):
                    continue
                if metal is None:
                    metal = other_metal(design, CHANGE_METALS, widths, read_def_vias(design, vias))
                found = line_end_patch(name, layer, node, boxes, segment, metal[layer], widths)
                if found is None:
                    continue
                if isinstance(found, str):
                    report.append(f"line end {name} {layer} at {x} {y} left as cut: {found}")
                    continue
                patch, length, blockers = found
                element = add_patch(node, patch)
                boxes.append(patch)
                line_ends += 1
                report.append(f"line end {name} {layer} at {x} {y}: {length} nm longer to pass the end of "
                              f"{' '.join(blockers)}, patch {element.text}")

        # dead ends: points where a cut element met the net and one kept element is left, off any pin; the new
        # route must reach each of them
        dead_ends = []
        for node in cut_nodes:
            live = [other for other in at_node[node] if not elements[other].removed and elements[other].kind != "rect"]
            if len(live) == 1 and not on_current_pin(node):
                dead_ends.append((node, live[0]))
        for pin in record["removed"]:
            for index, element in enumerate(elements):
                if not element.removed and touching(element.shapes, pin_shapes[pin]):
                    fail(f"net {name}: wire {element.text} still reaches the moved pin {' '.join(pin)}")
        kept = [element for element in elements if not element.removed]
        kept_elements[name] = kept
        for pin in current:
            all_current[pin] = name

        # pieces of the net: kept wires joined to each other and to pins
        parent = list(range(len(kept) + len(current)))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for a in range(len(kept)):
            for b in range(a + 1, len(kept)):
                if touching(kept[a].shapes, kept[b].shapes):
                    parent[find(a)] = find(b)
            for p, pin in enumerate(current):
                if touching(kept[a].shapes, pin_shapes[pin]):
                    parent[find(a)] = find(len(kept) + p)
        pieces = defaultdict(lambda: {"wires": [], "pins": []})
        for a in range(len(kept)):
            pieces[find(a)]["wires"].append(kept[a])
        for p, pin in enumerate(current):
            pieces[find(len(kept) + p)]["pins"].append(pin)
        pieces = list(pieces.values())
        dangling = [piece for piece in pieces if not piece["pins"]]
        pieces = [piece for piece in pieces if piece["pins"]]
        for piece in dangling:
            fail(f"net {name}: the cut leaves {len(piece['wires'])} wires on the net that reach no pin")
        if len(pieces) <= 1:
            if bare_landings:
                fail(f"net {name}: the cut leaves a held via's landing bare, and no new route reaches it")
            for node, index in dead_ends:
                report.append(f"dead end left {name} {node[0]} {node[1][0]} {node[1][1]} at {elements[index].text}")
            report.append(f"net {name} whole: {len(current)} pins, {len(kept)} wires")
            design.entries[key] = join_entry(key, pins, properties, [element.tokens for element in kept]) \
                if kept else join_entry_unrouted(key, pins, properties)
            continue

        # a task: the lone pins, and one tap on each wired piece, drawn as one fixed terminal: the metal of its
        # elements on the routing layers as the terminal's shapes, the other metal of its vias held, their cuts
        # as obstructions
        index_of = {id(element): index for index, element in enumerate(elements)}
        terminals = []
        for piece in pieces:
            if not piece["wires"]:
                terminals.append(("pin", piece["pins"][0]))
        for piece in pieces:
            if not piece["wires"]:
                continue
            members = {index_of[id(element)] for element in piece["wires"]}
            # the tap is the part of the piece joined on the routing layers alone that lies nearest to the pins
            # and pieces that the task joins: the route may end anywhere on it, and the router spaces its new
            # metal as the net's own against it; the rest of the piece is held
            # parts on one layer each, so that the terminal's shapes touch one another without a cut
            parts = []
            for part_layer in CHANGE_METALS:
                def low(index, part_layer=part_layer):
                    return [(layer, box) for layer, box in elements[index].shapes if layer == part_layer]

                layer_parts = []
                for index in sorted(members):
                    if not low(index):
                        continue
                    joined = [part for part in layer_parts if any(touching(low(index), low(other)) for other in part)]
                    merged = {index}
                    for part in joined:
                        merged |= part
                        layer_parts.remove(part)
                    layer_parts.append(merged)
                parts += [(part_layer, part) for part in layer_parts]
            others = [center(pin_shapes[pin]) for other in pieces if other is not piece for pin in other["pins"]]
            tx = sum(x for x, _ in others) / len(others)
            ty = sum(y for _, y in others) / len(others)

            def part_distance(entry):
                part_layer, part = entry
                best = None
                for index in part:
                    for _, (x1, y1, x2, y2) in [item for item in elements[index].shapes if item[0] == part_layer]:
                        distance = max(x1 - tx, 0, tx - x2) + max(y1 - ty, 0, ty - y2)
                        best = distance if best is None else min(best, distance)
                return best

            if not parts:
                fail(f"net {name}: a wired piece with pins {piece['pins']} has no metal on "
                     f"{' or '.join(CHANGE_METALS)} to end a new route on")
            # a held via left bare by the cut is a tap of its own, so that the new route gives its landing metal;
            # a piece without one gets the part nearest to what it joins
            chosen = []
            for (node_layer, point), index in dead_ends:
                if index in members and elements[index].kind == "via" and not elements[index].changeable \
                        and node_layer in CHANGE_METALS:
                    patches = {other for other in members if elements[other].kind == "rect"
                               and elements[other].layer == node_layer
                               and touching(elements[other].shapes, elements[index].shapes)}
                    chosen.append((node_layer, {index} | patches))
            if not chosen:
                chosen = [min(parts, key=lambda entry: (part_distance(entry), CHANGE_METALS.index(entry[0]),
                                                        min(entry[1])))]
            for part_layer, part in chosen:
                add_tap(terminals, elements, part_layer, part)
        for node, index in dead_ends:
            report.append(f"dead end {name} {node[0]} {node[1][0]} {node[1][1]} at {elements[index].text}")
        tasks.append((name, terminals))
        design.entries[key] = join_entry(key, pins, properties, [element.tokens for element in kept]) \
            if kept else join_entry_unrouted(key, pins, properties)
        report.append(f"net {name} task: {len(pieces)} pieces, "
                      f"{sum(1 for kind, _ in terminals if kind == 'pin')} lone pins, "
                      f"{sum(1 for kind, _ in terminals if kind == 'tap')} taps")

    # no kept wire of a touched net may reach a pin of another net
    for name, kept in kept_elements.items():
        for element in kept:
            for pin, owner in all_current.items():
                if owner != name and touching(element.shapes, pin_shapes[pin]):
                    fail(f"net {name}: wire {element.text} reaches pin {' '.join(pin)} of net {owner}")

    with open(arguments.cut_def, "w") as stream:
        stream.write(design.text())
    with open(arguments.tasks, "w") as stream:
        stream.write("# written by scripts/metal_wires.py cut: connections that revision 3 still needs, one task a net.\n"
                     "# pin INSTANCE PIN: a pin without wires; tap: a fixed terminal on kept wires follows: box, hold,\n"
                     "# block LAYER x1 y1 x2 y2 are its metal on the routing layers, its other metal and its cuts, and\n"
                     "# skip LAYER|via x1 y1 x2 y2 a kept shape that it replaces in the held wires, in DEF units\n")
        for name, terminals in tasks:
            stream.write(f"task {name}\n")
            for kind, item in terminals:
                if kind == "pin":
                    stream.write(f"pin {item[0]} {item[1]}\n")
                elif kind == "tap":
                    stream.write("tap\n")
                else:
                    layer, box = item
                    stream.write(f"{kind} {layer} {box[0]} {box[1]} {box[2]} {box[3]}\n")
    with open(arguments.report, "w") as stream:
        stream.write("# written by scripts/metal_wires.py cut\n")
        for line in report:
            stream.write(line + "\n")
        for layer in sorted(removed_by_layer):
            count, length = removed_by_layer[layer]
            stream.write(f"cut on {layer}: {count} wires and vias, {length / design.dbu:.3f} um\n")
        stream.write(f"line ends lengthened: {line_ends}\n")
        stream.write(f"tasks: {len(tasks)}\n")
    print(f"metal wires cut: {sum(count for count, _ in removed_by_layer.values())} wires and vias on "
          f"{' '.join(sorted(removed_by_layer)) or 'no layer'}; {len(tasks)} nets to route")


def add_tap(terminals, elements, part_layer, part):
    """A tap: the part's metal on its layer as the terminal's shapes, its vias' other metal held, their cuts as
    obstructions, and each element left out of the held wires."""
    terminals.append(("tap", None))
    for index in sorted(part):
        element = elements[index]
        for layer, box in element.shapes:
            if layer == part_layer:
                terminals.append(("box", (layer, box)))
            elif layer.startswith("V"):
                terminals.append(("block", (layer, box)))
            else:
                terminals.append(("hold", (layer, box)))
        if element.kind == "via":
            xs = [box[0] for _, box in element.shapes] + [box[2] for _, box in element.shapes]
            ys = [box[1] for _, box in element.shapes] + [box[3] for _, box in element.shapes]
            terminals.append(("skip", ("via", (min(xs), min(ys), max(xs), max(ys)))))
        elif element.layer in CHANGE_METALS:
            terminals.append(("skip", element.shapes[0]))

def join_entry_unrouted(name, pins, properties):
    head = f"    - {name}" + "".join(f" ( {inst} {pin} )" for inst, pin in pins)
    for words in properties:
        head += " " + " ".join(words)
    return [head + " ;"]


# ---------------------------------------------------------------------------------------------------------------
# splice


def join_at_points(name, kept, new, widths, vias):
    """The net's wires with each wire split where the other side's wire or via ends inside its span, so that the
    new route and the kept wires meet at points, as extraction reads a net; the shapes stay the same."""
    def points(elements):
        found = set()
        for element in elements:
            if element.kind != "rect":
                found.update(element.nodes)
        return found

    def split(elements, others):
        result = []
        count = 0
        for element in elements:
            if element.kind != "segment":
                result.append(element.tokens)
                continue
            x1, y1, x2, y2 = element.span
            cuts = sorted({point for layer, point in others if layer == element.layer
                           and x1 <= point[0] <= x2 and y1 <= point[1] <= y2
                           and point not in ((x1, y1), (x2, y2))})
            if not cuts:
                result.append(element.tokens)
                continue
            count += 1
            ends = [(x1, y1)] + cuts + [(x2, y2)]
            for start, end in zip(ends, ends[1:]):
                result.append([element.layer, "(", str(start[0]), str(start[1]), ")",
                               "(", str(end[0]), str(end[1]), ")"])
        return result, count

    kept_tokens, kept_splits = split(kept, points(new))
    new_tokens, new_splits = split(new, points(kept))

    # a new wire or via that lies on a kept one of the same layer is left out or shortened to the part beyond it,
    # since two paths over the same metal make a loop that extraction cannot order
    kept_elements = [Element(name, words, widths, vias) for words in kept_tokens]
    kept_vias = {(element.via, element.nodes[0][1]) for element in kept_elements if element.kind == "via"}
    result = []
    for words in new_tokens:
        element = Element(name, words, widths, vias)
        if element.kind == "via":
            if (element.via, element.nodes[0][1]) not in kept_vias:
                result.append(words)
            continue
        if element.kind != "segment":
            result.append(words)
            continue
        x1, y1, x2, y2 = element.span
        horizontal = y1 == y2
        low, high = (x1, x2) if horizontal else (y1, y2)
        covered = []
        for other in kept_elements:
            if other.kind != "segment" or other.layer != element.layer:
                continue
            ox1, oy1, ox2, oy2 = other.span
            if horizontal and oy1 == oy2 == y1:
                covered.append((ox1, ox2))
            elif not horizontal and ox1 == ox2 == x1:
                covered.append((oy1, oy2))
        pieces = [(low, high)]
        for start, end in covered:
            next_pieces = []
            for a, b in pieces:
                if end <= a or start >= b:
                    next_pieces.append((a, b))
                    continue
                if a < start:
                    next_pieces.append((a, start))
                if end < b:
                    next_pieces.append((end, b))
            pieces = next_pieces
        if pieces == [(low, high)]:
            result.append(words)
            continue
        for a, b in pieces:
            if horizontal:
                result.append([element.layer, "(", str(a), str(y1), ")", "(", str(b), str(y1), ")"])
            else:
                result.append([element.layer, "(", str(x1), str(a), ")", "(", str(x1), str(b), ")"])
    return kept_tokens + result, kept_splits + new_splits


def read_tasks(path):
    tasks = []
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "task" and len(words) == 2:
                tasks.append((words[1], []))
            elif words[0] in ("pin", "tap", "box", "hold", "block", "skip") and tasks:
                tasks[-1][1].append(words)
            else:
                fail(f"{path} line {number} not understood: {raw.strip()}")
    return tasks


def splice(arguments):
    design = Def(arguments.cut_def)
    routed = Def(arguments.routed)
    start = Def(arguments.start)
    widths, vias = read_tech(arguments.tech_lef, design.dbu)
    nets, _ = read_change(arguments.change)
    tasks = read_tasks(arguments.tasks)
    added_by_layer = defaultdict(lambda: [0, 0])
    lines = []
    for number, (name, _) in enumerate(tasks):
        route = f"metal_route_{number}"
        if route not in routed.entries:
            fail(f"the routed DEF has no net {route} for net {name}")
        _, _, tokens = split_entry(route, routed.entries[route])
        if not tokens:
            fail(f"net {name}: the routing session drew no wire for it")
        new = [Element(name, words, widths, vias) for words in tokens]
        for element in new:
            if not element.changeable:
                fail(f"net {name}: the route drew {element.text}, outside the change's layers")
            added_by_layer[element.layer_name()][0] += 1
            added_by_layer[element.layer_name()][1] += element.length
        pins, properties, old = split_entry(name, design.entries[name])
        kept = [Element(name, words, widths, vias) for words in old]
        joined, splits = join_at_points(name, kept, new, widths, vias)
        design.entries[name] = join_entry(name, pins, properties, joined)
        if splits:
            lines.append(f"net {name}: {splits} wires split where the new route meets them inside their span")
        lines.append(f"net {name}: {len(new)} wires and vias added")

    # each touched net is one piece of wires and pins, and every pin of the net is in it
    _, pin_shapes = read_change(arguments.change)

    # the lowest metal keeps its mask: each via that the change adds down to it lands inside a pin's shape there
    lowest = "M1"
    landings = 0
    for number, (name, _) in enumerate(tasks):
        _, _, tokens = split_entry(f"metal_route_{number}", routed.entries[f"metal_route_{number}"])
        for words in tokens:
            element = Element(name, words, widths, vias)
            for layer, box in element.shapes:
                if layer != lowest:
                    continue
                landings += 1
                pieces = []
                for record in nets[name]["added"] + nets[name]["kept"]:
                    for pin_layer, pin_box in pin_shapes[record]:
                        if pin_layer == lowest:
                            x1, y1 = max(box[0], pin_box[0]), max(box[1], pin_box[1])
                            x2, y2 = min(box[2], pin_box[2]), min(box[3], pin_box[3])
                            if x1 < x2 and y1 < y2:
                                pieces.append((x1, y1, x2, y2))
                if not pieces or union_area(pieces) != (box[2] - box[0]) * (box[3] - box[1]):
                    fail(f"net {name}: {element.text} puts {lowest} outside the pins of the net")
    lines.append(f"{lowest} landings of new vias inside pins of their nets: {landings} of {landings}")
    for name in sorted(nets):
        _, _, tokens = split_entry(name, design.entries[name])
        elements = [Element(name, words, widths, vias) for words in tokens]
        pins = nets[name]["added"] + nets[name]["kept"]
        parent = list(range(len(elements) + len(pins)))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for a in range(len(elements)):
            for b in range(a + 1, len(elements)):
                if touching(elements[a].shapes, elements[b].shapes):
                    parent[find(a)] = find(b)
            for p, pin in enumerate(pins):
                if touching(elements[a].shapes, pin_shapes[pin]):
                    parent[find(a)] = find(len(elements) + p)
        pieces = {find(len(elements) + p) for p in range(len(pins))}
        if len(pins) > 1 and len(pieces) != 1:
            fail(f"net {name} is open: its pins lie in {len(pieces)} pieces")
        loose = {find(a) for a in range(len(elements))} - pieces
        if loose:
            fail(f"net {name}: {len(loose)} pieces of wire reach no pin")
        for other, record in nets.items():
            if other == name:
                continue
            for pin in record["added"] + record["kept"]:
                for element in elements:
                    if touching(element.shapes, pin_shapes[pin]):
                        fail(f"net {name}: wire {element.text} reaches pin {' '.join(pin)} of net {other}")

    # nothing else differs from the routed final revision: the sections around the nets, and every net that the
    # change does not touch, are the same text
    if design.head[:-1] != start.head[:-1] or design.tail != start.tail:
        fail(f"the sections around the nets differ from {arguments.start}")
    if set(design.names) - set(start.names) - set(nets):
        fail("nets were added that the change record does not name")
    for name in start.names:
        if name in nets:
            continue
        if name not in design.entries:
            fail(f"net {name} was removed")
        if design.entries[name] != start.entries[name]:
            fail(f"net {name}, which the change does not touch, differs from {arguments.start}")
    with open(arguments.output, "w") as stream:
        stream.write(design.text())
    with open(arguments.report, "w") as stream:
        stream.write("# written by scripts/metal_wires.py splice\n")
        for line in lines:
            stream.write(line + "\n")
        for layer in sorted(added_by_layer):
            count, length = added_by_layer[layer]
            stream.write(f"added on {layer}: {count} wires and vias, {length / design.dbu:.3f} um\n")
        stream.write(f"nets touched: {len(nets)}; nets routed: {len(tasks)}; "
                     f"other nets identical to the routed final revision: {len(start.names) - len(set(start.names) & set(nets))}\n")
    print(f"metal wires added: {sum(count for count, _ in added_by_layer.values())} wires and vias on "
          f"{' '.join(sorted(added_by_layer)) or 'no layer'} for {len(tasks)} nets; "
          f"{len(nets)} nets touched, every other net as routed")


# ---------------------------------------------------------------------------------------------------------------
# plan


def plan(arguments):
    """For the change's plan: the layers on which the touched nets are wired in the routed layout, and for each
    connection to be made, its span and how much of each layer's length in that span other nets' wires take."""
    design = Def(arguments.patched)
    widths, vias = read_tech(arguments.tech_lef, design.dbu)
    nets, pin_shapes = read_change(arguments.change)
    tasks = read_tasks(arguments.tasks)
    layers = arguments.layers.split(",")
    by_layer = defaultdict(int)
    for name in nets:
        _, _, tokens = split_entry(name, design.entries[name])
        for words in tokens:
            element = Element(name, words, widths, vias)
            if element.kind == "segment":
                by_layer[element.layer] += element.length
    lines = ["# written by scripts/metal_wires.py plan",
             "touched nets' wire today by layer, um: " + ", ".join(
                 f"{layer} {length / design.dbu:.1f}" for layer, length in sorted(by_layer.items()))]
    spans = []
    for name, items in tasks:
        points = []
        for words in items:
            if words[0] == "pin":
                points += [box for _, box in pin_shapes[(words[1], words[2])]]
            elif words[0] == "box":
                points.append(tuple(int(value) for value in words[2:6]))
        x1 = min(box[0] for box in points)
        y1 = min(box[1] for box in points)
        x2 = max(box[2] for box in points)
        y2 = max(box[3] for box in points)
        spans.append((name, (x1, y1, x2, y2)))
    # other nets' wire length inside each span, by layer
    taken = {name: defaultdict(int) for name, _ in spans}
    for net in design.names:
        if net in nets:
            continue
        entry = " ".join(design.entries[net])
        if "ROUTED" not in entry or "TAPER" in entry or "NONDEFAULTRULE" in entry:
            continue
        _, _, tokens = split_entry(net, design.entries[net])
        for words in tokens:
            if len(words) != 9 or words[5] != "(":
                continue
            element = Element(net, words, widths, vias)
            if element.layer not in layers:
                continue
            ex1, ey1, ex2, ey2 = element.span
            for name, (x1, y1, x2, y2) in spans:
                if ex2 < x1 or ex1 > x2 or ey2 < y1 or ey1 > y2:
                    continue
                taken[name][element.layer] += min(ex2, x2) - max(ex1, x1) + min(ey2, y2) - max(ey1, y1)
    pitches = {"M2": 36, "M3": 36, "M4": 48, "M5": 48}
    lines.append("net, span in um (width x height), share of each layer's track length in the span taken by other nets")
    for name, (x1, y1, x2, y2) in spans:
        shares = []
        for layer in layers:
            horizontal = layer not in VERTICAL
            tracks = max(1, ((y2 - y1) if horizontal else (x2 - x1)) // pitches.get(layer, 36) + 1)
            length = max(1, (x2 - x1) if horizontal else (y2 - y1)) * tracks
            shares.append(f"{layer} {100 * taken[name][layer] / length:.0f}%")
        lines.append(f"{name}: {(x2 - x1) / design.dbu:.1f} x {(y2 - y1) / design.dbu:.1f}, " + ", ".join(shares))
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(lines[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--metals", default="M2,M3", help="metals that the change may use, in order")
    parser.add_argument("--vias", default="VIA12,VIA23", help="vias that the change may use")
    commands = parser.add_subparsers(dest="command", required=True)
    parse_cut = commands.add_parser("cut")
    parse_cut.add_argument("--patched", required=True)
    parse_cut.add_argument("--change", required=True)
    parse_cut.add_argument("--tech-lef", required=True)
    parse_cut.add_argument("--cut-def", required=True)
    parse_cut.add_argument("--tasks", required=True)
    parse_cut.add_argument("--report", required=True)
    parse_plan = commands.add_parser("plan")
    parse_plan.add_argument("--patched", required=True)
    parse_plan.add_argument("--change", required=True)
    parse_plan.add_argument("--tasks", required=True)
    parse_plan.add_argument("--tech-lef", required=True)
    parse_plan.add_argument("--layers", default="M2,M3,M4")
    parse_plan.add_argument("--report", required=True)
    parse_splice = commands.add_parser("splice")
    parse_splice.add_argument("--cut-def", required=True)
    parse_splice.add_argument("--routed", required=True)
    parse_splice.add_argument("--start", required=True)
    parse_splice.add_argument("--change", required=True)
    parse_splice.add_argument("--tasks", required=True)
    parse_splice.add_argument("--tech-lef", required=True)
    parse_splice.add_argument("--output", required=True)
    parse_splice.add_argument("--report", required=True)
    arguments = parser.parse_args()
    CHANGE_METALS[:] = arguments.metals.split(",")
    CHANGE_VIAS[:] = arguments.vias.split(",")
    if arguments.command == "cut":
        cut(arguments)
    elif arguments.command == "plan":
        plan(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    main()
