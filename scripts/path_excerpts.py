#!/usr/bin/env python3
import argparse
import re
import sys

# the worst paths of a sign-off timing report, one line each, for the run records
parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--count", type=int, default=5)
arguments = parser.parse_args()

try:
    with open(arguments.report) as stream:
        text = stream.read()
except OSError as error:
    print(f"FAIL {error}")
    sys.exit(1)

paths = []
for block in re.split(r"\n(?=Startpoint: )", text):
    if not block.startswith("Startpoint: "):
        continue
    start = re.search(r"^Startpoint: (\S+)", block, flags=re.M)
    end = re.search(r"^Endpoint: (\S+)", block, flags=re.M)
    group = re.search(r"^Path Group: (.+)$", block, flags=re.M)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, flags=re.M)
    if not (start and end and group and slack):
        print(f"FAIL unparsed path: {block[:120]!r}")
        sys.exit(1)
    stages = re.findall(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+ [v^] (\S+) \((\S+)\)", block, flags=re.M)
    worst_stage = max(stages, key=lambda stage: float(stage[0])) if stages else ("0", "-", "-")
    paths.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1).strip(), len(stages), worst_stage))

if not paths:
    print(f"FAIL no path in {arguments.report}")
    sys.exit(1)

paths.sort(key=lambda path: path[0])
for slack, start, end, group, count, (delay, pin, cell) in paths[:arguments.count]:
    print(f"{slack * 1000:8.1f} ps  {group:12s} {start} -> {end}  ({count} stages, largest {float(delay) * 1000:.1f} ps at {pin} {cell})")
