"""Writes the design description of the bench's copy of the sources: the files of design.json under the copy's folder."""

import json
import sys

design_file, source_dir = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))
design["files"] = [f"{source_dir}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source_dir}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{source_dir}/{name}" for name in design["bench"]["inc"]]
design["model"] = f"{source_dir}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
