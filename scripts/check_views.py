#!/usr/bin/env python3
"""Check one level's hand-off views against its routed layout.

The folder that make handoff writes for a level must hold the GDS, the abstract (LEF), the slow and fast timing
views (Liberty), the routed netlist, its parasitics (SPEF) and the constraints. The check reads each of them and
compares it with the routed DEF:

* the abstract's size equals the DEF's die, and its pins are the DEF's pins;
* both timing views describe cell tdf with the abstract's signal pins, and the fast view is a fast view: its
  nominal voltage lies above the slow view's, and every output's clock-to-output arc is shorter than in the slow
  view (a fast view written in a session that also holds the slow corner carries the slow delays);
* the netlist's module tdf has the abstract's signal pins as ports;
* the parasitics name design tdf and hold nets;
* the GDS has a top cell tdf that lies inside the die;
* the constraints define both clocks, core_clk and fabric_clk;
* the constraints name no file outside the folder, and each file that creates the clocks (a mode) loads in the
  timer with the netlist and the cells' and macros' Liberty, from a copy of the folder's constraints alone, with
  every source of a file outside that copy refused, and leaves no warning, no error and no port budget without a
  reference pin.

Every finding is printed as PASS or FAIL; the exit status is 1 if any item failed or could not be read.
"""
import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile

CLOCKS = ("core_clk", "fabric_clk")
VIEW_FILES = ("tdf.gds", "tdf.lef", "tdf_slow.lib", "tdf_fast.lib", "tdf.v", "tdf.spef")
TIMER_SECONDS = 900


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def read_def(path):
    """Die in microns and pin names with their use, from a DEF."""
    units = None
    die = None
    pins = {}
    in_pins = False
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Failure(f"{path}: DIEAREA is not one rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                in_pins = False
            elif in_pins and words[0] == "-":
                pin = words[1].replace("\\", "")
                pins[pin] = "SIGNAL"
            if in_pins and pin is not None and "USE" in words:
                pins[pin] = words[words.index("USE") + 1]
    if units is None or die is None or not pins:
        raise Failure(f"{path}: lacks UNITS, DIEAREA or PINS")
    die_um = [value / units for value in die]
    return die_um, pins


def read_lef(path):
    """Size and pins (with their use) of macro tdf in a LEF."""
    size = None
    pins = {}
    macro = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro == "tdf" and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif macro == "tdf" and words[0] == "PIN":
                pin = words[1].replace("\\", "")
                pins[pin] = "SIGNAL"
            elif macro == "tdf" and pin is not None and words[0] == "USE":
                pins[pin] = words[1]
            elif macro == "tdf" and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if macro is None or size is None or not pins:
        raise Failure(f"{path}: no MACRO tdf with SIZE and PINs")
    return size, pins


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(text):
    """Parse Liberty text into nested groups: (kind, [args], attributes {name: [values]}, [children])."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise Failure("unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else None
        if following == ":":
            end = position + 2
            values = []
            while end < count and tokens[end] != ";" and tokens[end] != "}":
                values.append(tokens[end].strip('"'))
                end += 1
            stack[-1][2].setdefault(name, []).append(" ".join(values))
            position = end
            continue
        if following == "(":
            end = position + 2
            args = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < count and tokens[end] == "{":
                group = (name, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1][2].setdefault(name, []).append(args)
                position = end
            continue
        raise Failure(f"unparsed Liberty token {token!r} near token {position}")
    if len(stack) != 1:
        raise Failure("unbalanced braces at the end")
    return root


def numbers(args):
    values = []
    for arg in args:
        for word in arg.replace("\\", " ").split(","):
            word = word.strip()
            if word:
                values.append(float(word))
    return values


def read_liberty(path):
    """Nominal voltage, signal pins, and per output pin the longest clock-to-output delay, from a timing view."""
    with open(path) as stream:
        root = liberty_groups(stream.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    voltage = library[2].get("nom_voltage")
    if not voltage:
        raise Failure(f"{path}: no nom_voltage")
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == ["tdf"]]
    if len(cells) != 1:
        raise Failure(f"{path}: no cell tdf")
    pins = {}
    clock_to_output = {}
    constrained = set()

    def visit(group):
        for child in group[3]:
            if child[0] == "pin":
                name = child[1][0].replace("\\", "")
                pins[name] = child[2].get("direction", ["?"])[0]
                for timing in child[3]:
                    if timing[0] != "timing":
                        continue
                    kind = timing[2].get("timing_type", ["combinational"])[0]
                    if kind in ("rising_edge", "falling_edge"):
                        delays = [value for table in timing[3] if table[0] in ("cell_rise", "cell_fall")
                                  for value in numbers(table[2].get("values", [[]])[0])]
                        if not delays:
                            raise Failure(f"{path}: pin {name} has a {kind} arc without delays")
                        clock_to_output[name] = max(clock_to_output.get(name, 0.0), max(delays))
                    elif kind.startswith("setup") or kind.startswith("hold"):
                        constrained.add(name)
            elif child[0] == "bus":
                visit(child)

    visit(cells[0])
    if not pins:
        raise Failure(f"{path}: cell tdf has no pins")
    return float(voltage[0]), pins, clock_to_output, constrained


def read_verilog_ports(path):
    """Port bits of module tdf in a netlist."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"\bmodule\s+tdf\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"{path}: no module tdf")
    body = match.group(2)
    ports = set()
    for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                                   body):
        names = [name.strip().lstrip("\\") for name in declaration.group(5).split(",")]
        for name in names:
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    if not ports:
        raise Failure(f"{path}: module tdf declares no ports")
    return ports


