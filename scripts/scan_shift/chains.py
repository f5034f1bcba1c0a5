#!/usr/bin/env python3
import argparse
import os
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "supply0", "supply1"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_chains(path):
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            header = re.fullmatch(r"chain (\d+) (\S+) length (\d+) inverting ([01])\s*", line)
            if header:
                index, domain, length, inverting = header.groups()
                if int(index) != len(chains):
                    fail(f"{path}:{number}: chain {index} is out of order")
                chains.append({"domain": domain, "length": int(length), "inverting": int(inverting), "flops": []})
            elif line.startswith("  ") and line.strip() and chains:
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not chains:
        fail(f"{path} lists no chain")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} gives the length {chain['length']} and lists {len(chain['flops'])} flops")
    return chains


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    loads = {}
    for statement in text.split(";"):
        statement = re.sub(r"^(\s*endmodule\b)+", "", statement).strip()
        if not statement or statement.split()[0] in KEYWORDS or statement.startswith("module"):
            continue
        if statement.startswith("assign"):
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
            if not match:
                fail(f"unparsed assignment: {statement[:80]}")
            loads.setdefault(net_name(match.group(2)), []).append(("assign", net_name(match.group(1))))
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", body)}
        instances[name] = (master, pins)
        if re.match(r"(BUF|HB)", master) or re.match(r"(INV|CKINV)", master):
            loads.setdefault(pins.get("A"), []).append(("cell", name))
        elif master.startswith("SDFH"):
            loads.setdefault(pins.get("SI"), []).append(("scan", name))
    return instances, loads


def reach(net, instances, loads, inversions=0, depth=0):
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append((net, inversions))
    if depth > 16:
        return found
    for kind, target in loads.get(net, []):
        if kind == "scan":
            found.append((target, inversions))
        elif kind == "assign":
            found += reach(target, instances, loads, inversions, depth + 1)
        else:
            master, pins = instances[target]
            inverts = 1 if master.startswith(("INV", "CKINV")) else 0
            if "Y" in pins:
                found += reach(pins["Y"], instances, loads, inversions + inverts, depth + 1)
    return found


def trace(index, instances, loads):
    flops = []
    inversions = 0
    net = f"scan_in[{index}]"
    while True:
        targets = reach(net, instances, loads)
        if len(targets) != 1:
            names = ", ".join(target for target, _ in targets[:3]) or "nothing"
            return flops, inversions, f"after {len(flops)} flops the scan path reaches {len(targets)} targets ({names})"
        target, path_inversions = targets[0]
        inversions += path_inversions
        if target.startswith("scan_out["):
            if target != f"scan_out[{index}]":
                return flops, inversions, f"after {len(flops)} flops the chain ends at {target}"
            return flops, inversions, None
        if target in flops:
            return flops, inversions, f"the chain loops back to {target}"
        flops.append(target)
        inversions += 1
        net = instances[target][1].get("QN", "")


def main():
    parser = argparse.ArgumentParser(
        description="Trace every scan chain of a stitched netlist through buffers and inverters, compare it with "
        "the chain list, count its inversions (one for each SDFH, whose only output is QN) and write the "
        "expected length and inversion of each chain for the shift simulation.")
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("expected", help="file to write: chain, length, inverting")
    args = parser.parse_args()
    for path in (args.netlist, args.chain_list):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    chains = read_chains(args.chain_list)
    instances, loads = read_netlist(args.netlist)
    failed = 0
    with open(args.expected, "w") as stream:
        for index, chain in enumerate(chains):
            stream.write(f"{index} {chain['length']} {chain['inverting']}\n")
            flops, inversions, fault = trace(index, instances, loads)
            if fault is None and flops != chain["flops"]:
                position = next((i for i, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b), min(len(flops), chain["length"]))
                fault = f"the netlist order leaves the list at flop {position} of {chain['length']}"
            if fault is None and inversions % 2 != chain["inverting"]:
                fault = f"{inversions} inversions, but the list gives inverting {chain['inverting']}"
            if fault:
                failed += 1
                print(f"chain {index}: trace FAIL, {fault}")
            else:
                print(f"chain {index}: trace passed, {len(flops)} flops on {chain['domain']}, {inversions} inversions")
    print(f"scan trace: {len(chains) - failed} of {len(chains)} chains passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
