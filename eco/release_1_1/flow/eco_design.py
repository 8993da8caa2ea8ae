#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched copy
# ============================================================================
"""Writes the patched copy's design.json with every path taken from the
project's root, and the bench's case folder passed to each run."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("source", help="the patched copy's folder, from the project's root")
parser.add_argument("output")
arguments = parser.parse_args()

with open(os.path.join(arguments.source, "design.json")) as handle:
    design = json.load(handle)


def rooted(path):
    return os.path.join(arguments.source, path)


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [rooted(path) for path in bench["files"]]
bench["inc"] = [rooted(path) for path in bench["inc"]]
bench["data"] = [rooted(path) for path in bench["data"]]
cases = rooted("tests/cases")
bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
design["model"] = rooted(design["model"])

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
