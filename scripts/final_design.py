#!/usr/bin/env python3
import argparse
import json
import sys

# the final revision's sources lie in a patched copy, so its design file names them there; a speed grade
# also sets its core clock, the bench's clock and its layout constraints
parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("source_root")
parser.add_argument("--core-period-ns", type=float, help="core clock period of a speed grade")
parser.add_argument("--plusarg", action="append", default=[], help="added to every bench run")
parser.add_argument("--flow-sdc", help="the layout constraints of a speed grade")
parser.add_argument("--runs", nargs="+", help="the bench runs of a speed grade, each as TEST or TEST:SEED")
arguments = parser.parse_args()

with open(arguments.design) as stream:
    design = json.load(stream)


def moved(path):
    if not path.startswith(("rtl/", "tb/", "model/")):
        print(f"FAIL {path} lies outside the patched folders", file=sys.stderr)
        sys.exit(1)
    return f"{arguments.source_root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
if arguments.core_period_ns is not None:
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        print("FAIL the design file has no single core_clk", file=sys.stderr)
        sys.exit(1)
    clocks[0]["period_ns"] = arguments.core_period_ns
    clocks[0]["target_ns"] = arguments.core_period_ns
if arguments.runs:
    design["bench"]["plusargs"] = []
    for run in arguments.runs:
        test, colon, seed = run.partition(":")
        if not test.isidentifier() or (colon and not seed.isdigit()):
            print(f"FAIL bench run {run} is not TEST or TEST:SEED", file=sys.stderr)
            sys.exit(1)
        design["bench"]["plusargs"].append(f"+test={test}" + (f" +seed={seed}" if colon else ""))
if arguments.plusarg:
    design["bench"]["plusargs"] = [" ".join([run] + arguments.plusarg) for run in design["bench"]["plusargs"]]
if arguments.flow_sdc:
    design["flow"]["sdc"] = [arguments.flow_sdc]
json.dump(design, sys.stdout, indent=2)
print()
