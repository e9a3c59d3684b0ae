import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("def_file")
parser.add_argument("top")
parser.add_argument("output")
parser.add_argument("--bond-gds", required=True)
parser.add_argument("--bond-cell", required=True)
parser.add_argument("--pad-lef", required=True)
parser.add_argument("--die", type=float, required=True)
args = parser.parse_args()

# PAD SIZES
sizes = {}
macro = None
for line in open(args.pad_lef):
    words = line.split()
    if len(words) >= 2 and words[0] == "MACRO":
        macro = words[1]
    elif macro and len(words) >= 4 and words[0] == "SIZE":
        sizes[macro] = (float(words[1]), float(words[3]))

# PADS FROM THE DEF
pads = []
scale = None
section = False
for line in open(args.def_file):
    words = line.split()
    if words[:2] == ["UNITS", "DISTANCE"]:
        scale = float(words[3])
    elif words[:1] == ["COMPONENTS"]:
        section = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif section and len(words) > 2 and words[0] == "-" and words[2].startswith("sg13g2_IOPad"):
        where = words.index("(")
        x, y, orient = float(words[where + 1]) / scale, float(words[where + 2]) / scale, words[where + 4]
        width, depth = sizes[words[2]]
        if orient in ("E", "W", "FE", "FW"):
            width, depth = depth, width
        pads.append((words[1], x, y, x + width, y + depth))
if scale is None or not pads:
    sys.exit(f"no units or no pads in {args.def_file}")

# BOND PAD SHAPES
bond_layout = db.Layout()
bond_layout.read(args.bond_gds)
bond = bond_layout.cell(args.bond_cell)
if bond is None:
    sys.exit(f"no cell {args.bond_cell} in {args.bond_gds}")
box = bond.dbbox()
side = box.width()
if abs(box.height() - side) > 1e-3:
    sys.exit(f"{args.bond_cell} is not square")

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no top cell {args.top} in {args.input}")

# Each bond pad is drawn flat in the top cell, centred on the pad's outer
# edge and reaching outward into the band kept free for it. The bond pad is
# square and symmetric, so the pad's orientation does not matter.
placed = 0
for name, x0, y0, x1, y1 in pads:
    gaps = {"south": y0, "north": args.die - y1, "west": x0, "east": args.die - x1}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] < side:
        sys.exit(f"pad {name} lies {gaps[edge]:.1f} um from the {edge} die edge, less than the bond pad")
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    corner = {
        "south": (centre_x - side / 2, y0 - side),
        "north": (centre_x - side / 2, y1),
        "west": (x0 - side, centre_y - side / 2),
        "east": (x1, centre_y - side / 2),
    }[edge]
    shift = db.DCplxTrans(1.0, 0, False, corner[0] - box.left, corner[1] - box.bottom)
    for index in bond_layout.layer_indexes():
        info = bond_layout.get_info(index)
        target = top.shapes(layout.layer(info.layer, info.datatype))
        for shape in bond.begin_shapes_rec(index).each():
            if shape.shape().is_text():
                continue
            polygon = shape.shape().dpolygon.transformed(shape.dtrans())
            target.insert(polygon.transformed(shift))
    placed += 1

layout.write(args.output)
print(f"{placed} bond pads drawn, {side:.1f} um square")
