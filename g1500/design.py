"""Writes the design description of the speed grade: that of the bench's sources, moved to the grade's copy, at its core period."""

import json
import sys

design_file, source_dir, grade_dir, grade_sdc = sys.argv[1:5]
design = json.load(open(design_file))


def moved(name):
    return grade_dir + name[len(source_dir):] if name.startswith(source_dir + "/") else name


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
