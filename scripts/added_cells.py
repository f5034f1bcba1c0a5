#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\(.*?\)\s*)?\(", re.M)
KINDS = {"cell", "tap", "endcap", "block", "filler"}
MESSAGE = re.compile(r"^\[(?:INFO|WARNING)\s+([A-Z]{3}-\d{4})\]\s*(.*)$")

# dumped databases in flow order, each at DUMPS/<variant folder>/<stage>.txt
STAGES = [
    ("global_place", "", "3_3_place_gp"),
    ("place", "", "3_place"),
    ("cts", "", "4_cts"),
    ("grt", "", "5_1_grt"),
    ("route", "", "6_final"),
    ("eco", "_eco", "6_final"),
]

# logs by the step that wrote them
LOGS = {
    "floorplan": ("", "2_1_floorplan"),
    "tapcell": ("", "2_3_floorplan_tapcell"),
    "global_place": ("", "3_3_place_gp"),
    "place": ("", "3_4_place_resized"),
    "cts": ("", "4_1_cts"),
    "grt": ("", "5_1_grt"),
    "eco": ("_eco", "6_0_eco"),
}

DESIGN_PREFIXES = ("load_slew", "wire", "max_cap", "max_length", "fanout")
SETUP_BUFFER_PREFIXES = ("rebuffer", "split")
SETUP_LOGIC_PREFIXES = ("remap", "clone")
CLOCK_PREFIXES = ("clkbuf", "clkload", "delaybuf")

# table rows, with the stage whose database first holds their cells and the log of their step
ROWS = [
    ("taps", "Tap and boundary cells", "global_place", "tapcell"),
    ("ports", "Port buffers", "global_place", "global_place"),
    ("clock", "Clock tree buffers and gates", "cts", "cts"),
    ("place_design", "Design-rule repair at placement", "place", "place"),
    ("cts_setup", "Setup repair at CTS, buffers", "cts", "cts"),
    ("cts_setup_logic", "Setup repair at CTS, rebuilt logic", "cts", "cts"),
    ("cts_hold", "Hold repair at CTS", "cts", "cts"),
    ("grt_design", "Design-rule repair at global route", "grt", "grt"),
    ("grt_setup", "Setup repair at global route, buffers", "grt", "grt"),
    ("grt_setup_logic", "Setup repair at global route, rebuilt logic", "grt", "grt"),
    ("grt_hold", "Hold repair at global route", "grt", "grt"),
    ("eco_setup", "Post-route setup repair, buffers", "eco", "eco"),
    ("eco_setup_logic", "Post-route setup repair, rebuilt logic", "eco", "eco"),
    ("eco_hold", "Post-route hold repair", "eco", "eco"),
    ("ties", "Tie cells", "global_place", "floorplan"),
    ("scan", "Scan output buffers", "global_place", "global_place"),
    ("spares", "Spare cells", "global_place", "global_place"),
]
OPTIONAL_ROWS = {"cts_setup_logic", "grt_setup_logic", "eco_setup_logic", "spares"}


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    return f"{value:,}" if isinstance(value, int) else value


def prefix(name):
    match = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return match.group(0) if match else name[:8]


def starts(name, prefixes):
    return any(re.match(rf"{word}(_|\d|$)", name) for word in prefixes)


def classify(stage, name, master, kind):
    if kind in ("tap", "endcap"):
        return "taps" if stage == "global_place" else None
    if stage == "global_place":
        if re.match(r"spare_c\d+_", name):
            return "spares"
        if master.startswith("TIE"):
            return "ties"
        if re.fullmatch(r"(input|output)\d+", name):
            return "ports"
        if re.fullmatch(r"scan_out_buffer_\d+", name):
            return "scan"
        return None
    if stage == "place":
        return "place_design" if starts(name, DESIGN_PREFIXES) else None
    if stage == "cts" and starts(name, CLOCK_PREFIXES):
        return "clock"
    if stage in ("cts", "grt", "eco"):
        if re.fullmatch(r"hold\d+", name):
            return f"{stage}_hold"
        if stage == "grt" and starts(name, DESIGN_PREFIXES):
            return "grt_design"
        if starts(name, SETUP_BUFFER_PREFIXES):
            return f"{stage}_setup"
        if starts(name, SETUP_LOGIC_PREFIXES):
            return f"{stage}_setup_logic"
    return None


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} does not exist")
    with open(path) as stream:
        text = stream.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"netlist {path} must hold exactly one module")
    cells = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        name = name.replace("\\", "")
        if name in cells:
            fail(f"netlist {path} names {name} twice")
        cells[name] = master
    if not cells:
        fail(f"netlist {path} holds no cells")
    return cells


