#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources under build/."""
import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the frozen design's design.json")
parser.add_argument("copy", help="folder of the patched copy, relative to the checkout")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

# Every source, bench file, data folder and the model move into the copy
prefix = arguments.copy.rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
design["model"] = prefix + design["model"]

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
