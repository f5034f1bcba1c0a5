#!/usr/bin/env python3
import argparse
import json
import sys

# the final revision's sources lie in a patched copy, so its design file names them there
parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("source_root")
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
json.dump(design, sys.stdout, indent=2)
print()
