#!/usr/bin/env python3
"""Summary of a hold buffer report by path class, with skew histograms."""

import argparse
import math
import re
import statistics
import sys

COLUMNS = ["endpoint", "startpoint", "class", "launch_leaf", "capture_leaf", "skew", "crpr", "slack", "bufs",
           "path", "prev", "leaves", "source"]
RELATIONS = ["same-leaf", "same-gate", "other-gate"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def number(text):
    return None if text == "-" else float(text)


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("FAIL"):
            fail(f"{path}: {line}")
    if "hold report complete" not in lines:
        fail(f"{path} has no completion line")
    header = next((index for index, line in enumerate(lines) if line.split()[:2] == ["endpoint", "startpoint"]), None)
    if header is None:
        fail(f"{path} has no table header")

    rows = []
    summary = {}
    total = None
    for line in lines[header + 1:]:
        fields = line.split()
        if line.startswith("class "):
            match = re.match(r"class (\S+) +endpoints +(\d+) buffers +(\d+) ", line)
            if not match:
                fail(f"unparsed summary line: {line}")
            summary[match[1]] = (int(match[2]), int(match[3]))
        elif line.startswith("total "):
            match = re.match(r"total (\S+) endpoints (\d+) buffers (\d+) shared (\d+) ", line)
            if not match:
                fail(f"unparsed total line: {line}")
            total = (match[1], int(match[2]), int(match[3]), int(match[4]))
        elif line == "hold report complete":
            break
        elif summary:
            fail(f"unparsed line after the summary: {line}")
        elif len(fields) == len(COLUMNS):
            row = dict(zip(COLUMNS, fields))
            for key in ("skew", "crpr", "slack"):
                row[key] = number(row[key])
            rows.append(row)
        else:
            fail(f"unparsed row: {line}")
    if not rows or not summary or total is None:
        fail(f"{path} lacks rows, summary or total")

    # the table and the script's own summary must agree
    for name, (endpoints, _) in summary.items():
        counted = sum(1 for row in rows if row["class"] == name)
        if counted != endpoints:
            fail(f"class {name}: summary says {endpoints} endpoints, table has {counted}")
    if total[1] != len(rows):
        fail(f"total says {total[1]} endpoints, table has {len(rows)}")
    return rows, summary, total


def median(values):
    return statistics.median(values) if values else None


def show(value):
    return "-" if value is None else f"{value:.1f}"


def histogram(rows, bin_width, key):
    counts = {}
    for row in rows:
        value = key(row)
        if value is None:
            continue
        low = math.floor(value / bin_width) * bin_width
        counts.setdefault(low, {relation: 0 for relation in RELATIONS})
        counts[low][row["leaves"]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of flow/report_hold.tcl")
    parser.add_argument("--rows", help="write the endpoint table to this file")
    parser.add_argument("--bin", type=float, default=10.0, help="skew bin width, ps")
    parser.add_argument("--histogram", action="append", help="classes to bin by skew (default scan-link)")
    args = parser.parse_args()

    rows, summary, total = read_report(args.log)
    stage, endpoints, buffers, shared = total
    if args.rows:
        with open(args.rows, "w") as out:
            out.write(" ".join(COLUMNS) + "\n")
            for row in rows:
                out.write(" ".join(show(row[key]) if key in ("skew", "crpr", "slack") else row[key]
                                   for key in COLUMNS) + "\n")

    print(f"Hold buffers of {stage}: {buffers} buffers pad {endpoints} endpoints.")
    print(f"{shared} buffers pad endpoints of several classes and count in each. Skew is the capture clock arrival minus")
    print("the launch clock arrival at the fast corner, and net skew also takes off the reconvergence credit (CRPR).")
    print()
    print(f"{'class':<14}{'endpoints':>10}{'buffers':>9}{'same leaf':>11}{'same gate':>11}{'other gate':>12}"
          f"{'port':>6}{'worst slack':>13}{'median skew':>13}{'median net':>12}")
    for name, (count, class_buffers) in summary.items():
        members = [row for row in rows if row["class"] == name]
        relations = {relation: sum(1 for row in members if row["leaves"] == relation)
                     for relation in RELATIONS + ["port", "no-path"]}
        slacks = [row["slack"] for row in members if row["slack"] is not None]
        skews = [row["skew"] for row in members if row["skew"] is not None]
        net_skews = [row["skew"] + row["crpr"] for row in members if row["skew"] is not None]
        print(f"{name:<14}{count:>10}{class_buffers:>9}{relations['same-leaf']:>11}{relations['same-gate']:>11}"
              f"{relations['other-gate']:>12}{relations['port']:>6}{show(min(slacks) if slacks else None):>13}"
              f"{show(median(skews)):>13}{show(median(net_skews)):>12}")

    for name in args.histogram or ["scan-link"]:
        members = [row for row in rows if row["class"] == name]
        if not members:
            print(f"\nNo endpoint of class {name}.")
            continue
        raw = histogram(members, args.bin, lambda row: row["skew"])
        net = histogram(members, args.bin, lambda row: None if row["skew"] is None else row["skew"] + row["crpr"])
        print(f"\nSkew of {name} endpoints in {args.bin:g} ps bins, by clock leaf relation")
        print(f"{'bin, ps':<14}" + "".join(f"{relation:>12}" for relation in RELATIONS) + "   |"
              + "".join(f"{'net ' + relation:>16}" for relation in RELATIONS))
        for low in sorted(set(raw) | set(net)):
            counts = raw.get(low, {relation: 0 for relation in RELATIONS})
            net_counts = net.get(low, {relation: 0 for relation in RELATIONS})
            print(f"{f'{low:g} to {low + args.bin:g}':<14}" + "".join(f"{counts[relation]:>12}" for relation in RELATIONS)
                  + "   |" + "".join(f"{net_counts[relation]:>16}" for relation in RELATIONS))


if __name__ == "__main__":
    main()
