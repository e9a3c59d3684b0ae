import multiprocessing
import os
import sys
import time

import klayout.db as db

source, top, output = sys.argv[1:4]
workers = int(os.environ.get("FILL_THREADS", "6"))

start = time.time()
layout = db.Layout()
layout.read(source)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no top cell {top} in {source}")
um = 1.0 / layout.dbu


def microns(value):
    return int(round(value * um))


# SEAL RING
# The kit's script places its ring as a cell of its own. Its shapes are moved
# into the top cell, where sign-off takes extra shapes.
seal_rings = [inst for inst in top_cell.each_inst() if inst.cell.name.startswith("sealring")]
if len(seal_rings) != 1:
    sys.exit(f"{len(seal_rings)} seal rings in {source}, not one")
seal_cell = seal_rings[0].cell
seal_rings[0].flatten()
seal_cell.prune_cell()
die = top_cell.bbox()
inside = db.Region(top_cell.shapes(layout.layer(39, 0))).holes().merged().sized(-microns(10.0))
if inside.is_empty():
    sys.exit("the seal ring encloses no area")

# KEEP-OUTS
# SRAMs and the receiver keep every fill layer off their outlines. Pads,
# corners and pad fillers keep every layer but Metal2 and Metal3 off theirs,
# and take those two between their own wires, as the kit's own fill script
# does. Their Metal2 is otherwise about 10%, which with the
# empty receiver outline above them would leave the south windows under 25%.
# Standard cells take metal fill between their wires, and keep Activ and
# GatPoly fill off their outlines.
pad_prefixes = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
blocks = db.Region()
pads = db.Region()
cells = db.Region()
for inst in top_cell.each_inst():
    name = inst.cell.name
    if name == "lvds_rx" or name.startswith("RM_IHPSG13"):
        blocks.insert(inst.bbox())
    elif name.startswith(pad_prefixes):
        pads.insert(inst.bbox())
    elif name.startswith("sg13g2_"):
        cells.insert(inst.bbox())
inner_metal_area = inside - blocks.merged().sized(microns(2.0))
metal_area = inner_metal_area - pads.merged().sized(microns(2.0))
device_area = metal_area - cells.merged().sized(microns(1.5))
PAD_FILL_LAYERS = ("Metal2", "Metal3")
print(f"keep-outs ready after {time.time() - start:.0f} s")

# FILL RULES
# Each metal layer is filled with rectangles of falling size, each pass going
# into what the one before left. Squares of 5 um at 1.2 um spacing give 65% in
# open areas, below the 75% window limit. Fill keeps 0.6 um from drawn metal
# on Metal1 to Metal5 (the kit's minimum is 0.42 um) and 3.2 um on the top
# metals (3 um).
#
# The 800 um windows over the receiver, whose outline stays empty, need more
# Metal2 and Metal3 around it to reach their 25% minimum. Metal2's squares
# stand 0.9 um apart (72% in open areas, under the 75% window limit), since
# with release 2.0's sparser routing the window west of the receiver read
# 24.8% at 1.2 um. Global Metal2 is then about 58%, under its 60%. There fill keeps
# 0.45 um from drawn metal (the grid snap below takes up to 5 nm of the
# 0.42 um), bars 1 um wide along the routing direction take the channels
# between wires, and shaped pieces take the rest. Metal4 and Metal5 keep the
# plain passes, since their global density must stay under 60%.
LOWER_PASSES = ((5.0, 5.0, 1.2), (2.0, 2.0, 0.8), (1.0, 1.0, 0.6))
HORIZONTAL_PASSES = ((5.0, 5.0, 1.2), (2.0, 2.0, 0.8), (5.0, 1.0, 0.6))
VERTICAL_PASSES = ((5.0, 5.0, 0.9), (2.0, 2.0, 0.8), (1.0, 5.0, 0.6))
TOP_PASSES = ((9.0, 9.0, 3.2), (5.0, 5.0, 3.2))
METALS = (
    ("Metal1", 8, 0.6, 0.42, LOWER_PASSES),
    ("Metal2", 10, 0.45, 0.42, VERTICAL_PASSES),
    ("Metal3", 30, 0.45, 0.42, HORIZONTAL_PASSES),
    ("Metal4", 50, 0.6, 0.42, LOWER_PASSES),
    ("Metal5", 67, 0.6, 0.42, LOWER_PASSES),
    ("TopMetal1", 126, 3.2, 3.0, TOP_PASSES),
    ("TopMetal2", 134, 3.2, 3.0, TOP_PASSES),
)