def read_spef(path):
    design = None
    nets = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN ") and design is None:
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    return design, nets


def read_gds(path):
    try:
        import klayout.db as db
    except ImportError:
        raise Failure("this Python cannot import klayout.db, so the GDS is not read")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if "tdf" not in tops:
        raise Failure(f"{path}: top cells {tops}, none named tdf")
    box = layout.cell("tdf").dbbox()
    return tops, (box.left, box.bottom, box.right, box.top)


SOURCE = re.compile(r"(?:^|[;\[{]\s*)source\s+(.*)")
SOURCE_BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] ([\w.-]+)\]$")
PATH_OUTSIDE = re.compile(r"(?:^|[\s{\"\[])((?:/|~|\.\./)[^\s{}\[\]\";]*|\$(?:::)?env\(\w*\))")


def sdc_outside(folder, sdc_files):
    """Lines of the constraints that name a file or a setting outside the folder, and the files sourced inside it."""
    outside = []
    beside = 0
    for path in sdc_files:
        name = os.path.basename(path)
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                named = [match.group(1) for match in PATH_OUTSIDE.finditer(text)]
                outside += [f"{name} line {number} names {word}, outside the folder" for word in named]
                source = SOURCE.search(text)
                if source and not named:
                    target = source.group(1).split(";")[0].strip()
                    local = SOURCE_BESIDE.match(target)
                    target = local.group(1) if local else target
                    if not re.fullmatch(r"[\w.-]+", target) or not os.path.isfile(os.path.join(folder, target)):
                        outside.append(f"{name} line {number} sources {target}, which is not a file of the folder")
                    else:
                        beside += 1
    return sorted(set(outside), key=outside.index), beside


TIMER_SCRIPT = """foreach path {{{liberty}}} {{
  read_liberty $path
}}
read_verilog {{{netlist}}}
link_design tdf

# a constraint may source only files of the copied folder
set folder {{{folder}}}
rename source source_anywhere
proc source {{args}} {{
  set path [file normalize [lindex $args end]]
  if {{[file dirname $path] ne $::folder}} {{
    error "$path lies outside the hand-off folder"
  }}
  uplevel 1 [list source_anywhere {{*}}$args]
}}

puts "views check: reading {mode}"
if {{[catch {{read_sdc $folder/{mode}}} message]}} {{
  puts "views check: read_sdc stopped: $message"
  exit 1
}}
puts "views check: read {mode}"
write_sdc -no_timestamp {{{applied}}}
puts "views check: written"
"""


