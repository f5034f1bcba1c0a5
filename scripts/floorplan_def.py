#!/usr/bin/env python3
import argparse
import re
import sys

# the outline, rows, tracks, pins and, where named, macro places of a floorplan DEF, for a new netlist to start from;
# standard cells, taps, nets and the grid are left out, since the new netlist names other cells and
# the flow builds taps and grid again on the same outline
parser = argparse.ArgumentParser()
parser.add_argument("floorplan")
parser.add_argument("--macro", action="append", default=[],
                    help="master name of a macro whose places are kept; without any, the macros are placed anew")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

with open(arguments.floorplan) as stream:
    lines = stream.read().splitlines()

output = []
section = None
components = []
kept_sections = {"VIAS", "PINS"}
for line in lines:
    header = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS|REGIONS|GROUPS|FILLS)\s+\d+\s*;", line)
    if header:
        section = header.group(1)
        if section in kept_sections:
            output.append(line)
        continue
    if section and re.match(rf"^END {section}\b", line):
        if section == "COMPONENTS":
            output.append(f"COMPONENTS {len(components)} ;")
            output.extend(components)
            output.append(line)
        elif section in kept_sections:
            output.append(line)
        section = None
        continue
    if section == "COMPONENTS":
        match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s", line)
        if not match:
            print(f"FAIL unparsed component line: {line[:80]}", file=sys.stderr)
            sys.exit(1)
        if match.group(2) in arguments.macro:
            if "FIXED" not in line:
                print(f"FAIL macro {match.group(1)} is not fixed in the floorplan", file=sys.stderr)
                sys.exit(1)
            components.append(line)
        continue
    if section in kept_sections or section is None:
        output.append(line)

if section is not None:
    print(f"FAIL section {section} does not end", file=sys.stderr)
    sys.exit(1)
if arguments.macro and not components:
    print("FAIL no macro in the floorplan", file=sys.stderr)
    sys.exit(1)
if not any(line.startswith("PINS ") for line in output):
    print("FAIL no PINS section in the floorplan", file=sys.stderr)
    sys.exit(1)

with open(arguments.output, "w") as stream:
    stream.write("\n".join(output) + "\n")
print(f"floorplan with {len(components)} macros written to {arguments.output}")