# An Activ square of 4.9 um and a GatPoly bar of 4.5 x 2.2 um 0.5 um above it
# form one pattern, set on one grid over the whole die. The two never overlap,
# so no fill transistor is formed. The pitch leaves 0.45 um between Activ
# squares and 0.85 um between GatPoly bars (the kit's minimum fill spacing is
# 0.42 um and 0.8 um), which gives 56% Activ and 23% GatPoly where it fills.
ACTIV_FILL = (0, 0, 4.9, 4.9)
POLY_FILL = (0.2, 5.4, 4.7, 7.6)
FEOL_PITCH = (5.35, 8.1)


def drawn_indexes(layer):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == layer and layout.get_info(index).datatype != 22]


# The kit's drawing grid is 5 nm. A pattern placed per polygon may start off
# it, so each shape is moved down onto it, which costs less than 5 nm of the
# spacing.
GRID = microns(0.005)


def snapped(box):
    shift = db.Vector(box.left % GRID, box.bottom % GRID)
    moved = box.moved(-shift)
    return moved.left, moved.bottom, moved.right, moved.top


def fill_boxes(free, boxes, pitch, origin=None):
    """Place the pattern over the free region and return its shapes per layer."""
    pattern = layout.create_cell("fill_pattern")
    for key, box in boxes.items():
        pattern.shapes(layout.layer(*key)).insert(db.Box(*(microns(value) for value in box)))
    footprint = pattern.bbox()
    scratch = layout.create_cell("fill_scratch")
    scratch.fill_region(free, pattern.cell_index(), footprint,
                        db.Vector(microns(pitch[0]), 0), db.Vector(0, microns(pitch[1])), origin)
    scratch.flatten(True)
    placed = {}
    for key in boxes:
        placed[key] = [snapped(shape.box) for shape in scratch.shapes(layout.layer(*key)).each()]
    scratch.delete()
    return placed


# The fill step splits a free area into parts and sets the pattern afresh in
# each, so squares of two parts can come closer than the pass spacing. Every
# square within the kit's minimum fill spacing of another is dropped, and the
# next pass fills the gap.
def uncrowded(boxes, minimum):
    if not boxes:
        return boxes
    half = microns(minimum / 2)
    size = (boxes[0][2] - boxes[0][0] + 2 * half, boxes[0][3] - boxes[0][1] + 2 * half)
    grown = db.Region([db.Box(*box).enlarged(half, half) for box in boxes])
    alone = set()
    for cluster in grown.merged().each():
        outline = cluster.bbox()
        if cluster.is_box() and (outline.width(), outline.height()) == size:
            alone.add((outline.left + half, outline.bottom + half))
    return [box for box in boxes if (box[0], box[1]) in alone]


# STRIPS
# SHAPED FILL
# What the rectangles leave on Metal2 and Metal3 is filled with its own shape:
# the free area less every part under 1 um wide, cut into pieces of at most
# 5 um by a 0.6 um grid of gaps. A piece that comes within 0.6 um of another
# across a removed part is dropped, and so is one with a slanted edge or a
# corner off the 5 nm grid, which the seal ring's chamfers leave. The opening
# leaves small steps on some pieces, across which the kit's fill width rule
# (M2Fil.a1, M3Fil.a1, measured corner to corner) finds under 1 um, so a piece
# that fails that width check is dropped too.
SHAPED_LAYERS = ("Metal2", "Metal3")
PIECE = 5.0
PIECE_GAP = 0.6
PIECE_WIDTH = 1.0


