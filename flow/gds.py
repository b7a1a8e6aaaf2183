# merge of the routed DEF with the cells' GDS: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds=OUT
import os
import re
import pya

platform = os.environ["PLATFORM_DIR"]
def_path = os.path.abspath(def_file)
out_path = os.path.abspath(gds)
top_name = "vber"

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The LEF paths count from the DEF's folder: given from elsewhere, the vias are lost with only a warning.
def_folder = os.path.dirname(def_path)
lefs = ["asap7_tech_1x_201209.lef"] + ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "SL", "R")] \
    + ["fakeram_256x128.lef", "fakeram7_256x32.lef"]
options.lefdef_config.lef_files = [os.path.relpath(os.path.join(platform, "lef", lef), def_folder) for lef in lefs]

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)

# cells from the DEF are replaced by their drawn views
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "SL", "R"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# The platform ships no drawn view of the fakeram macros, so they stay as empty cells.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print("gds: cell %s has no drawn view" % cell.name)
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("gds: cell %s is placed nowhere" % cell.name)
        errors += 1

if errors:
    raise SystemExit(1)
merged.write(out_path)
print("gds: wrote %s" % out_path)