def load_mode(folder, mode, timer, liberty, work):
    """Load one mode's constraints in the timer from a copy of the folder's constraints; (ok, text)."""
    scratch = os.path.join(os.path.abspath(work), os.path.splitext(mode)[0])
    shutil.rmtree(scratch, ignore_errors=True)
    copied = os.path.join(scratch, "sdc")
    os.makedirs(copied)
    for path in glob.glob(os.path.join(folder, "*.sdc")):
        shutil.copy(path, copied)
    copied = os.path.realpath(copied)
    applied = os.path.join(scratch, "applied.sdc")
    script = os.path.join(scratch, "load.tcl")
    with open(script, "w") as stream:
        stream.write(TIMER_SCRIPT.format(liberty=" ".join(liberty), netlist=os.path.abspath(os.path.join(folder, "tdf.v")),
                                         folder=copied, mode=mode, applied=applied))
    command = [timer, "-no_init", "-exit", script] if os.path.basename(timer).startswith("openroad") else \
        [timer, "-no_init", "-no_splash", "-exit", script]
    try:
        run = subprocess.run(command, cwd=scratch, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=TIMER_SECONDS)
    except FileNotFoundError:
        return False, f"{mode} not loaded: no timer {timer}"
    except subprocess.TimeoutExpired:
        return False, f"{mode} not loaded: the timer took over {TIMER_SECONDS} s"
    with open(os.path.join(scratch, "load.log"), "w") as stream:
        stream.write(run.stdout)
    lines = run.stdout.splitlines()
    start = f"views check: reading {mode}"
    if start not in lines:
        tail = next((line for line in reversed(lines) if line.strip()), "no output")
        return False, f"{mode} not loaded: the design did not link ({tail})"
    during = lines[lines.index(start) + 1:]
    end = f"views check: read {mode}"
    warnings = [line.strip() for line in during[:during.index(end) if end in during else len(during)]
                if re.match(r"(?i)^\s*\[?(warning|error)\b", line)]
    stopped = [line for line in during if line.startswith("views check: read_sdc stopped")]
    if stopped:
        return False, f"{mode} does not load: {(warnings or [stopped[0].split(': ', 2)[2]])[0]}"
    if end not in during or "views check: written" not in lines or run.returncode != 0:
        return False, f"{mode} not loaded: the timer ended with status {run.returncode}"
    if warnings:
        return False, f"{mode} leaves {len(warnings)} warnings or errors, first: {warnings[0]}"
    clocks = set()
    budgets = 0
    references = {}
    unreferenced = 0
    with open(applied) as stream:
        for line in stream:
            match = re.match(r"create_clock .*-name (\S+)", line)
            if match:
                clocks.add(match.group(1).strip("{}"))
            if not re.match(r"set_(input|output)_delay ", line):
                continue
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
            if not clock:
                continue
            budgets += 1
            pin = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)
            if pin:
                references.setdefault(clock.group(1), set()).add(pin.group(1))
            else:
                unreferenced += 1
    named = "; ".join(f"{clock} at {' '.join(sorted(pins))}" for clock, pins in sorted(references.items()))
    text = (f"{mode} loads alone in the timer: clocks {', '.join(sorted(clocks)) or 'none'}, {budgets} port delays, "
            f"referred to {named or 'no pin'}")
    if unreferenced or not budgets:
        return False, text + f"; {unreferenced} port delays without a reference pin"
    return True, text