def shaped_pieces(free, band):
    half = microns(PIECE_WIDTH / 2)
    pitch = microns(PIECE + PIECE_GAP)
    gap = microns(PIECE_GAP)
    opened = free.sized(-half).sized(half) & free
    if opened.is_empty():
        return []
    outline = opened.bbox()
    gaps = db.Region()
    x = outline.left - outline.left % pitch - gap
    while x < outline.right:
        gaps.insert(db.Box(x, outline.bottom - gap, x + gap, outline.top + gap))
        x += pitch
    y = outline.bottom - outline.bottom % pitch - gap
    while y < outline.top:
        gaps.insert(db.Box(outline.left - gap, y, outline.right + gap, y + gap))
        y += pitch
    pieces = (opened - gaps)
    pieces = pieces.sized(-half).sized(half) & pieces
    crowded = pieces.space_check(gap).polygons()
    pieces = pieces - pieces.interacting(crowded)
    narrow = pieces.width_check(microns(PIECE_WIDTH)).polygons()
    pieces = pieces - pieces.interacting(narrow)
    kept = []
    for polygon in pieces.each():
        points = [(point.x, point.y) for point in polygon.each_point_hull()]
        if polygon.holes() == 0 and polygon.is_rectilinear() and all(x % GRID == 0 and y % GRID == 0 for x, y in points):
            kept.append(points)
    return kept


# STRIPS
# Every metal layer is worked in horizontal strips by a pool of processes.
# A strip fills only its own band, less half the fill spacing at each edge, so
# squares of neighbouring strips keep their spacing.
STRIP = 250.0


def fill_strip(job):
    name, layer, clearance, minimum, passes, bottom, top_edge = job
    band = db.Box(die.left, microns(bottom), die.right, microns(top_edge))
    window = band.enlarged(microns(clearance + 1.0), microns(clearance + 1.0))
    drawn = db.Region()
    for index in drawn_indexes(layer):
        drawn += db.Region(top_cell.begin_shapes_rec_touching(index, window))
    drawn = (drawn & db.Region(window)).merged()
    filled = []
    if passes:
        edge = microns(max(space for _, _, space in passes) / 2)
        area = inner_metal_area if name in PAD_FILL_LAYERS else metal_area
        free = (area & db.Region(band.enlarged(0, -edge))) - drawn.sized(microns(clearance))
    for width, height, space in passes:
        placed = fill_boxes(free, {(layer, 22): (0, 0, width, height)}, (width + space, height + space))
        boxes = uncrowded(placed[(layer, 22)], minimum)
        filled.extend(boxes)
        free -= db.Region([db.Box(*box) for box in boxes]).sized(microns(space))
    shaped = shaped_pieces(free, band) if name in SHAPED_LAYERS else []
    drawn_area = (drawn & db.Region(band)).area()
    fill_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in filled)
    fill_area += sum(db.Polygon([db.Point(*point) for point in piece]).area() for piece in shaped)
    return name, layer, filled, shaped, drawn_area, fill_area


# The drawn Activ and GatPoly are only measured.
jobs = []
for name, layer, clearance, minimum, passes in (("Activ", 1, 0, 0, ()), ("GatPoly", 5, 0, 0, ())) + METALS:
    bottom = die.bottom / um
    while bottom < die.top / um:
        top_edge = min(bottom + STRIP, die.top / um)
        jobs.append((name, layer, clearance, minimum, passes, bottom, top_edge))
        bottom = top_edge

begin = time.time()
totals = {}
with multiprocessing.get_context("fork").Pool(workers) as pool:
    for name, layer, filled, shaped, drawn_area, fill_area in pool.imap_unordered(fill_strip, jobs):
        shapes = top_cell.shapes(layout.layer(layer, 22))
        for box in filled:
            shapes.insert(db.Box(*box))
        for piece in shaped:
            shapes.insert(db.Polygon([db.Point(*point) for point in piece]))
        count, drawn_sum, fill_sum = totals.get(name, (0, 0, 0))
        totals[name] = (count + len(filled) + len(shaped), drawn_sum + drawn_area, fill_sum + fill_area)
print(f"metal fill and drawn density: {len(jobs)} strips on {workers} processes, {time.time() - begin:.0f} s")

