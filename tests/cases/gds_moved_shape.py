import sys

import klayout.db as db

# A copy of a GDS with the first top-level shape of one layer moved by 1 um.
source, top, layer, output = sys.argv[1:5]
number, datatype = (int(value) for value in layer.split("/"))
layout = db.Layout()
layout.read(source)
cell = layout.cell(top)
shapes = cell.shapes(layout.layer(number, datatype))
moved = next(iter(shapes.each()), None)
if moved is None:
    sys.exit(f"no shape on {layer} in {top}")
moved.transform(db.Trans(db.Vector(int(round(1.0 / layout.dbu)), 0)))
layout.write(output)
print(f"{output}: one {layer} shape moved by 1 um")
