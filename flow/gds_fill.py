import sys

import klayout.db as db

source, top, output = sys.argv[1:4]

layout = db.Layout()
layout.read(source)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no top cell {top} in {source}")

# SEAL RING
# The kit's script places its ring as a cell of its own. Its shapes are moved
# into the top cell, where sign-off takes extra shapes.
seal_rings = [inst for inst in top_cell.each_inst() if inst.cell.name.startswith("sealring")]
if len(seal_rings) != 1:
    sys.exit(f"{len(seal_rings)} seal rings in {source}, not one")
seal_box = seal_rings[0].bbox()
seal_rings[0].flatten()

# KEEP-OUTS
# No fill goes over the receiver, which is a black box whose own layout
# brings its metal, nor inside the seal ring's width.
um = 1.0 / layout.dbu
die = db.Region(seal_box.enlarged(-int(60 * um), -int(60 * um)))
macros = db.Region()
cells = db.Region()
for inst in top_cell.each_inst():
    if inst.cell.name == "lvds_rx":
        macros.insert(inst.bbox())
    if inst.cell.name.startswith("RM_IHPSG13") or inst.cell.name.startswith("sg13g2_"):
        cells.insert(inst.bbox())
cells.merge()


# Cell shapes are kept in hierarchy until the keep-out is sized, which is
# far quicker than flattening every cell first.
store = db.DeepShapeStore()
store.threads = 4


def fill_layer(name, layer, fill_datatype, size, space, clearance, extra_keepout=None):
    drawn = layout.layer(layer, 0)
    fill = layout.layer(layer, fill_datatype)
    shapes = db.Region(top_cell.begin_shapes_rec(drawn), store)
    free = die - macros - db.Region(shapes.sized(int(clearance * um)).merged())
    if extra_keepout is not None:
        free -= extra_keepout
    tile = layout.create_cell(f"fill_{name}")
    tile.shapes(fill).insert(db.Box(0, 0, int(size[0] * um), int(size[1] * um)))
    step_x = db.Vector(int((size[0] + space) * um), 0)
    step_y = db.Vector(0, int((size[1] + space) * um))
    top_cell.fill_region(free, tile.cell_index(), tile.bbox(), step_x, step_y, die.bbox().p1, None)
    placed = sum(1 for inst in top_cell.each_inst() if inst.cell_index == tile.cell_index())
    print(f"{name}: {placed} fill shapes of {size[0]} x {size[1]} um")


# METAL FILL
for name, layer in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    fill_layer(name, layer, 22, (5.0, 2.0), 1.2, 1.2)
for name, layer in (("TopMetal1", 126), ("TopMetal2", 134)):
    fill_layer(name, layer, 22, (5.0, 10.0), 3.0, 3.0)

# ACTIVE AND POLY FILL
# Cell outlines are the keep-out, so fill never comes near a device.
fill_layer("Activ", 1, 22, (3.4, 3.4), 1.6, 1.5, cells.sized(int(1.5 * um)))
activ_fill = db.Region(top_cell.begin_shapes_rec(layout.layer(1, 22)))
fill_layer("GatPoly", 5, 22, (5.0, 1.4), 3.6, 1.1, cells.sized(int(1.5 * um)) + activ_fill.sized(int(1.1 * um)))

layout.write(output)