def check_constraints(folder, liberty, timer, work, report):
    sdc_files = sorted(glob.glob(os.path.join(folder, "*.sdc")))
    clocks = set()
    modes = []
    for path in sdc_files:
        with open(path) as stream:
            found = re.findall(r"create_clock\b[^\n]*-name\s+\{?(\w+)", stream.read())
        clocks.update(found)
        if found:
            modes.append(os.path.basename(path))
    lacking = [clock for clock in CLOCKS if clock not in clocks]
    report.item(sdc_files and not lacking, f"constraints: {len(sdc_files)} files defining " +
                ", ".join(sorted(clocks)) + (f"; no clock {' '.join(lacking)}" if lacking else ""))

    outside, beside = sdc_outside(folder, sdc_files)
    report.item(sdc_files and not outside,
                f"constraints name no file outside the folder: {len(sdc_files)} files, {beside} sources of files "
                f"beside them" + (f"; {'; '.join(outside[:3])}" if outside else ""))

    found = {pattern: sorted(glob.glob(pattern)) for pattern in liberty}
    missing = [pattern for pattern, paths in found.items() if not paths]
    if not liberty or missing:
        raise Failure("no Liberty files for the timer" + (f" (none at {' '.join(missing[:3])})" if missing else ""))
    liberty = [path for paths in found.values() for path in paths]
    os.makedirs(work, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        loads = list(pool.map(lambda mode: load_mode(folder, mode, timer, liberty, work), modes))
    for ok, text in loads:
        report.item(ok, text)


def check(folder, def_path, report):
    die, def_pins = read_def(def_path)
    missing = [name for name in VIEW_FILES if not os.path.isfile(os.path.join(folder, name))
               or os.path.getsize(os.path.join(folder, name)) == 0]
    report.item(not missing, f"views present: {', '.join(VIEW_FILES)}" +
                (f" (missing or empty: {', '.join(missing)})" if missing else ""))
    width = die[2] - die[0]
    height = die[3] - die[1]

    lef_size, lef_pins = read_lef(os.path.join(folder, "tdf.lef"))
    report.item(abs(lef_size[0] - width) < 0.0005 and abs(lef_size[1] - height) < 0.0005,
                f"abstract size {lef_size[0]:.3f} x {lef_size[1]:.3f} um, die {width:.3f} x {height:.3f} um")
    only_def = sorted(set(def_pins) - set(lef_pins))
    only_lef = sorted(set(lef_pins) - set(def_pins))
    report.item(not only_def and not only_lef,
                f"abstract pins {len(lef_pins)}, DEF pins {len(def_pins)}" +
                (f"; only in the DEF: {' '.join(only_def[:5])}" if only_def else "") +
                (f"; only in the abstract: {' '.join(only_lef[:5])}" if only_lef else ""))
    signal_pins = {name for name, use in lef_pins.items() if use not in ("POWER", "GROUND")}

    views = {}
    for corner in ("slow", "fast"):
        voltage, pins, clock_to_output, constrained = read_liberty(os.path.join(folder, f"tdf_{corner}.lib"))
        views[corner] = (voltage, pins, clock_to_output, constrained)
        differ = sorted(set(pins) ^ signal_pins)
        report.item(not differ, f"{corner} view: {len(pins)} pins, the abstract's {len(signal_pins)} signal pins" +
                    (f"; differing: {' '.join(differ[:5])}" if differ else ""))
        report.item(bool(clock_to_output) and bool(constrained),
                    f"{corner} view: {len(clock_to_output)} outputs with clock-to-output arcs, "
                    f"{len(constrained)} inputs with setup or hold arcs")
    slow_voltage, fast_voltage = views["slow"][0], views["fast"][0]
    report.item(fast_voltage > slow_voltage,
                f"nominal voltage {slow_voltage} V slow, {fast_voltage} V fast")
    slow_arcs, fast_arcs = views["slow"][2], views["fast"][2]
    unmatched = sorted(set(slow_arcs) ^ set(fast_arcs))
    report.item(not unmatched, f"clock-to-output arcs on the same {len(slow_arcs)} outputs in both views" +
                (f"; in one view only: {' '.join(unmatched[:5])}" if unmatched else ""))
    not_faster = sorted(name for name in set(slow_arcs) & set(fast_arcs) if fast_arcs[name] >= slow_arcs[name])
    if slow_arcs and fast_arcs:
        worst = max(set(slow_arcs) & set(fast_arcs), key=lambda name: fast_arcs[name] / slow_arcs[name])
        ratio = f"; largest fast to slow ratio {fast_arcs[worst] / slow_arcs[worst]:.2f} at {worst}"
    else:
        ratio = ""
    report.item(not not_faster and bool(slow_arcs),
                f"fast view's longest clock-to-output below the slow view's on every output" + ratio +
                (f"; not faster: {' '.join(not_faster[:5])} ({len(not_faster)})" if not_faster else ""))

    ports = read_verilog_ports(os.path.join(folder, "tdf.v"))
    differ = sorted(ports ^ signal_pins)
    report.item(not differ, f"netlist module tdf: {len(ports)} port bits, the abstract's signal pins" +
                (f"; differing: {' '.join(differ[:5])}" if differ else ""))

    design, nets = read_spef(os.path.join(folder, "tdf.spef"))
    report.item(design == "tdf" and nets > 0, f"parasitics: design {design}, {nets} nets")

    tops, box = read_gds(os.path.join(folder, "tdf.gds"))
    inside = (box[0] >= die[0] - 0.0005 and box[1] >= die[1] - 0.0005 and
              box[2] <= die[2] + 0.0005 and box[3] <= die[3] + 0.0005)
    report.item(inside, f"GDS top cell tdf, box {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um "
                        f"inside the die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder", help="hand-off folder of one level")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF")
    parser.add_argument("--liberty", nargs="+", default=[], help="the cells' and macros' Liberty of one corner (globs)")
    parser.add_argument("--timer", default="sta", help="OpenSTA, or openroad")
    parser.add_argument("--work", help="folder for the timer's sessions (default: a new temporary folder)")
    args = parser.parse_args()
    report = Report()
    try:
        if not os.path.isdir(args.folder):
            raise Failure(f"no folder {args.folder}")
        check(args.folder, args.def_path, report)
        check_constraints(args.folder, args.liberty, args.timer, args.work or tempfile.mkdtemp(prefix="views_"), report)
    except (Failure, OSError, ValueError, IndexError) as error:
        report.item(False, f"views check stopped: {error}")
    total = report.passed + report.failed
    print(f"views check {args.folder}: {report.passed} of {total} passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
