#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

SAMPLE_STEP = 5.0               # um between measured core points
TILE = 4                        # pixels a side of each shaded tile
WHITE = (255, 255, 255)
NEAR = (205, 230, 205)          # within half the reach of a set
FAR = (232, 242, 232)           # within the reach
BEYOND = (250, 200, 170)
HALO = (222, 222, 222)
MACRO = (140, 140, 140)
SPARE = (200, 0, 0)
OUTLINE = (0, 0, 0)


# INPUTS
def read_lefs(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                sizes[name] = {"size": (0.0, 0.0), "block": False}
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                sizes[name]["block"] = True
            elif name and words[0] == "SIZE":
                sizes[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return sizes


def read_settings(paths):
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_def(path, sizes):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"\nROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text)
    if not rows:
        sys.exit(f"spares picture: no rows in {path}")
    row_height = 3.78
    core = (min(float(x) for x, _, _, _ in rows) / units,
            min(float(y) for _, y, _, _ in rows) / units,
            max(float(x) + int(count) * float(step) for x, _, count, step in rows) / units,
            max(float(y) for _, y, _, _ in rows) / units + row_height)

    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        components.append((name.replace("\\", ""), master, (x0, y0, x0 + width, y0 + height)))

    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    for values in re.findall(r"- PLACEMENT[^;]*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section.group(1) if section else ""):
        blockages.append(tuple(float(value) / units for value in values))
    return core, components, blockages


# SETS AND REACH
def spare_sets(components, prefix):
    sets = {}
    for name, master, box in components:
        match = re.match(rf"{re.escape(prefix)}_(\d+)_", name)
        if match:
            sets.setdefault(match.group(1), []).append(box)
    return sets


def centre(boxes):
    return (sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
            sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))


def inside(x, y, boxes):
    return any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes)


def nearest(x, y, centres):
    return min(abs(x - cx) + abs(y - cy) for cx, cy in centres)


# DRAWING
class Canvas:
    def __init__(self, core, width, border=12):
        self.core = core
        self.scale = (width - 2 * border) / (core[2] - core[0])
        self.border = border
        self.width = width
        self.height = int(round((core[3] - core[1]) * self.scale)) + 2 * border
        self.pixels = bytearray(WHITE * (self.width * self.height))

    def to_pixels(self, box):
        x0 = int((box[0] - self.core[0]) * self.scale) + self.border
        x1 = int((box[2] - self.core[0]) * self.scale) + self.border
        y0 = self.height - int((box[3] - self.core[1]) * self.scale) - self.border
        y1 = self.height - int((box[1] - self.core[1]) * self.scale) - self.border
        return x0, y0, max(x1, x0 + 1), max(y1, y0 + 1)

    def to_microns(self, column, row):
        return (self.core[0] + (column - self.border) / self.scale,
                self.core[1] + (self.height - self.border - row) / self.scale)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        row = bytes(colour) * max(0, x1 - x0)
        for y in range(max(0, y0), min(self.height, y1)):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(row)] = row

    def box(self, box, colour, outline=0):
        x0, y0, x1, y1 = self.to_pixels(box)
        if outline:
            for edge in ((x0, y0, x1, y0 + outline), (x0, y1 - outline, x1, y1),
                         (x0, y0, x0 + outline, y1), (x1 - outline, y0, x1, y1)):
                self.fill(*edge, colour)
        else:
            self.fill(x0, y0, x1, y1, colour)

    def write(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                               chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Free core is shaded by its distance to the nearest set's centre, and each
# set is drawn in red inside a frame that makes it visible at any size.
def draw(path, width, core, macros, halos, blocked, sets, centres, reach):
    canvas = Canvas(core, width)
    for top in range(0, canvas.height, TILE):
        for left in range(0, canvas.width, TILE):
            x, y = canvas.to_microns(left + TILE / 2, top + TILE / 2)
            if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]) or inside(x, y, blocked):
                continue
            distance = nearest(x, y, centres)
            colour = NEAR if distance <= reach / 2 else FAR if distance <= reach else BEYOND
            canvas.fill(left, top, left + TILE, top + TILE, colour)
    for box in halos:
        canvas.box((max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])), HALO)
    for box in macros:
        canvas.box(box, MACRO)
    frame = max(2, width // 400)
    for boxes in sets.values():
        for box in boxes:
            canvas.box(box, SPARE)
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        pad = 4 * frame / canvas.scale
        canvas.box((x0 - pad, y0 - pad, x1 + pad, y1 + pad), SPARE, outline=frame)
    canvas.box(core, OUTLINE, outline=frame)
    canvas.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="settings files, a later one overriding an earlier one")
    parser.add_argument("--out", required=True)
    parser.add_argument("--small", help="a second, smaller copy")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lefs(args.lefs)
    core, components, blockages = read_def(args.design, sizes)
    reach = float(settings["spare_reach"])

    macros = []
    halos = []
    for name, master, box in components:
        if sizes[master]["block"]:
            halo = float(settings["rx_halo"] if name == settings["rx_macro"] else settings["sram_halo"])
            macros.append(box)
            halos.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    blocked = halos + blockages

    sets = spare_sets(components, settings["spare_prefix"])
    if not sets:
        sys.exit(f"spares picture: no {settings['spare_prefix']}_* cells in {args.design}")
    centres = [centre(boxes) for boxes in sets.values()]
    cells = sum(len(boxes) for boxes in sets.values())
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for boxes in sets.values() for box in boxes)
    spread = max(abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
                 for boxes, (x, y) in zip(sets.values(), centres) for box in boxes)

    worst = 0.0
    y = core[1]
    while y <= core[3]:
        x = core[0]
        while x <= core[2]:
            if not inside(x, y, blocked):
                worst = max(worst, nearest(x, y, centres))
            x += SAMPLE_STEP
        y += SAMPLE_STEP

    draw(args.out, args.width, core, macros, halos, blocked, sets, centres, reach)
    if args.small:
        draw(args.small, args.width // 2, core, macros, halos, blocked, sets, centres, reach)
    print(f"spares: {len(sets)} sets, {cells} cells, {area:.0f} um2, cells within {spread:.0f} um of their set's centre, "
          f"free core within {worst:.0f} um of a set's centre, reach {reach:.0f} um")
    if worst > reach:
        sys.exit(f"spares picture: free core lies {worst:.0f} um from the nearest set, over {reach:.0f} um")


if __name__ == "__main__":
    main()
