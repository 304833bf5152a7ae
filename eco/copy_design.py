#!/usr/bin/env python3
# ECO copy design description

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the frozen tree")
parser.add_argument("copy", help="root of the patched copy, relative to the project root")
parser.add_argument("--test", action="append", default=[], help="bench test that the patches add")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Add the new bench runs to the copy's own description only
# The sign-off bench holds at most twelve runs, so the sign-off configuration of the ECO
# runs the new tests as an extra bench instead.
signoff_plusargs = list(design["bench"]["plusargs"])
for name in args.test:
    plusarg = f"+test={name}"
    if plusarg not in design["bench"]["plusargs"]:
        design["bench"]["plusargs"].append(plusarg)

# Write the copy's own description, for scripts run from the copy's root
own_path = os.path.join(args.copy, "design.json")
with open(own_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"copy_design: wrote {own_path}")

# Point the sources at the copy, for tools run from the project root
design["bench"]["plusargs"] = signoff_plusargs
for group in (design, design["bench"]):
    for key in ("files", "inc"):
        group[key] = [os.path.join(args.copy, path) for path in group[key]]

# Bench data stays at the root, because the bench opens it from its working directory
missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.isfile(path)]
if missing:
    sys.exit(f"copy_design: missing in the copy: {' '.join(missing)}")

root_path = os.path.join(args.copy, "signoff_design.json")
with open(root_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"copy_design: wrote {root_path}, {len(design['files'])} RTL files, "
      f"{len(design['bench']['plusargs'])} bench runs")
