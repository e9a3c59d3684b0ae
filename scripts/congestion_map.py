#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

DESCRIPTION = """\
Draws the routing demand of a global route's guides against the track
capacity of every gcell tile, one panel for the horizontal signal layers and
one for the vertical ones, and writes a text summary with the fullest tiles.

Demand: every net uses one track of a layer in each tile that its guides
cover on that layer, however many of its rectangles overlap there. The
guides of a pin's via stack count on every layer they name, so tiles dense
in pins read high on Metal1 and Metal2.

Capacity: the tracks that cross the tile in the layer's preferred direction
(technology LEF) at the settings' track pitch, times one minus the router's
layer adjustment, times the share of the tile left free by the macros (on the
layers that their LEF obstructions name, over the whole macro) and by the
DEF's rectangular routing blockages.

Summary: per layer and per direction the demand against the capacity, the
tiles over 80% and 100% (as shares of the tiles with capacity and of those
with demand), and the fullest tiles. Tiles in which a macro edge leaves some
layer less than half free are counted in the shares but ranked apart, since
the pins along the edge put their guides on a sliver of tracks.

Left out: the router's final wires and vias (this is the guides' demand, not
the detailed route), the supply rails, stripes and rings, the pad cells'
obstructions, macro pin openings, wrong-way routing, polygon blockages and
the router's own edge capacities. The figures are therefore not the router's
overflow, which its congestion report gives."""

FAIL = "congestion map"
WHITE = (255, 255, 255)
BLOCKED = (175, 175, 175)
MACRO = (60, 60, 60)
CORE = (0, 0, 0)
RAMP = ((0.0, (215, 228, 245)), (0.5, (70, 165, 90)), (0.8, (245, 210, 40)),
        (1.0, (220, 50, 30)), (1.25, (120, 0, 110)))


def fail(message):
    sys.exit(f"{FAIL}: FAIL, {message}")


# SETTINGS AND LEFS
def read_settings(paths):
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    layers = {}                 # routing layer: direction, in LEF order
    macros = {}
    layer = macro = None
    in_obs = False
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if macro:
                if words[0] == "END" and words[1:] == [macro]:
                    macro = None
                elif words[0] == "CLASS":
                    macros[macro]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "OBS":
                    in_obs = True
                elif in_obs and words[0] == "END":
                    in_obs = False
                elif in_obs and words[0] == "LAYER":
                    macros[macro]["obs"].add(words[1])
            elif layer:
                if words[0] == "END" and words[1:] == [layer]:
                    layer = None
                elif words[0] == "TYPE" and words[1] == "ROUTING":
                    layers.setdefault(layer, None)
                elif words[0] == "DIRECTION" and layer in layers:
                    layers[layer] = words[1].lower()
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                macros[macro] = {"class": "", "size": (0.0, 0.0), "obs": set()}
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
    return layers, macros


def read_site_heights(paths):
    heights = {}
    site = None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) == 2 and words[0] == "SITE":
                site = words[1]
            elif site and words[:1] == ["SIZE"]:
                heights[site] = float(words[3])
                site = None
    return heights


def signal_layers(settings, layers):
    names = list(layers)
    first, _, last = settings["signal_layers"].partition("-")
    if first not in names or last not in names:
        fail(f"signal_layers {settings['signal_layers']} names a layer that the LEFs do not route")
    chosen = names[names.index(first):names.index(last) + 1]
    for name in chosen:
        if layers[name] not in ("horizontal", "vertical"):
            fail(f"the technology LEF gives {name} no preferred direction")
    return chosen


