#!/usr/bin/env python3
"""Writes the design description of the patched source copy: the same design, with the RTL, bench
and model read from the copy, and the watermark run among the bench's own runs. Run by make
eco-source."""

import json
import sys

design_path, source = sys.argv[1], sys.argv[2]
design = json.load(open(design_path))


def copied(path):
    if path.startswith(("rtl/", "tb/", "model/")) and not path.startswith("rtl/models/"):
        return f"{source}/{path}"
    return path


design["files"] = [copied(path) for path in design["files"]]
design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
design["model"] = copied(design["model"])

# The bench holds twelve runs at most, and 1.0.1 uses all twelve. The watermark run takes the place
# of test=ppm_minus, which the configuration keeps as an extra bench (see the plan, Fill watermark
# ECO). The plusargs must match the configuration's extra bench entry.
MOVED = "+test=ppm_minus +seed=3"
ADDED = "+test=watermark +seed=15"
runs = design["bench"]["plusargs"]
if MOVED not in runs or ADDED in runs:
    sys.exit(f"design_json.py: expected {MOVED!r} and no {ADDED!r} among the bench runs")
runs[runs.index(MOVED)] = ADDED
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
