#!/usr/bin/env python3
import re
import sys

# verdict bit 5 takes the data input of bit 4 unless two other registers are named
netlist, output = sys.argv[1:3]
moved, source = sys.argv[3:5] if len(sys.argv) > 3 else ("u_terms.verdict_data[5]$_DFF_P_", "u_terms.verdict_data[4]$_DFF_P_")

with open(netlist) as stream:
    text = stream.read()


def data_input(name):
    start = text.find(f"\\{name} ")
    match = re.search(r"\.D\(([^()]*)\)", text[start:text.find(";", start)]) if start >= 0 else None
    if match is None:
        sys.exit(f"FAIL no register {name} with a data input in {netlist}")
    return start + match.start(1), start + match.end(1), match.group(1)


start, end, old_net = data_input(moved)
new_net = data_input(source)[2]
if old_net.strip() == new_net.strip():
    sys.exit(f"FAIL {moved} and {source} already share their data input {new_net}")
text = text[:start] + new_net + text[end:]

with open(output, "w") as stream:
    stream.write(text)
print(f"{moved}: data input moved from {old_net} to {new_net}")