# DEF
def read_def(path, macros, site_heights):
    path = Path(path)
    if not path.is_file():
        fail(f"DEF {path} is missing")
    text = path.read_text(errors="replace")
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} gives no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    die = re.search(r"\nDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail(f"{path} has no DIEAREA, so the tiles cannot be laid out")
    die = tuple(int(value) for value in die.groups())

    rows = re.findall(r"\nROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text)
    core = None
    if rows:
        height = max(round(site_heights.get(site, 0.0) * units) for site, *_ in rows)
        core = (min(int(x) for _, x, _, _, _ in rows),
                min(int(y) for _, _, y, _, _ in rows),
                max(int(x) + int(count) * int(step) for _, x, _, count, step in rows),
                max(int(y) for _, _, y, _, _ in rows) + height)

    blocks = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, section.group(1) if section else ""):
        name, master, x, y, orient = match.groups()
        if macros.get(master, {}).get("class") != "BLOCK":
            continue
        width, height = (round(size * units) for size in macros[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        blocks.append((name.replace("\\", ""), master, (x, y, x + width, y + height)))

    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    for entry in (section.group(1) if section else "").split(";"):
        match = re.match(r"\s*- LAYER (\S+)", entry)
        if match:
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                blockages.append((match.group(1), tuple(int(value) for value in rect)))
    return units, die, core, blocks, blockages


# GUIDES
def read_guides(path, layers):
    nets = []
    rects = None
    name = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            rects = []
        elif words == [")"]:
            nets.append((name, rects))
            rects = None
        elif rects is not None:
            if len(words) != 5 or words[4] not in layers:
                fail(f"{path} line {number} is not a guide rectangle on a routing layer: {line.strip()}")
            rects.append((words[4], int(words[0]), int(words[1]), int(words[2]), int(words[3])))
        else:
            name = words[0]
    if not nets or not any(rects for _, rects in nets):
        fail(f"guide file {path} holds no guide rectangles")
    return nets


def gcell_size(nets, die):
    widths = Counter(x1 - x0 for _, rects in nets for _, x0, _, x1, _ in rects)
    heights = Counter(y1 - y0 for _, rects in nets for _, _, y0, _, y1 in rects)
    width, height = widths.most_common(1)[0][0], heights.most_common(1)[0][0]
    for name, rects in nets:
        for layer, x0, y0, x1, y1 in rects:
            if ((x0 - die[0]) % width or ((x1 - die[0]) % width and x1 != die[2])
                    or (y0 - die[1]) % height or ((y1 - die[1]) % height and y1 != die[3])):
                fail(f"guide of {name} on {layer} at ({x0} {y0}) ({x1} {y1}) is off the {width} x {height} gcell grid")
    return width, height


# TILES
class Grid:
    def __init__(self, die, width, height):
        self.die = die
        self.width = width
        self.height = height
        self.columns = max(1, (die[2] - die[0]) // width)
        self.rows = max(1, (die[3] - die[1]) // height)

    # The router widens the last column and row to the die edge.
    def bounds(self, column, row):
        x0 = self.die[0] + column * self.width
        y0 = self.die[1] + row * self.height
        x1 = self.die[2] if column == self.columns - 1 else x0 + self.width
        y1 = self.die[3] if row == self.rows - 1 else y0 + self.height
        return x0, y0, x1, y1

    def span(self, x0, y0, x1, y1):
        first_column = max(0, (x0 - self.die[0]) // self.width)
        first_row = max(0, (y0 - self.die[1]) // self.height)
        last_column = min(self.columns, -(-(x1 - self.die[0]) // self.width))
        last_row = min(self.rows, -(-(y1 - self.die[1]) // self.height))
        return range(first_column, last_column), range(first_row, last_row)


def tracks(low, high, pitch, offset=0):
    return -(-(high - offset) // pitch) - -(-(low - offset) // pitch)


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def capacities(grid, layers, directions, settings, units, obstructions):
    adjustment = dict(zip(settings["layer_adjustment"].split()[::2],
                          (float(value) for value in settings["layer_adjustment"].split()[1::2])))
    pitch_x = round(float(settings["track_pitch_x"]) * units)
    pitch_y = round(float(settings["track_pitch_y"]) * units)
    table = {}
    shares = {}
    for layer in layers:
        clipped = {}
        for rect in obstructions.get(layer, []):
            columns, rows = grid.span(*rect)
            for row in rows:
                for column in columns:
                    x0, y0, x1, y1 = grid.bounds(column, row)
                    piece = (max(x0, rect[0]), max(y0, rect[1]), min(x1, rect[2]), min(y1, rect[3]))
                    if piece[0] < piece[2] and piece[1] < piece[3]:
                        clipped.setdefault(row * grid.columns + column, []).append(piece)
        share = 1.0 - adjustment.get(layer, 0.0)
        values = []
        frees = []
        for row in range(grid.rows):
            for column in range(grid.columns):
                x0, y0, x1, y1 = grid.bounds(column, row)
                if directions[layer] == "horizontal":
                    count = tracks(y0, y1, pitch_y, grid.die[1])
                else:
                    count = tracks(x0, x1, pitch_x, grid.die[0])
                free = 1.0
                pieces = clipped.get(row * grid.columns + column)
                if pieces:
                    free = max(0.0, 1.0 - union_area(pieces) / ((x1 - x0) * (y1 - y0)))
                values.append(count * share * free)
                frees.append(free)
        table[layer] = values
        shares[layer] = frees
    return table, shares, adjustment


def demands(grid, layers, nets):
    table = {layer: [0] * (grid.columns * grid.rows) for layer in layers}
    for _, rects in nets:
        used = set()
        for layer, x0, y0, x1, y1 in rects:
            if layer not in table:
                continue
            columns, rows = grid.span(x0, y0, x1, y1)
            for row in rows:
                for column in columns:
                    used.add((layer, row * grid.columns + column))
        for layer, tile in used:
            table[layer][tile] += 1
    return table


# DRAWING
GLYPHS = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1E11111111111E",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "11110A04040404", "Z": "1F01020408101F", "0": "0E11131519110E", "1": "040C040404040E",
    "2": "0E11010204081F", "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E",
    "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C",
    "%": "18190204081303", ">": "08040201020408", ".": "00000000000C0C", "/": "00010204081000",
    "-": "0000001F000000", "_": "0000000000001F", ",": "000000000C0408", "(": "02040808080402",
    ")": "08040202020408", " ": "00000000000000",
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(WHITE) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        row = bytes(colour) * max(0, x1 - x0)
        for y in range(max(0, y0), min(self.height, y1)):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, colour, line):
        for edge in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
            self.fill(*edge, colour)

    def text(self, x, y, words, scale=2, colour=(0, 0, 0)):
        for character in words.upper():
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for line in range(7):
                bits = int(glyph[2 * line:2 * line + 2], 16)
                for dot in range(5):
                    if bits & (0x10 >> dot):
                        self.fill(x + dot * scale, y + line * scale, x + (dot + 1) * scale, y + (line + 1) * scale, colour)
            x += 6 * scale
        return x

    def write(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                               chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour_of(ratio):
    if ratio >= RAMP[-1][0]:
        return RAMP[-1][1]
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if ratio <= high:
            weight = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(first, second))


def draw(path, title, grid, panels, core, blocks, tile_pixels):
    border = 24
    scale = tile_pixels / grid.width
    map_width = round((grid.die[2] - grid.die[0]) * scale)
    map_height = round((grid.die[3] - grid.die[1]) * scale)
    top = border + 40
    canvas = Canvas(border + len(panels) * (map_width + border), top + map_height + 90)
    canvas.text(border, border - 8, title, scale=2)

    for index, (label, demand, capacity) in enumerate(panels):
        left = border + index * (map_width + border)
        canvas.text(left, top - 22, label, scale=2)

        def pixels(x0, y0, x1, y1):
            return (left + round((x0 - grid.die[0]) * scale), top + map_height - round((y1 - grid.die[1]) * scale),
                    left + round((x1 - grid.die[0]) * scale), top + map_height - round((y0 - grid.die[1]) * scale))

        for row in range(grid.rows):
            for column in range(grid.columns):
                tile = row * grid.columns + column
                if capacity[tile] <= 0:
                    colour = BLOCKED if not demand[tile] else RAMP[-1][1]
                elif not demand[tile]:
                    continue
                else:
                    colour = colour_of(demand[tile] / capacity[tile])
                canvas.fill(*pixels(*grid.bounds(column, row)), colour)
        for _, _, box in blocks:
            canvas.frame(*pixels(*box), MACRO, 2)
        if core:
            canvas.frame(*pixels(*core), CORE, 1)
        canvas.frame(*pixels(*grid.die), CORE, 3)

    # LEGEND
    bar_top = top + map_height + 30
    bar_width = min(map_width, 600)
    steps = RAMP[-1][0]
    for offset in range(bar_width):
        canvas.fill(border + offset, bar_top, border + offset + 1, bar_top + 20, colour_of(steps * offset / bar_width))
    canvas.frame(border, bar_top, border + bar_width, bar_top + 20, CORE, 1)
    for mark in (0.0, 0.5, 0.8, 1.0):
        x = border + round(bar_width * mark / steps)
        canvas.fill(x, bar_top + 20, x + 1, bar_top + 26, CORE)
        canvas.text(x - 6, bar_top + 30, f"{round(mark * 100)}%", scale=2)
    canvas.text(border + bar_width - 66, bar_top + 30, ">125%", scale=2)
    x = border + bar_width + 40
    canvas.fill(x, bar_top, x + 20, bar_top + 20, BLOCKED)
    x = canvas.text(x + 28, bar_top + 4, "NO CAPACITY", scale=2) + 30
    canvas.frame(x, bar_top, x + 20, bar_top + 20, CORE, 1)
    x = canvas.text(x + 28, bar_top + 4, "NO DEMAND", scale=2) + 30
    canvas.frame(x, bar_top, x + 20, bar_top + 20, MACRO, 2)
    canvas.text(x + 28, bar_top + 4, "MACRO", scale=2)
    canvas.write(path)


# SUMMARY
def percent(count, total):
    return f"{100.0 * count / total:.2f}%" if total else "n/a"


def direction_summary(label, layers, grid, demand, capacity, clipped, units, count):
    lines = [f"{label} ({' '.join(layers)})"]
    with_capacity = sum(1 for value in capacity if value > 0)
    with_demand = sum(1 for value in demand if value)
    blocked = [tile for tile, value in enumerate(capacity) if value <= 0 and demand[tile]]
    over = {}
    for limit in (0.8, 1.0):
        over[limit] = sum(1 for tile, value in enumerate(capacity) if value > 0 and demand[tile] > limit * value) + len(blocked)
    lines.append(f"  {'tiles with capacity':20s} {with_capacity:6d}")
    lines.append(f"  {'tiles with demand':20s} {with_demand:6d}")
    for limit in (0.8, 1.0):
        lines.append(f"  {'over %d%%' % round(limit * 100):20s} {over[limit]:6d}  "
                     f"({percent(over[limit], with_capacity)} of tiles with capacity, "
                     f"{percent(over[limit], with_demand)} of tiles with demand)")
    if blocked:
        lines.append(f"  demand on tiles without capacity: {len(blocked)} tiles, {sum(demand[tile] for tile in blocked)} tracks")
    # Tiles that a macro edge leaves with a sliver of a layer hold its pins'
    # guides on almost no tracks, so they are named apart from the ranking.
    def fullness(tile):
        return demand[tile] / capacity[tile], demand[tile]

    edges = sorted((tile for tile, value in enumerate(capacity) if value > 0 and demand[tile] and clipped[tile]),
                   key=fullness, reverse=True)
    if edges:
        worst = edges[0]
        x0, y0, x1, y1 = (value / units for value in grid.bounds(worst % grid.columns, worst // grid.columns))
        lines.append(f"  {'macro edge tiles':20s} {len(edges):6d}  (under half of a layer free, with demand, left out of the ranking, "
                     f"the worst ({x0:.1f}, {y0:.1f}) - ({x1:.1f}, {y1:.1f}) with {demand[worst]} on {capacity[worst]:.1f})")
    ranked = sorted((tile for tile, value in enumerate(capacity) if value > 0 and demand[tile] and not clipped[tile]),
                    key=fullness, reverse=True)[:count]
    lines.append("  fullest tiles (um)")
    lines.append("  rank  x0       y0       x1       y1       demand  capacity  ratio")
    for rank, tile in enumerate(ranked, 1):
        x0, y0, x1, y1 = (value / units for value in grid.bounds(tile % grid.columns, tile // grid.columns))
        lines.append(f"  {rank:4d}  {x0:7.1f}  {y0:7.1f}  {x1:7.1f}  {y1:7.1f}  {demand[tile]:6d}  "
                     f"{capacity[tile]:8.1f}  {demand[tile] / capacity[tile]:5.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--guide", required=True, help="the global route's guide file")
    parser.add_argument("--def", dest="design", required=True, help="the same stage's DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then the macros' LEFs")
    parser.add_argument("--settings", required=True, action="append",
                        help="settings files, a later one overriding an earlier one")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--summary", required=True, help="text summary to write")
    parser.add_argument("--title", default="", help="first line of the picture")
    parser.add_argument("--top", type=int, default=10, help="fullest tiles listed per direction")
    parser.add_argument("--tile-pixels", type=int, default=3, help="pixels a side of one gcell")
    args = parser.parse_args()

    guide = Path(args.guide)
    if not guide.is_file():
        fail(f"guide file {guide} is missing")
    if guide.stat().st_size == 0:
        fail(f"guide file {guide} is empty")

    settings = read_settings(args.settings)
    directions, macros = read_lefs(args.lefs)
    layers = signal_layers(settings, directions)
    units, die, core, blocks, blockages = read_def(args.design, macros, read_site_heights(args.lefs))

    obstructions = {}
    for _, master, box in blocks:
        for layer in macros[master]["obs"] & set(layers):
            obstructions.setdefault(layer, []).append(box)
    for layer, rect in blockages:
        obstructions.setdefault(layer, []).append(rect)

    nets = read_guides(guide, directions)
    grid = Grid(die, *gcell_size(nets, die))
    capacity, free, adjustment = capacities(grid, layers, directions, settings, units, obstructions)
    demand = demands(grid, layers, nets)

    # SUMMARY TEXT
    rects = sum(len(rects) for _, rects in nets)
    lines = [f"Guide demand against track capacity, {guide}",
             f"DEF {args.design}",
             f"gcell {grid.width / units:.2f} x {grid.height / units:.2f} um, {grid.columns} x {grid.rows} tiles, "
             f"{len(nets)} nets, {rects} guide rectangles", "",
             "layer    direction   adjustment  demand   capacity   use     tiles over 100%"]
    for layer in layers:
        total_demand = sum(demand[layer])
        total_capacity = sum(capacity[layer])
        over = sum(1 for used, room in zip(demand[layer], capacity[layer]) if used > room and used)
        lines.append(f"{layer:8s} {directions[layer]:11s} {adjustment.get(layer, 0.0):10.2f}  {total_demand:7d}  "
                     f"{total_capacity:9.0f}  {percent(total_demand, total_capacity):>6s}  {over:6d}")

    panels = []
    for label in ("horizontal", "vertical"):
        chosen = [layer for layer in layers if directions[layer] == label]
        if not chosen:
            continue
        summed_demand = [sum(values) for values in zip(*(demand[layer] for layer in chosen))]
        summed_capacity = [sum(values) for values in zip(*(capacity[layer] for layer in chosen))]
        lines.append("")
        clipped = [any(0.0 < share < 0.5 for share in values) for values in zip(*(free[layer] for layer in chosen))]
        lines += direction_summary(label, chosen, grid, summed_demand, summed_capacity, clipped, units, args.top)
        panels.append((f"{label} {' '.join(chosen)}", summed_demand, summed_capacity))

    Path(args.summary).write_text("\n".join(lines) + "\n")
    title = args.title or f"{Path(args.design).stem} guide demand / capacity"
    draw(args.out, title, grid, panels, core, blocks, args.tile_pixels)
    print("\n".join(lines))
    print(f"{FAIL}: wrote {args.out} and {args.summary}")


if __name__ == "__main__":
    main()
