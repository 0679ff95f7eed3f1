#!/usr/bin/env python3
"""Design description of the recovered layout: the RTL of the patched copy, and the bench runs of the fix."""
import json
import sys

design_file, rtl_dir, runs_file, out_file = sys.argv[1:]
with open(design_file) as handle:
    design = json.load(handle)
design["files"] = [f"{rtl_dir}/{name[4:]}" if name.startswith("rtl/") else name for name in design["files"]]
with open(runs_file) as handle:
    runs = [line.split("#", 1)[0].strip() for line in handle]
design["bench"]["plusargs"] += [run for run in runs if run and run not in design["bench"]["plusargs"]]
with open(out_file, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
