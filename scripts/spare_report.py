#!/usr/bin/env python3
import argparse
import bisect
import glob
import math
import os
import re
import sys
import time

SUFFIX = "_ASAP7_75t_L"
KINDS = {
    "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2", "inv": "INVx2", "buf": "BUFx4",
    "delay": "HB1xp67", "aoi21": "AOI21x1", "oai21": "OAI21x1", "xor2": "XOR2x1", "xnor2": "XNOR2x1",
    "mux": "AO22x1", "dff": "DFFHQNx1", "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
SPARE_NAME = re.compile(r"spare_c(\d{2,})_([a-z0-9]+)_(\d+)")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
DEFAULT_LEFS = [os.path.join(PLATFORM_DIR, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_64x256.lef", "fakeram_256x128.lef")]
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                    "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lefs(patterns):
    paths = [path for pattern in patterns for path in sorted(glob.glob(pattern))]
    missing = [pattern for pattern in patterns if not glob.glob(pattern)]
    if missing:
        fail(f"no LEF file matches {' '.join(missing)}")
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = macros.setdefault(words[1], {"name": words[1], "class": None, "size": None, "pins": {}})
                elif words[0] == "SITE" and len(words) > 1 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] == macro["name"]:
                        macro = None
                    elif site is not None and words[1] == site:
                        site = None
                elif macro is not None:
                    if words[0] == "PIN" and len(words) > 1:
                        pin = words[1]
                        macro["pins"].setdefault(pin, {"direction": None, "use": "SIGNAL"})
                    elif words[0] in ("DIRECTION", "USE") and pin is not None and len(words) > 1:
                        macro["pins"][pin][words[0].lower()] = words[1]
                    elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                        macro["class"] = words[1]
                    elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                        macro["size"] = (float(words[1]), float(words[3]))
                elif site is not None and words[0] == "SIZE" and len(words) >= 4:
                    sites[site] = (float(words[1]), float(words[3]))
    return macros, sites


def count_netlist_cells(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    count = 0
    for statement in text.split(";"):
        match = instance.match(statement)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            count += 1
    if count == 0:
        fail(f"{path} holds no cell instance")
    return count


def section(text, name, path):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, flags=re.M)
    if not start:
        fail(f"{path} has no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        fail(f"{path} has no END {name}")
    return int(start.group(1)), text[start.end():end]


def read_def(path, macros, sites):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, flags=re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    dbu = float(units.group(1))

    # rows
    header_end = re.search(r"^COMPONENTS\s", text, flags=re.M)
    header = text[:header_end.start()] if header_end else text
    rows = []
    for match in re.finditer(r"^\s*ROW\s+([^;]*);", header, flags=re.M):
        row = re.fullmatch(r"(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                           r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*(?:\+.*)?",
                           match.group(1).strip(), flags=re.S)
        if not row:
            fail(f"unparsed row: ROW {match.group(1).strip()[:80]}")
        name, site, x, y, _, columns, lines, step_x, step_y = row.groups()
        if site not in sites:
            fail(f"row {name} has site {site}, which no LEF file defines")
        width, height = sites[site]
        columns, lines = int(columns or 1), int(lines or 1)
        step_x, step_y = int(step_x or 0) / dbu, int(step_y or 0) / dbu
        x, y = int(x) / dbu, int(y) / dbu
        for line in range(lines):
            bottom = y + line * step_y
            rows.append((x, bottom, x + (columns - 1) * step_x + width, bottom + height))
    if not rows:
        fail(f"{path} has no ROW lines")

    # components
    declared, body = section(text, "COMPONENTS", path)
    statements = [statement for statement in body.split(";") if statement.strip()]
    if len(statements) != declared:
        fail(f"{path} declares {declared} components and lists {len(statements)}")
    blocks = []
    spares = {}
    unknown = {}
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component: {statement.strip()[:80]}")
        name, master = words[1], words[2]
        view = macros.get(master)
        if view is None or view["size"] is None:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        is_spare = name.startswith("spare_")
        if view["class"] != "BLOCK" and not is_spare:
            continue
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if place is None or len(words) < place + 6 or words[place + 1] != "(" or words[place + 4] != ")":
            fail(f"{name} ({master}) is not placed")
        width, height = view["size"]
        if words[place + 5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(words[place + 2]) / dbu, int(words[place + 3]) / dbu
        box = (x, y, x + width, y + height)
        if is_spare:
            spares[name] = {"master": master, "box": box}
        else:
            blocks.append((name, box))
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:5])
        fail(f"masters without a size in the LEF files ({len(unknown)}): {listed}")

    # net connections, ahead of the routing
    declared, body = section(text, "NETS", path)
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    pin_nets = {}
    net_pins = {}
    net_uses = {}
    use = re.compile(r"\+\s*USE\s+(\w+)")
    listed = 0
    opening = re.compile(r"\s*-\s")
    for statement in body.split(";"):
        start = opening.match(statement)
        if not start:
            if statement.strip():
                fail(f"unparsed net: {statement.strip()[:80]}")
            continue
        listed += 1
        option = statement.find("+", start.end())
        words = statement[start.end():option if option >= 0 else len(statement)].split(None, 1)
        if not words:
            fail(f"unparsed net: {statement.strip()[:80]}")
        pins = connection.findall(words[1]) if len(words) > 1 else []
        if any(instance.startswith("spare_") for instance, _ in pins):
            net_pins[words[0]] = pins
            net_use = use.search(statement, option) if option >= 0 else None
            net_uses[words[0]] = net_use.group(1) if net_use else "SIGNAL"
            for instance, pin in pins:
                if instance.startswith("spare_"):
                    pin_nets[(instance, pin)] = words[0]
    if listed != declared:
        fail(f"{path} declares {declared} nets and lists {listed}")
    return rows, blocks, spares, pin_nets, net_pins, net_uses


def free_spans(row, blocks):
    spans = [(row[0], row[2])]
    for _, box in blocks:
        if box[1] >= row[3] or box[3] <= row[1]:
            continue
        cut = []
        for left, right in spans:
            if box[0] > left:
                cut.append((left, min(right, box[0])))
            if box[2] < right:
                cut.append((max(left, box[2]), right))
        spans = [(left, right) for left, right in cut if right > left]
    return spans


def envelope(centers, y):
    lines = []
    for name, (x, center_y) in sorted(centers.items(), key=lambda item: item[1][0]):
        slope, offset = -2.0 * x, x * x + (y - center_y) ** 2
        if lines and lines[-1][0] == slope:
            if lines[-1][1] <= offset:
                continue
            lines.pop()
        while len(lines) >= 2 and crossing(lines[-2], (slope, offset)) <= crossing(lines[-2], lines[-1]):
            lines.pop()
        lines.append((slope, offset, name))
    return lines, [crossing(lines[index], lines[index + 1]) for index in range(len(lines) - 1)]


def crossing(first, second):
    return (second[1] - first[1]) / (first[0] - second[0])


# exact along each row edge: the squared distance to the nearest cluster is the lower envelope of one parabola per
# cluster, so its maximum over a span lies at an end of the span or where the nearest cluster changes
def farthest_point(rows, blocks, centers):
    best = (-1.0, None, None)
    hulls = {}
    edges = 0
    for row in rows:
        spans = free_spans(row, blocks)
        for y in (row[1], row[3]):
            if y not in hulls:
                hulls[y] = envelope(centers, y)
            lines, breaks = hulls[y]
            for left, right in spans:
                edges += 1
                first = bisect.bisect_left(breaks, left)
                last = bisect.bisect_right(breaks, right)
                candidates = [(left, first), (right, last)]
                candidates += [(breaks[index], index) for index in range(first, last)]
                for x, index in candidates:
                    slope, offset, name = lines[index]
                    squared = x * x + slope * x + offset
                    if squared > best[0]:
                        best = (squared, (x, y), name)
    return math.sqrt(max(best[0], 0.0)), best[1], best[2], edges


def main():
    parser = argparse.ArgumentParser(
        description="Spare cells of a placed or routed DEF by kind, their use, their share of the synthesized cells, "
        "and the largest distance from the standard-cell area to the nearest spare cluster. The tie-low cell of a "
        "cluster (tielo_0) counts as used when it drives a pin other than an input of an unused spare.")
    parser.add_argument("def_file")
    cells = parser.add_mutually_exclusive_group(required=True)
    cells.add_argument("--synth-netlist", help="flat synthesized netlist whose cell instances are counted")
    cells.add_argument("--synth-cells", type=int, help="synthesized cell count, in place of a netlist")
    parser.add_argument("--lef", action="append", help="LEF file or glob, repeatable (default: the ASAP7 L, SL and R "
                        "cell libraries and the two SRAM macros under $PLATFORM_DIR/lef)")
    parser.add_argument("--max-distance-um", type=float, default=25.0)
    parser.add_argument("--min-share-percent", type=float, default=1.0)
    args = parser.parse_args()
    started = time.monotonic()

    macros, sites = read_lefs(args.lef or DEFAULT_LEFS)
    synthesized = count_netlist_cells(args.synth_netlist) if args.synth_netlist else args.synth_cells
    if synthesized <= 0:
        fail("the synthesized cell count must be positive")
    rows, blocks, spares, pin_nets, net_pins, net_uses = read_def(args.def_file, macros, sites)
    failures = []
    if not spares:
        fail(f"{args.def_file} holds no spare cell (no component named spare_*)")

    # names and masters
    clusters = {}
    wrong_masters = []
    for name, spare in sorted(spares.items()):
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in KINDS:
            fail(f"{name} does not follow spare_c<NN>_<kind>_<n>")
        cluster, kind, _ = match.groups()
        spare["cluster"] = f"spare_c{cluster}"
        spare["kind"] = kind
        clusters.setdefault(spare["cluster"], []).append(name)
        if spare["master"] != KINDS[kind] + SUFFIX:
            wrong_masters.append(f"{name} is {spare['master']}")
        view = macros[spare["master"]]
        spare["outputs"] = [pin for pin, about in view["pins"].items() if about["direction"] == "OUTPUT"]
        spare["inputs"] = [pin for pin, about in view["pins"].items() if about["direction"] == "INPUT"]
        spare["clocks"] = [pin for pin, about in view["pins"].items() if about["use"] == "CLOCK"]
    if wrong_masters:
        failures.append(f"spares off their kind's master ({len(wrong_masters)}): {', '.join(wrong_masters[:5])}")

    # a spare is used when its output has a load, and the cluster's tie-low cell only when it reaches a pin other
    # than an input of an unused spare
    ties = {cluster: f"{cluster}_tielo_0" for cluster in clusters}
    tie_cells = set(ties.values())

    def loads(name):
        found = []
        for pin in spares[name]["outputs"]:
            net = pin_nets.get((name, pin))
            if net is not None:
                found += [(instance, other) for instance, other in net_pins[net] if (instance, other) != (name, pin)]
        return found

    for name, spare in spares.items():
        if name not in tie_cells:
            spare["used"] = bool(loads(name))
    unused_inputs = {(name, pin) for name, spare in spares.items() if name not in tie_cells and not spare["used"]
                     for pin in spare["inputs"]}
    for name in tie_cells & set(spares):
        spares[name]["used"] = any(load not in unused_inputs for load in loads(name))

    # ties of the unused spares and floating inputs
    # the clock pin of a spare register may be on a clock net instead, because the flow keeps spare registers on
    # the clock tree so that a metal-only change needs no new clock branch
    untied = []
    for name, spare in sorted(spares.items()):
        tie = spares.get(ties[spare["cluster"]])
        tie_nets = {pin_nets.get((ties[spare["cluster"]], pin)) for pin in tie["outputs"]} - {None} if tie else set()
        for pin in spare["inputs"]:
            net = pin_nets.get((name, pin))
            if net is None:
                untied.append(f"{name}/{pin} unconnected")
            elif not spare["used"] and net not in tie_nets:
                if pin not in spare["clocks"] or net_uses[net] != "CLOCK":
                    untied.append(f"{name}/{pin} on {net}")
    if untied:
        failures.append(f"spare inputs floating or, on unused spares, off the net of the cluster's tielo_0 and, for "
                        f"a clock pin, off every clock net ({len(untied)}): {', '.join(untied[:5])}")

    # mix by kind
    print(f"spare cells of {args.def_file}")
    print(f"{'kind':<7} {'master':<22} {'cells':>6} {'used':>6} {'unused':>7} {'clusters':>9}")
    total = used = 0
    for kind, master in KINDS.items():
        members = [spare for spare in spares.values() if spare["kind"] == kind]
        count = len(members)
        in_use = sum(spare["used"] for spare in members)
        holding = len({spare["cluster"] for spare in members})
        total += count
        used += in_use
        print(f"{kind:<7} {master + SUFFIX:<22} {count:>6} {in_use:>6} {count - in_use:>7} {holding:>9}")
        if count == 0:
            failures.append(f"kind {kind} ({master + SUFFIX}) is missing in every cluster")
    print(f"{'total':<7} {'':<22} {total:>6} {used:>6} {total - used:>7} {len(clusters):>9}")
    sizes = sorted(len(members) for members in clusters.values())
    spread = f"{sizes[0]}" if sizes[0] == sizes[-1] else f"{sizes[0]} to {sizes[-1]}"
    print(f"clusters: {len(clusters)}, with {spread} spares each")

    # share of the synthesized cells
    share = 100.0 * total / synthesized
    print(f"share: {total} spares are {share:.2f}% of {synthesized} synthesized cells (at least "
          f"{args.min_share_percent:g}%)")
    if share < args.min_share_percent:
        failures.append(f"share: {total} spares are {share:.2f}% of {synthesized} synthesized cells, below "
                        f"{args.min_share_percent:g}%")

    # reach of the clusters
    centers = {}
    for cluster, members in clusters.items():
        boxes = [spares[name]["box"] for name in members]
        centers[cluster] = (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                            sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))
    distance, point, nearest, edges = farthest_point(rows, blocks, centers)
    if point is None:
        fail("the rows leave no standard-cell area outside the macros")
    center = centers[nearest]
    print(f"distance: the farthest point of the standard-cell area, ({point[0]:.2f}, {point[1]:.2f}) um, is "
          f"{distance:.2f} um from {nearest} at ({center[0]:.2f}, {center[1]:.2f}) um "
          f"(at most {args.max_distance_um:g} um)")
    print(f"area: {len(rows)} rows less {len(blocks)} macros, searched along both edges of every row in {edges} spans "
          f"({time.monotonic() - started:.1f} s)")
    if distance > args.max_distance_um:
        failures.append(f"distance: ({point[0]:.2f}, {point[1]:.2f}) um is {distance:.2f} um from the nearest cluster "
                        f"{nearest}, over {args.max_distance_um:g} um")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("spare report: passed")


if __name__ == "__main__":
    main()
