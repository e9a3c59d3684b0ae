import os
import sys

import klayout.db as db

# The reader takes relative paths from the DEF's folder, so all are made absolute.
lefs = [os.path.abspath(path) for path in sys.argv[sys.argv.index("--lef") + 1:sys.argv.index("--gds")]]
cell_gds = [os.path.abspath(path) for path in sys.argv[sys.argv.index("--gds") + 1:sys.argv.index("--map")]]
map_file, def_file, top, output = sys.argv[sys.argv.index("--map") + 1:]

# LAYOUT FROM THE DEF
# Cells, pads and SRAMs take the kit's layouts. The receiver has none, so it
# is drawn from its abstract: pins with their labels and no obstructions,
# which leaves it a black box with no transistors drawn.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_regions = False
config.produce_placement_blockages = False
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_lef_labels = True

layout = db.Layout()
layout.read(def_file, options)

top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no top cell {top} in {def_file}")

# A LEF macro with FOREIGN is taken to come from a layout, so the receiver
# arrives as an empty ghost cell. Its drawing is copied from the LEF alone.
abstract_options = db.LoadLayoutOptions()
abstract_options.lefdef_config.map_file = map_file
abstract_options.lefdef_config.produce_obstructions = False
abstract_options.lefdef_config.produce_lef_labels = True
for cell in layout.each_cell():
    if not cell.is_ghost_cell():
        continue
    for lef in lefs[1:]:
        with open(lef) as text:
            if f"MACRO {cell.name}\n" not in text.read():
                continue
        abstracts = db.Layout()
        abstract_options.lefdef_config.lef_files = [lefs[0]]
        abstracts.read(lef, abstract_options)
        source = abstracts.cell(cell.name)
        if source is not None and not source.is_empty():
            cell.copy_tree(source)
            cell.ghost_cell = False

for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        sys.exit(f"cell {cell.name} has no layout")

# The merged library cells come as separate top cells, which are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(output)
print(f"{output}: {sum(1 for _ in layout.each_cell())} cells under {top}")
