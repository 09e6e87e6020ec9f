import os
import re
import sys

import pya

def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_FILE"]
lef_files = [os.path.abspath(name) for name in os.environ["GDS_LEFS"].split()]
cell_files = [os.path.abspath(name) for name in os.environ["GDS_CELLS"].split()]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# READER SETTINGS
# The platform's technology file names its LEF relative to the folder it was written for.
# The LEF files are given here with absolute paths, because the reader otherwise drops
# every via of the DEF with a warning alone.
technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_files
config.macro_resolution_mode = 2
config.produce_regions = False
config.produce_placement_blockages = False

# MERGE
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

missing = []
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_ghost_cell():
        continue
    if allow_empty.match(cell.name):
        cell.ghost_cell = False
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {sorted(missing)[0]}")

# CHECKS
# The router's M2 to M3 vias and the block's pins must have come through, or the LEFs
# were not found.
def shape_count(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count

via2_shapes = shape_count(25, 0)
pin_shapes = sum(shape_count(metal, 251) for metal in (40, 50, 60, 70))
if via2_shapes == 0 or pin_shapes == 0:
    sys.exit(f"gds: {via2_shapes} V2 shapes and {pin_shapes} pin shapes, so the LEFs were not read")

# WRITE
# Pins and their labels keep the datatypes of the kit's layer map (251 and 2), which
# sign-off traces with the drawn metal.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)

placed = sum(1 for _ in top.each_inst())
print(f"gds: {placed} instances, {via2_shapes} V2 shapes, {pin_shapes} pin shapes, {layout.cells()} cells, empty by design: {', '.join(sorted(empty)) or 'none'}")
print(f"gds: wrote {gds_file}")