def read_dump(path):
    if not os.path.isfile(path):
        fail(f"cell dump {path} does not exist")
    cells = {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 3 or words[2] not in KINDS:
                fail(f"{path} line {line_number} is not 'name master kind'")
            name = words[0].replace("\\", "")
            if name in cells:
                fail(f"{path} names {name} twice")
            cells[name] = (words[1], words[2])
    cells = {name: value for name, value in cells.items() if value[1] != "filler"}
    if not cells:
        fail(f"cell dump {path} holds no cells apart from fillers")
    return cells


def fields_fit(kind, fields):
    def integers(*positions):
        return all(position < len(fields) and re.fullmatch(r"-?\d+", fields[position]) for position in positions)

    if kind == "design":
        return len(fields) == 6 and integers(2, 3)
    if kind == "hold":
        return len(fields) in (7, 8) and integers(1, 2, 3)
    return len(fields) >= 10 and integers(1, 2, 3, 4)


class Log:
    HEADERS = {
        "setup": "Iter | Removed | Resized | Inserted | Cloned",
        "hold": "Iteration | Resized | Buffers | Cloned Gates",
        "design": "Iteration | Area | Resized | Buffers | Nets repaired",
    }

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"log {path} does not exist")
        self.path = path
        self.messages = []
        self.tables = []
        open_tables = []
        with open(path, errors="replace") as stream:
            for line_number, line in enumerate(stream, 1):
                line = line.rstrip("\n")
                match = MESSAGE.match(line)
                if match:
                    count = re.search(r"\d+", match.group(2))
                    self.messages.append((match.group(1), int(count.group(0)) if count else None, line_number))
                    continue
                flat = " ".join(line.split())
                for kind, header in self.HEADERS.items():
                    if flat.startswith(header):
                        parent = open_tables[-1]["kind"] if open_tables else None
                        open_tables.append({"kind": kind, "line": line_number, "inside": parent, "final": None})
                if flat.startswith("final |"):
                    fields = [field.strip() for field in line.split("|")]
                    while open_tables and not fields_fit(open_tables[-1]["kind"], fields):
                        table = open_tables.pop()
                        fail(f"{path}: the {table['kind']} table of line {table['line']} has no final row")
                    if not open_tables:
                        fail(f"{path} line {line_number}: a final row outside any repair table")
                    table = open_tables.pop()
                    table["final"] = [int(field) if re.fullmatch(r"-?\d+", field) else field for field in fields]
                    self.tables.append(table)
        for table in open_tables:
            fail(f"{path}: the {table['kind']} table of line {table['line']} has no final row")

    def counts(self, message_id):
        return [count for identifier, count, _ in self.messages if identifier == message_id]

    def total(self, message_id, what):
        counts = self.counts(message_id)
        if not counts or None in counts:
            fail(f"{self.path} has no {message_id} line with the count of {what}")
        return sum(counts)

    def finals(self, kind):
        return [table for table in self.tables if table["kind"] == kind]

    def design_repair(self):
        tables = self.finals("design")
        if not tables:
            fail(f"{self.path} has no design-rule repair table")
        resized = sum(table["final"][2] for table in tables)
        buffers = sum(table["final"][3] for table in tables)
        self.agree("RSZ-0039", resized, "resized cells of the design-rule repair")
        self.agree("RSZ-0038", buffers, "buffers of the design-rule repair")
        return {"inserted": buffers, "resized": resized}

    def setup_repair(self):
        tables = self.finals("setup")
        if not tables and "RSZ-0098" not in [identifier for identifier, _, _ in self.messages]:
            fail(f"{self.path} has neither a setup repair table nor RSZ-0098 (no setup violations)")
        removed = sum(table["final"][1] for table in tables)
        resized = sum(table["final"][2] for table in tables)
        inserted = sum(table["final"][3] for table in tables)
        cloned = sum(table["final"][4] for table in tables)
        self.agree("RSZ-0059", removed, "buffers removed by the setup repair")
        self.agree("RSZ-0051", resized, "cells resized by the setup repair")
        self.agree("RSZ-0040", inserted, "buffers inserted by the setup repair")
        return {"inserted": inserted, "resized": resized, "removed": removed, "cloned": cloned,
                "passes": [table["final"][2] for table in tables]}

    def hold_repair(self):
        tables = self.finals("hold")
        if not tables and "RSZ-0033" not in [identifier for identifier, _, _ in self.messages]:
            fail(f"{self.path} has neither a hold repair table nor RSZ-0033 (no hold violations)")
        buffers = [table["final"][2] for table in tables]
        self.agree("RSZ-0032", sum(buffers), "hold buffers")
        inside = [table["final"][2] for table in tables if table["inside"] == "setup"]
        return {"inserted": sum(buffers), "resized": sum(table["final"][1] for table in tables), "passes": buffers,
                "inside": inside}

    def agree(self, message_id, table_total, what):
        # the summary line is printed only for a count above zero
        counts = self.counts(message_id)
        if table_total > 0 and not counts:
            fail(f"{self.path}: the repair tables give {table_total} {what} but the log has no {message_id} line")
        if counts and sum(counts) != table_total:
            fail(f"{self.path}: {message_id} lines give {sum(counts)} {what}, the repair tables {table_total}")