# WINDOW REPAIR
# The kit's deck reads each metal's density in windows of 800 um that step by
# 400 um from the die's lower left corner, with a last row and column flush
# with the top and right edges, and wants at least 25% in each. Where routing
# is dense, the passes above leave about half of the free area unfilled,
# because their rectangles stand on a fixed grid. FILL_WINDOW_TARGET, in
# percent, names the density under which a window gets a second fill: there
# the free area that the first passes left, at least 1 um wide, is filled
# with its own shape. In such a window every fill shape smaller than the
# first pass's 5 um squares is taken out, and the area between the squares
# and the wires, at least 1 um wide, is filled again in pieces of at most
# 5 um that stand 0.45 um apart; a piece that comes within 0.45 um of another
# is cut back at that place or dropped. The squares stay, so open areas keep
# their density under the 75% window limit. Only windows under the target
# are refilled, so the global densities, which must stay under 60%, grow by
# little. Without the variable no window is refilled.
WINDOW = 800.0
WINDOW_STEP = 400.0
REPAIR_LAYERS = ("Metal2", "Metal3", "Metal4")
REPAIR_SPACE = 0.45
REPAIR_PIECE = 5.0


def window_boxes():
    size, step = microns(WINDOW), microns(WINDOW_STEP)
    def starts(low, high):
        points = list(range(low, high - size + 1, step))
        if points[-1] + size < high:
            points.append(high - size)
        return points
    return [db.Box(x, y, x + size, y + size)
            for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]


def layer_region(layer, datatypes, box=None):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and info.datatype in datatypes:
            shapes = top_cell.begin_shapes_rec(index) if box is None else top_cell.begin_shapes_rec_touching(index, box)
            region += db.Region(shapes)
    return region.merged()


def dense_pieces(free):
    """Cut the free area into fill pieces that keep the fill width and spacing."""
    half = microns(0.5)
    space = microns(REPAIR_SPACE)
    pitch = microns(REPAIR_PIECE + REPAIR_SPACE)
    opened = free.sized(-half).sized(half) & free
    if opened.is_empty():
        return []
    outline = opened.bbox()
    gaps = db.Region()
    x = outline.left - outline.left % pitch - space
    while x < outline.right:
        gaps.insert(db.Box(x, outline.bottom - space, x + space, outline.top + space))
        x += pitch
    y = outline.bottom - outline.bottom % pitch - space
    while y < outline.top:
        gaps.insert(db.Box(outline.left - space, y, outline.right + space, y + space))
        y += pitch
    pieces = opened - gaps
    for _ in range(3):
        pieces = pieces.sized(-half).sized(half) & pieces
        crowded = pieces.space_check(space).polygons()
        if crowded.is_empty():
            break
        pieces -= crowded.sized(space)
    pieces = pieces.sized(-half).sized(half) & pieces
    crowded = pieces.space_check(space).polygons()
    pieces = pieces - pieces.interacting(crowded)
    narrow = pieces.width_check(microns(1.0)).polygons()
    pieces = pieces - pieces.interacting(narrow)
    # Two parts that touch only at a corner pass both checks above, which
    # take touching shapes as one, but the kit's deck reads them as fill
    # under 1 um wide and under 0.42 um apart. Every piece is therefore grown
    # by half the kit's fill spacing, and pieces whose grown shapes meet are
    # dropped, as is a piece that meets itself at a vertex.
    polygons = list(pieces.merged(True, 0).each())
    single = db.Region()
    single.merged_semantics = False
    for polygon in polygons:
        single.insert(polygon)
    grown = db.Region([polygon.sized(microns(0.21)) for polygon in polygons]).merged()
    too_close = single.interacting(grown.interacting(single, 2))
    dropped = set(tuple((point.x, point.y) for point in polygon.each_point_hull()) for polygon in too_close.each())
    kept = []
    for polygon in polygons:
        points = [(point.x, point.y) for point in polygon.each_point_hull()]
        if polygon.holes() == 0 and polygon.is_rectilinear() and len(set(points)) == len(points) \
                and tuple(points) not in dropped and all(x % GRID == 0 and y % GRID == 0 for x, y in points):
            kept.append(points)
    return kept


def repair_strip(job):
    name, layer, clearance, bottom, top_edge, windows = job
    band = db.Box(die.left, microns(bottom), die.right, microns(top_edge))
    reach = band.enlarged(microns(clearance + 1.0), microns(clearance + 1.0))
    drawn = db.Region()
    for index in drawn_indexes(layer):
        drawn += db.Region(top_cell.begin_shapes_rec_touching(index, reach))
    filled = layer_region(layer, (22,), reach)
    area = inner_metal_area if name in PAD_FILL_LAYERS else metal_area
    edge = microns(REPAIR_SPACE / 2)
    free = (area & db.Region(band.enlarged(0, -edge)) & db.Region(windows)) \
        - drawn.merged().sized(microns(clearance)) - filled.sized(microns(REPAIR_SPACE))
    return name, layer, dense_pieces(free)


