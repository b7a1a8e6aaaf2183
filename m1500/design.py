"""Writes the design description of release 1.3: that of the 1.1 sources, moved to its copy, at the grade's core period."""

import json
import sys

design_file, source_dir, release_dir, grade_sdc = sys.argv[1:5]
design = json.load(open(design_file))


def moved(name):
    return release_dir + name[len(source_dir):] if name.startswith(source_dir + "/") else name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["model"] = moved(design["model"])
for clock in design["clocks"]:
    if clock["port"] == "core_clk":
        clock["period_ns"] = 0.6666
        clock["target_ns"] = 0.6666
design["flow"]["sdc"] = [grade_sdc]
json.dump(design, sys.stdout, indent=2)
print()
