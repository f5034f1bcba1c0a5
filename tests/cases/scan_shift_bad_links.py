#!/usr/bin/env python3
import re
import sys

netlist, chain_list, output = sys.argv[1:4]

chains = []
with open(chain_list) as stream:
    for line in stream:
        if line.startswith("chain "):
            chains.append([])
        elif line.strip():
            chains[-1].append(line.strip().replace("\\", ""))

with open(netlist) as stream:
    text = stream.read()


def scan_input(name):
    start = text.index(f"\\{name} ")
    end = text.index(";", start)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    return start + match.start(1), start + match.end(1), match.group(1)


# chains 2 and 9 swap the scan inputs of their 10th and 500th flops, and chain 5 is cut at its 100th
edits = []
first = scan_input(chains[2][9])
second = scan_input(chains[9][499])
edits.append((first[0], first[1], second[2]))
edits.append((second[0], second[1], first[2]))
cut = scan_input(chains[5][99])
edits.append((cut[0], cut[1], "1'b0"))
for start, end, net in sorted(edits, reverse=True):
    text = text[:start] + net + text[end:]

with open(output, "w") as stream:
    stream.write(text)