target = os.environ.get("FILL_WINDOW_TARGET", "")
if target:
    begin = time.time()
    target = float(target) / 100
    jobs = []
    for name, layer, clearance, minimum, passes in METALS:
        if name not in REPAIR_LAYERS:
            continue
        metal = layer_region(layer, (0, 22))
        low = [box for box in window_boxes() if (metal & db.Region(box)).area() < target * box.area()]
        for box in low:
            density = (metal & db.Region(box)).area() / box.area()
            print(f"{name}: window ({(box.left - die.left) / um:.0f}, {(box.bottom - die.bottom) / um:.0f}) "
                  f"at {100 * density:.1f}%, under the {100 * target:.1f}% target")
        if not low:
            continue
        shapes = top_cell.shapes(layout.layer(layer, 22))
        square = microns(LOWER_PASSES[0][0])
        taken = []
        for shape in shapes.each():
            outline = shape.bbox()
            if (outline.width() < square or outline.height() < square or not shape.is_box()) \
                    and any(box.contains(outline.p1) and box.contains(outline.p2) for box in low):
                taken.append(shape)
        taken_area = sum(db.Region(shape.polygon).area() for shape in taken)
        for shape in taken:
            shapes.erase(shape)
        count, drawn_sum, fill_sum = totals[name]
        totals[name] = (count - len(taken), drawn_sum, fill_sum - taken_area)
        print(f"{name}: {len(taken)} fill shapes under the first pass's squares taken out of {len(low)} windows")
        bottom = die.bottom / um
        while bottom < die.top / um:
            top_edge = min(bottom + STRIP, die.top / um)
            if any(box.bottom < microns(top_edge) and box.top > microns(bottom) for box in low):
                jobs.append((name, layer, clearance, bottom, top_edge, low))
            bottom = top_edge
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        for name, layer, pieces in pool.imap_unordered(repair_strip, jobs):
            shapes = top_cell.shapes(layout.layer(layer, 22))
            for piece in pieces:
                shapes.insert(db.Polygon([db.Point(*point) for point in piece]))
            count, drawn_sum, fill_sum = totals[name]
            added = sum(db.Polygon([db.Point(*point) for point in piece]).area() for piece in pieces)
            totals[name] = (count + len(pieces), drawn_sum, fill_sum + added)
    for name, layer, clearance, minimum, passes in METALS:
        if name not in REPAIR_LAYERS:
            continue
        metal = layer_region(layer, (0, 22))
        lowest = min(((metal & db.Region(box)).area() / box.area(), box) for box in window_boxes())
        print(f"{name}: lowest window after repair ({(lowest[1].left - die.left) / um:.0f}, "
              f"{(lowest[1].bottom - die.bottom) / um:.0f}) at {100 * lowest[0]:.1f}%")
    print(f"window repair: {len(jobs)} strips, {time.time() - begin:.0f} s")

# ACTIVE AND POLY FILL
begin = time.time()
feol = {(1, 22): ACTIV_FILL, (5, 22): POLY_FILL}
for (layer, datatype), boxes in fill_boxes(device_area, feol, FEOL_PITCH, die.p1).items():
    shapes = top_cell.shapes(layout.layer(layer, datatype))
    for box in boxes:
        shapes.insert(db.Box(*box))
for name, layer in (("Activ", 1), ("GatPoly", 5)):
    fill = db.Region(top_cell.shapes(layout.layer(layer, 22)))
    totals[name] = (fill.count(), totals[name][1], fill.area())
print(f"Activ and GatPoly fill: {time.time() - begin:.0f} s")

# DENSITY
# Global density over the die, which is the area the kit's deck takes from
# the seal ring's boundary.
die_area = die.area()
for name in ("Activ", "GatPoly") + tuple(metal[0] for metal in METALS):
    count, drawn_area, fill_area = totals[name]
    print(f"{name}: {count} fill shapes, density {100 * drawn_area / die_area:.1f}% drawn, "
          f"{100 * (drawn_area + fill_area) / die_area:.1f}% with fill")

options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(output, options)
print(f"fill written after {time.time() - start:.0f} s")