def main():
    parser = argparse.ArgumentParser(description="cells that the layout flow adds, by kind and step")
    parser.add_argument("--flow-work", required=True, help="flow work folder (WORK_HOME of the flow)")
    parser.add_argument("--variant", default="fast")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--dumps", required=True, help="folder of the cell dumps, one subfolder a variant")
    parser.add_argument("--logs", help="folder of the variants' logs (default FLOW_WORK/logs/asap7/tdf)")
    parser.add_argument("--csv", help="also write the table to this CSV file")
    arguments = parser.parse_args()
    variant = arguments.variant
    log_root = arguments.logs or os.path.join(arguments.flow_work, "logs", "asap7", "tdf")

    netlist = read_netlist(arguments.netlist)
    dumps = [read_dump(os.path.join(arguments.dumps, variant + suffix, stem + ".txt")) for _, suffix, stem in STAGES]
    logs = {key: Log(os.path.join(log_root, variant + suffix, stem + ".log")) for key, (suffix, stem) in LOGS.items()}
    stage_names = {key: f"{variant + suffix}/{stem}" for key, suffix, stem in STAGES}
    routed = dumps[-1]

    # each cell of a stage that the stage before lacks is new there; it stays until the first stage without it
    histories = []
    previous = set(netlist)
    for index, (stage, _, _) in enumerate(STAGES):
        for name in dumps[index].keys() - previous:
            gone = next((STAGES[later][0] for later in range(index + 1, len(STAGES)) if name not in dumps[later]),
                        None)
            master, kind = dumps[index][name]
            histories.append((stage, name, master, kind, gone))
        previous = dumps[index].keys()

    synthesized_gone = {}
    for name in netlist:
        gone = next((stage for index, (stage, _, _) in enumerate(STAGES) if name not in dumps[index]), None)
        if gone:
            synthesized_gone[gone] = synthesized_gone.get(gone, 0) + 1
    kept = sum(1 for name in netlist if all(name in dump for dump in dumps))

    log_names = {key: f"{variant + suffix}/{stem}" for key, (suffix, stem) in LOGS.items()}
    rows = {key: {"label": label, "stage": stage, "step": log_names[log], "at_end": 0, "left": 0, "gone": {}}
            for key, label, stage, log in ROWS}
    rest = {}
    for stage, name, master, kind, gone in histories:
        key = classify(stage, name, master, kind)
        if key is None:
            key = f"rest {stage} {prefix(name)}"
            if key not in rest:
                rest[key] = {"label": f"The rest: {prefix(name)}* new in {stage_names[stage]}", "stage": stage,
                             "step": stage_names[stage], "at_end": 0, "left": 0, "gone": {}}
            row = rest[key]
        else:
            row = rows[key]
        row["at_end"] += 1
        if gone:
            row["gone"][gone] = row["gone"].get(gone, 0) + 1
        else:
            row["left"] += 1

    # counts of the logs
    floorplan, tapcell, global_place = logs["floorplan"], logs["tapcell"], logs["global_place"]
    notes = {key: [] for key in rows}
    if rows["taps"]["at_end"]:
        endcaps = tapcell.total("TAP-0004", "end caps")
        taps = tapcell.total("TAP-0005", "tap cells")
        difference = rows["taps"]["at_end"] - endcaps - taps
        notes["taps"].append(f"counted in the database; the log counts {number(endcaps)} end caps and {number(taps)} "
                             f"taps" + (f", {number(difference)} fewer" if difference > 0 else "")
                             + (f", {number(-difference)} more" if difference < 0 else ""))
    rows["taps"].update(inserted=rows["taps"]["at_end"], source="database")
    if rows["ties"]["at_end"]:
        rows["ties"]["inserted"] = floorplan.total("RSZ-0042", "tie cells")
        notes["ties"].append("they replace the synthesized ties")
    if rows["ports"]["at_end"]:
        inputs = global_place.total("RSZ-0027", "input buffers")
        outputs = global_place.total("RSZ-0028", "output buffers")
        rows["ports"]["inserted"] = inputs + outputs
        notes["ports"].append(f"{number(inputs)} input and {number(outputs)} output buffers")
    if rows["spares"]["at_end"]:
        rows["spares"]["inserted"] = global_place.total("FLW-0973", "spare cells")
        notes["spares"].append("clusters of the spare plan, ties included")
    if rows["scan"]["at_end"]:
        rows["scan"]["inserted"] = len(global_place.counts("FLW-0934"))
        notes["scan"].append("one a scan chain")
    if rows["clock"]["at_end"]:
        trees = logs["cts"].counts("CTS-0018")
        rows["clock"]["inserted"] = logs["cts"].total("CTS-0018", "clock buffers") + sum(
            count for count in logs["cts"].counts("CTS-0207") if count)
        notes["clock"].append(f"{len(trees)} trees of {' + '.join(number(count) for count in trees)} buffers")

    rows["place_design"].update(logs["place"].design_repair())
    for stage in ("cts", "grt", "eco"):
        if stage == "grt":
            rows["grt_design"].update(logs["grt"].design_repair())
        setup = logs[stage].setup_repair()
        hold = logs[stage].hold_repair()
        rows[f"{stage}_setup"].update(setup)
        rows[f"{stage}_hold"].update(hold)
        if setup["cloned"]:
            notes[f"{stage}_setup"].append(f"{number(setup['cloned'])} gates cloned")
        if len(hold["passes"]) > 1:
            notes[f"{stage}_hold"].append(f"{len(hold['passes'])} passes of "
                                          f"{' + '.join(number(count) for count in hold['passes'])}")
        if hold["inside"]:
            notes[f"{stage}_hold"].append(f"{len(hold['inside'])} of them inside the setup repair")
        if len(setup["passes"]) > 1:
            notes[f"{stage}_setup"].append(f"{len(setup['passes'])} passes resizing "
                                           f"{' + '.join(number(count) for count in setup['passes'])}")
        for kind, repair in (("setup", setup), ("hold", hold)):
            if not repair["passes"]:
                notes[f"{stage}_{kind}"].append(f"the log finds no {kind} violation to repair")
    # the floorplan's repair only removes and resizes, so it has a row only where its log shows a repair
    if floorplan.finals("setup"):
        setup = floorplan.setup_repair()
        if setup["inserted"]:
            fail(f"{floorplan.path}: the floorplan's setup repair inserted {setup['inserted']} buffers, "
                 f"which no row takes")
        rows["floorplan_setup"] = {"label": "Setup repair at floorplan", "stage": "global_place",
                                   "step": log_names["floorplan"], "at_end": 0, "left": 0, "gone": {}, **setup}
        notes["floorplan_setup"] = []

    for key in ("cts_setup_logic", "grt_setup_logic", "eco_setup_logic"):
        rows[key]["source"] = "database"
        notes[key].append("no log line counts them")
    for key, row in rest.items():
        row["source"] = "database"
        row["inserted"] = row["at_end"]
        notes[key] = ["no log line counts them"]

    table = []
    synthesized = len(netlist)
    removals = ", ".join(f"{number(count)} by {stage_names[stage]}" for stage, _, _ in STAGES
                         for count in [synthesized_gone.get(stage, 0)] if count)
    removed_buffers = global_place.counts("RSZ-0026")
    synthesized_note = f"{number(synthesized)} in the netlist, {number(synthesized - kept)} gone: {removals}"
    if removed_buffers:
        synthesized_note += (f" ({number(sum(removed_buffers))} of them buffers that {variant}/3_3_place_gp "
                             f"removed before port buffering)")
    table.append(["Synthesized cells kept", "netlist", synthesized, "", synthesized - kept, kept, "", "",
                  synthesized_note])
    ordered = [(key, rows[key]) for key in ["floorplan_setup"] if key in rows]
    ordered += [(key, rows[key]) for key, _, _, _ in ROWS] + sorted(rest.items())

    # a row with cells in the database needs its log count, which must cover the cells new at the stage's end
    for key, row in ordered:
        if key in OPTIONAL_ROWS and row["at_end"] == 0:
            continue
        if row.get("source") == "database":
            row["inserted"] = row["at_end"]
            within = ""
        else:
            if "inserted" not in row:
                if row["at_end"]:
                    fail(f"{row['label']}: {row['at_end']} cells in the database and no log count")
                row["inserted"] = 0
            within = row["inserted"] - row["at_end"]
            if within < 0:
                fail(f"{row['label']}: the log counts {row['inserted']} inserted, the database holds "
                     f"{row['at_end']} new cells, {-within} more")
        gone_later = row["at_end"] - row["left"]
        note = notes.get(key, [])
        if row["gone"]:
            note = note + ["gone later: " + ", ".join(f"{number(count)} by {stage_names[stage]}"
                                                      for stage, _, _ in STAGES
                                                      for count in [row["gone"].get(stage, 0)] if count)]
        if within:
            note = note + [f"{number(within)} gone by the end of {stage_names[row['stage']]}"]
        table.append([row["label"], row["step"], row["inserted"], within, gone_later, row["left"],
                      row.get("removed", ""), row.get("resized", ""), "; ".join(note)])

    # the rows must add up to the routed cells and to the netlist
    routed_count = len(routed)
    left_total = sum(line[5] for line in table)
    if left_total != routed_count:
        fail(f"the rows leave {left_total} cells, the routed database holds {routed_count} "
             f"(difference {routed_count - left_total})")
    if kept + sum(synthesized_gone.values()) != synthesized:
        fail(f"the netlist holds {synthesized} cells, {kept} kept and {sum(synthesized_gone.values())} gone "
             f"(difference {synthesized - kept - sum(synthesized_gone.values())})")
    for line in table[1:]:
        if line[2] - (line[3] or 0) - line[4] != line[5]:
            fail(f"{line[0]}: inserted {line[2]} less those gone does not leave {line[5]}")
    kinds = {}
    for _, kind in routed.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    tap_count = kinds.get("tap", 0) + kinds.get("endcap", 0)
    inserted_total = sum(line[2] for line in table[1:])
    table.append(["Routed, fillers apart", stage_names["eco"], synthesized + inserted_total,
                  sum(line[3] or 0 for line in table[1:]), sum(line[4] for line in table), routed_count,
                  sum(line[6] or 0 for line in table[1:]), sum(line[7] or 0 for line in table[1:]),
                  f"{number(kinds.get('cell', 0))} standard cells, {number(tap_count)} taps and end caps, "
                  f"{number(kinds.get('block', 0))} macros"])

    header = ["Row", "Step", "Inserted", "Gone by stage end", "Gone later", "Left routed", "Removed (log)",
              "Resized (log)", "Note"]
    print(f"Cells of {os.path.abspath(arguments.flow_work)}, variants {variant} and {variant}_eco, against "
          f"{os.path.abspath(arguments.netlist)}. Inserted is the log's count, or the database's where the note says "
          f"so.")
    print()
    print(".. list-table:: Cells added by the layout flow")
    print("   :header-rows: 1")
    print()
    for line in [header] + table:
        for column, value in enumerate(line):
            text = number(value) if value != "" else ""
            print(f"   {'* -' if column == 0 else '  -'} {text}".rstrip())
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(header)
            writer.writerows(table)


main()
