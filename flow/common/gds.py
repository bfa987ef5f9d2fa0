import os
import re
import sys

import pya

top_name = os.environ["GDS_TOP"]
lefs = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
streams = [os.path.abspath(path) for path in os.environ["GDS_FILES"].split()]

# the platform's layer map; its LEF paths count from the DEF's folder, so every LEF is named in full here
technology = pya.Technology()
technology.load(os.environ["GDS_LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# regions and placement blockages have no mask layer in the map
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(top_name)

# masters of the LEF files: their DEF views are emptied and filled from the streams; vias stay as read
masters = set()
for path in lefs:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()

# the kit's cells first; a lane's own stream replaces its cell and brings the same kit cells again
for path in streams:
    stream_options = pya.LoadLayoutOptions()
    stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(path, stream_options)
    print(f"read {path}")

# only the design's tree is kept, with the cells as instances
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(layout.cell(top_name))

errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.name in masters:
        if cell.is_empty():
            # the SRAM models have no layout and stand as black boxes
            if cell.name.startswith("fakeram"):
                print(f"no layout for {cell.name}, kept empty")
            else:
                print(f"error: no layout for {cell.name}")
                errors += 1
    else:
        # vias get the design's name, so that they meet no via of the same name in a parent's stream
        cell.name = f"{top_name}_{cell.name}"
    if cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

merged.write(os.environ["GDS_OUT"])
print(f"wrote {os.environ['GDS_OUT']}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
