# GDS of the routed block: the DEF's wires, vias and pins over the kit's cell layouts, run inside KLayout
# (klayout -zz -r flow/gds_merge.py -rd def_file=... -rd gds_file=...).

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "julgoldite_ilc"

# The SRAM has a LEF view only, so its cell stays empty in the GDS.
allowed_empty = re.compile(r"fakeregfile_.*")

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lef_files.append(os.path.join(platform, "lef", "fakeregfile_128x64.lef"))
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# The technology's LEF paths count from the DEF's folder, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (given by -rd)
top = layout.cell(top_name)
if top is None:
    print(f"[ERROR] {def_file} has no cell {top_name}")  # noqa: F821
    sys.exit(1)

# The DEF reader makes each LEF cell an outline; the kit's layouts take their place. Vias of the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files:
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

merged.write(gds_file)  # noqa: F821 (given by -rd)
print(f"[INFO] wrote {gds_file} with {merged.cells()} cells")  # noqa: F821
