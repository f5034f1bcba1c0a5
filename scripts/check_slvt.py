#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

LIMIT = 28.0
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def lef_classes():
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, so the ASAP7 LEF files cannot be found")
    files = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef"))
    if not files:
        fail("no LEF files under $FLOW_HOME/platforms/asap7/lef")
    classes = {}
    for path in files:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"] and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return classes


def netlist_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = 0
    masters = []
    for statement in text.split(";"):
        statement = re.sub(r"^(\s*endmodule\b)+", "", statement).strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first == "module":
            modules += 1
        elif first not in KEYWORDS:
            match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if not match:
                fail(f"unparsed statement: {statement[:80]}")
            masters.append(match.group(1))
    if modules != 1:
        fail(f"the netlist has {modules} modules, not one flat module")
    return masters


def def_masters(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        fail("the DEF has no COMPONENTS section")
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component: {statement.strip()[:80]}")
        masters.append(words[2])
    if len(masters) != int(match.group(1)):
        fail(f"the DEF announces {match.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(
        description="Share of SLVT cells (names ending in _SL) among the standard cells of a flat netlist or a DEF. "
        "Standard cells are the instances of LEF class CORE, ties included. Macros (BLOCK), fill and decap "
        "cells (CORE SPACER) and tap cells (CORE WELLTAP) are not counted.")
    parser.add_argument("design", help="flat Verilog netlist, or DEF (by its .def suffix)")
    parser.add_argument("--limit", type=float, default=LIMIT, help="highest share in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        fail(f"{args.design} does not exist")
    with open(args.design) as stream:
        text = stream.read()
    if args.design.endswith(".def"):
        masters = def_masters(text)
    else:
        masters = netlist_masters(text)
    classes = lef_classes()

    counts = {"cells": 0, "slvt": 0, "macros": 0, "physical": 0}
    unknown = set()
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
        elif kind == "BLOCK":
            counts["macros"] += 1
        elif kind in ("CORE SPACER", "CORE WELLTAP"):
            counts["physical"] += 1
        else:
            counts["cells"] += 1
            if master.endswith("_SL"):
                counts["slvt"] += 1
    if unknown:
        fail(f"{len(unknown)} masters have no LEF view, such as {sorted(unknown)[0]}")
    if counts["cells"] == 0:
        fail("no standard cells found")

    share = 100.0 * counts["slvt"] / counts["cells"]
    print(f"{args.design}: {counts['slvt']} SLVT of {counts['cells']} standard cells, {share:.1f}% (limit {args.limit:g}%)")
    print(f"not counted: {counts['macros']} macros, {counts['physical']} fill, decap and tap cells")
    if share > args.limit:
        fail(f"SLVT share {share:.1f}% is above {args.limit:g}%")
    print("SLVT share: passed")


if __name__ == "__main__":
    main()
