#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

WHITE = (255, 255, 255)
CORE = (246, 246, 246)
MACRO = (170, 170, 170)
OUTLINE = (0, 0, 0)
SPARE = (210, 0, 0)
TAP = (0, 0, 0)
FAULT = (255, 0, 255)
LAYER_COLOURS = [(0, 110, 230), (0, 165, 60), (240, 140, 0)]

# 3x5 glyphs for set numbers and the legend
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    "M": ["10001", "11011", "10101", "10001", "10001"],
}


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    macros = {}
    vias = {}
    metals = []
    macro = via = layer = pin = None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            key = words[0].upper()
            if key == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "block": False, "outputs": set()}
            elif key == "VIA" and macro is None and len(words) > 1:
                via = words[1]
                vias[via] = []
            elif key == "LAYER" and macro is None and via is None and len(words) > 1:
                layer = words[1]
            elif key == "TYPE" and layer and words[1] == "ROUTING":
                metals.append(layer)
            elif key == "LAYER" and via:
                vias[via].append(words[1])
            elif key == "PIN" and macro:
                pin = words[1]
            elif key == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                macros[macro]["outputs"].add(pin)
            elif key == "CLASS" and macro and words[1] == "BLOCK":
                macros[macro]["block"] = True
            elif key == "SIZE" and macro and not pin:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif key == "END" and len(words) > 1:
                if words[1] == macro:
                    macro = None
                elif words[1] == via:
                    via = None
                elif words[1] == layer:
                    layer = None
                elif words[1] == pin:
                    pin = None
    return macros, vias, metals


# DEF
def read_def(path, macros, vias):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"\nROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text)
    if not rows:
        sys.exit(f"eco picture: no rows in {path}")
    row_height = 3.78
    core = (min(float(x) for x, _, _, _ in rows) / units,
            min(float(y) for _, y, _, _ in rows) / units,
            max(float(x) + int(count) * float(step) for x, _, count, step in rows) / units,
            max(float(y) for _, y, _, _ in rows) / units + row_height)

    for name, layers in re.findall(r"\n\s*- (\S+) \+ VIARULE [^;]*?\+ LAYERS (\S+ \S+ \S+)", text):
        vias[name] = layers.split()

    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        if master not in macros:
            continue
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        components[plain(name)] = (master, (x0, y0, x0 + width, y0 + height))

    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            nets[plain(words[1])] = " ".join(words[2:])
    return units, core, components, nets


def order_vias(vias, metals):
    for name, layers in vias.items():
        ends = sorted((layer for layer in layers if layer in metals), key=metals.index)
        cuts = [layer for layer in layers if layer not in metals]
        vias[name] = (ends[0], cuts[0] if cuts else "", ends[-1])


def net_pins(statement):
    head = statement.split(" + ", 1)[0]
    return {(plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head) if instance != "PIN"}


# Each routed element is a layer, points and vias. A via moves the rest of
# the element to its other metal, and a RECT or VIRTUAL point draws no wire.
def net_wires(statement, units, vias):
    wires = []
    via_uses = []
    match = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*)", statement)
    if not match:
        return wires, via_uses
    body = re.sub(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", " NEW ", match.group(1))
    body = re.split(r" \+ (?!ROUTED|FIXED|COVER|NOSHIELD)", body)[0]
    for element in body.split(" NEW "):
        tokens = element.split()
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                index += 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index + 1)
                values = tokens[index + 2:close]
                last = (last[0] if values[0] == "*" else float(values[0]) / units,
                        last[1] if values[1] == "*" else float(values[1]) / units)
                index = close + 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                if last is not None and (x, y) != last:
                    wires.append((layer, last, (x, y)))
                last = (x, y)
                index = close + 1
            else:
                layers = vias.get(token)
                if layers is None:
                    sys.exit(f"eco picture: via {token} is not defined in the LEF or DEF")
                via_uses.append((token, layers, last))
                layer = layers[2] if layer == layers[0] else layers[0]
                index += 1
    return wires, via_uses


def length(wires):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for _, a, b in wires)


def layer_range(text, metals):
    if "-" in text:
        first, last = text.split("-")
        return metals[metals.index(first):metals.index(last) + 1]
    return [text]


# DRAWING
class Canvas:
    def __init__(self, window, width, border=16):
        self.window = window
        self.scale = (width - 2 * border) / (window[2] - window[0])
        self.border = border
        self.width = width
        self.height = int(round((window[3] - window[1]) * self.scale)) + 2 * border
        self.pixels = bytearray(WHITE * (self.width * self.height))

    def point(self, x, y):
        return (int((x - self.window[0]) * self.scale) + self.border,
                self.height - int((y - self.window[1]) * self.scale) - self.border)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        row = bytes(colour) * max(0, x1 - x0)
        for y in range(max(0, y0), min(self.height, y1)):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(row)] = row

    def box(self, box, colour, outline=0):
        x0, y1 = self.point(box[0], box[1])
        x1, y0 = self.point(box[2], box[3])
        x1, y1 = max(x1, x0 + 1), max(y1, y0 + 1)
        if outline:
            for edge in ((x0, y0, x1, y0 + outline), (x0, y1 - outline, x1, y1),
                         (x0, y0, x0 + outline, y1), (x1 - outline, y0, x1, y1)):
                self.fill(*edge, colour)
        else:
            self.fill(x0, y0, x1, y1, colour)

    def line(self, a, b, colour, thickness):
        x0, y0 = self.point(*a)
        x1, y1 = self.point(*b)
        low = thickness // 2
        self.fill(min(x0, x1) - low, min(y0, y1) - low,
                  max(x0, x1) - low + thickness, max(y0, y1) - low + thickness, colour)

    def marker(self, x, y, size, colour, hollow=False, edge=None):
        column, row = self.point(x, y)
        half = size // 2
        box = (column - half, row - half, column - half + size, row - half + size)
        if edge:
            self.fill(box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1, edge)
        if hollow:
            line = max(1, size // 4)
            for part in ((box[0], box[1], box[2], box[1] + line), (box[0], box[3] - line, box[2], box[3]),
                         (box[0], box[1], box[0] + line, box[3]), (box[2] - line, box[1], box[2], box[3])):
                self.fill(*part, colour)
        else:
            self.fill(*box, colour)

    def text(self, column, row, label, colour, dot):
        for character in label:
            glyph = GLYPHS[character]
            for line, bits in enumerate(glyph):
                for bit, value in enumerate(bits):
                    if value == "1":
                        self.fill(column + bit * dot, row + line * dot,
                                  column + (bit + 1) * dot, row + (line + 1) * dot, colour)
            column += (len(glyph[0]) + 1) * dot
        return column

    def write(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                               chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def paint(canvas, scale, core, blocks, wires, colours, spares, taps):
    canvas.box(core, CORE)
    for box in blocks:
        canvas.box(box, MACRO)
    canvas.box(core, OUTLINE, outline=scale)

    # Wires by layer, the lowest first and faults on top
    order = {layer: index for index, layer in enumerate(colours)}
    for layer, a, b in sorted(wires, key=lambda wire: order.get(wire[0], len(order))):
        canvas.line(a, b, colours.get(layer, FAULT), 2 * scale if layer in colours else 4 * scale)

    for x, y, sink in taps:
        canvas.marker(x, y, 6 * scale, TAP, hollow=sink, edge=WHITE)
    for x, y, _ in spares.values():
        canvas.marker(x, y, 5 * scale, SPARE, edge=WHITE)

    # Set numbers beside each set's used spares
    sets = {}
    for x, y, number in spares.values():
        sets.setdefault(number, []).append((x, y))
    dot = 2 * scale
    for number, points in sets.items():
        if not any(canvas.window[0] <= x <= canvas.window[2] and canvas.window[1] <= y <= canvas.window[3]
                   for x, y in points):
            continue
        column, row = canvas.point(max(x for x, _ in points), max(y for _, y in points))
        if column + 6 * scale + 4 * len(number) * dot > canvas.width:
            column, row = canvas.point(min(x for x, _ in points), min(y for _, y in points))
            canvas.text(column - 6 * scale - 4 * len(number) * dot, row + 2 * dot, number, SPARE, dot)
        else:
            canvas.text(column + 6 * scale, row - 7 * dot, number, SPARE, dot)


# The spares that lie closest together, with their taps, are also shown
# magnified in the corner of the core that hides the fewest of the wires.
def cluster(spares, taps, reach=150.0):
    points = [(x, y, True) for x, y, _ in spares.values()] + [(x, y, False) for x, y, _ in taps]
    groups = [[point] for point in points]
    merged = True
    while merged:
        merged = False
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                if any(abs(a[0] - b[0]) + abs(a[1] - b[1]) <= reach for a in groups[first] for b in groups[second]):
                    groups[first] += groups.pop(second)
                    merged = True
                    break
            if merged:
                break
    best = max(groups, key=lambda group: sum(1 for point in group if point[2]))
    return (min(x for x, _, _ in best), min(y for _, y, _ in best), max(x for x, _, _ in best), max(y for _, y, _ in best))


def draw(path, width, core, blocks, wires, colours, spares, taps):
    canvas = Canvas(core, width)
    scale = max(1, width // 600)
    paint(canvas, scale, core, blocks, wires, colours, spares, taps)

    margin = 25.0
    area = cluster(spares, taps)
    window = (area[0] - margin, area[1] - margin, area[2] + margin, area[3] + margin)
    aspect = (window[3] - window[1]) / (window[2] - window[0])
    inset = Canvas(window, int(min(width * 0.42, canvas.height * 0.45 / aspect)), border=0)
    paint(inset, scale, core, blocks, wires, colours, spares, taps)
    canvas.box(window, OUTLINE, outline=scale)

    corners = []
    left, top = canvas.point(core[0], core[3])
    right, bottom = canvas.point(core[2], core[1])
    gap = 2 * scale
    for column in (left + gap, right - gap - inset.width):
        for row in (top + gap, bottom - gap - inset.height):
            hidden = sum(1 for _, a, b in wires for point in (a, b)
                         if column <= canvas.point(*point)[0] < column + inset.width
                         and row <= canvas.point(*point)[1] < row + inset.height)
            covers_area = not (column + inset.width < canvas.point(window[0], 0)[0] or column > canvas.point(window[2], 0)[0]
                               or row + inset.height < canvas.point(0, window[3])[1] or row > canvas.point(0, window[1])[1])
            corners.append((covers_area, hidden, row, column))
    _, _, row, column = chosen = min(corners)
    frame = 2 * scale
    canvas.fill(column - frame, row - frame, column + inset.width + frame, row + inset.height + frame, OUTLINE)
    for line in range(inset.height):
        start = ((row + line) * canvas.width + column) * 3
        canvas.pixels[start:start + inset.width * 3] = inset.pixels[line * inset.width * 3:(line + 1) * inset.width * 3]

    # Legend at the top left of the core, or below it if the inset is there
    dot = 2 * scale
    column, row = left + 6 * scale, top + 6 * scale
    if chosen[2:] == (top + gap, left + gap):
        row += inset.height + 4 * frame
    for layer, colour in colours.items():
        canvas.fill(column, row + dot, column + 6 * dot, row + 4 * dot, colour)
        column = canvas.text(column + 8 * dot, row, "M" + re.sub(r"\D", "", layer), OUTLINE, dot) + 4 * dot
    canvas.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="the revision's final DEF")
    parser.add_argument("--base", required=True, help="the released final DEF")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--spares", required=True, help="spares_routed.tsv")
    parser.add_argument("--layers", required=True, help="layers the change may use, such as Metal1-Metal3")
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--out", required=True)
    parser.add_argument("--small", help="a second, smaller copy")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--small-width", type=int, default=640)
    args = parser.parse_args()

    macros, vias, metals = read_lefs(args.lefs)
    allowed = layer_range(args.layers, metals)
    if len(allowed) > len(LAYER_COLOURS):
        sys.exit(f"eco picture: {len(allowed)} layers but colours for {len(LAYER_COLOURS)}")
    units, core, components, nets = read_def(args.design, macros, vias)
    _, _, _, base_nets = read_def(args.base, macros, vias)
    order_vias(vias, metals)

    # CHANGED NETS
    changed = sorted(name for name in set(nets) | set(base_nets) if nets.get(name) != base_nets.get(name))
    rows = [line.split("\t") for line in Path(args.connections).read_text().splitlines()[1:] if line.strip()]
    patched = {(instance, pin, net) for instance, pin, net in rows if net}
    added = {(instance, pin, name) for name in changed if name in nets
             for instance, pin in net_pins(nets[name]) - net_pins(base_nets.get(name, ""))}
    problems = []
    for name in changed:
        if name not in nets:
            problems.append(f"net {name} of the base layout is gone")
    for instance, pin, net in sorted(patched - added):
        problems.append(f"{instance}/{pin} on {net} in the connections is not a new pin of the revision's DEF")
    for instance, pin, net in sorted(added - patched):
        problems.append(f"{instance}/{pin} on {net} is new in the revision's DEF but not in the connections")
    named = {net for _, _, net in patched}
    lost_only = [name for name in changed if name not in named]
    for name in lost_only:
        lost = net_pins(base_nets.get(name, "")) - net_pins(nets.get(name, ""))
        if not lost:
            problems.append(f"net {name} differs from the base but has the same pins and is not in the connections")

    # SPARES AND TAPS
    spares = {}
    for line in Path(args.spares).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[1] not in components:
            problems.append(f"spare {fields[1]} is not placed in the revision's DEF")
            continue
        box = components[fields[1]][1]
        spares[fields[1]] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, fields[2])
    used = {instance for instance, _, _ in patched if instance.startswith(args.spare_prefix + "_")}
    if used != set(spares):
        problems.append(f"spares in the connections and in {Path(args.spares).name} differ: "
                        f"{', '.join(sorted(used ^ set(spares)))}")

    def centre(instance):
        if instance not in components:
            sys.exit(f"eco picture: {instance} is not placed in the revision's DEF")
        box = components[instance][1]
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    taps = {}
    for instance, pin, net in patched:
        if not instance.startswith(args.spare_prefix + "_"):
            taps[instance] = (*centre(instance), True)
    for name in named:
        inputs = [pin for instance, pin, net in patched if net == name and instance in spares
                  and pin not in macros[components[instance][0]]["outputs"]]
        if not inputs:
            continue
        for instance, pin in net_pins(nets[name]):
            if instance in components and not instance.startswith(args.spare_prefix + "_") \
                    and pin in macros[components[instance][0]]["outputs"]:
                taps[instance] = (*centre(instance), False)

    # WIRES AND SUMMARY
    wires = []
    marks = []
    faults = []
    for name in changed:
        net_wire, net_vias = net_wires(nets.get(name, ""), units, vias)
        base_wire, _ = net_wires(base_nets.get(name, ""), units, vias)
        wires += net_wire
        by_layer = {}
        for layer, a, b in net_wire:
            by_layer[layer] = by_layer.get(layer, 0.0) + abs(a[0] - b[0]) + abs(a[1] - b[1])
        cuts = sorted({layers[1] for _, layers, _ in net_vias})
        for via, layers, spot in net_vias:
            outside = [layer for layer in (layers[0], layers[2]) if layer not in allowed]
            if outside:
                faults.append(f"{name}: via {via} at {spot[0]:.2f} {spot[1]:.2f} reaches {', '.join(outside)}")
                marks.append((outside[0], spot, (spot[0] + 1.0, spot[1])))
        for layer in by_layer:
            if layer not in allowed:
                faults.append(f"{name}: {by_layer[layer]:.1f} um of wire on {layer}")
        rank = {layer: index for index, layer in enumerate(metals)}
        parts = " + ".join(f"{layer} {value:.1f}" for layer, value in sorted(by_layer.items(), key=lambda item: rank.get(item[0], 99)))
        was = f"was {length(base_wire):.1f} um" if name in base_nets else "new"
        print(f"{name:28s} {parts or 'no wire'} = {length(net_wire):.1f} um, vias {' '.join(cuts) or 'none'} ({was})")

    colours = dict(zip(allowed, LAYER_COLOURS))
    blocks = [box for master, box in components.values() if macros[master]["block"]]
    draw(args.out, args.width, core, blocks, wires + marks, colours, spares, taps.values())
    if args.small:
        draw(args.small, args.small_width, core, blocks, wires + marks, colours, spares, taps.values())
    print(f"eco picture: {len(changed)} changed nets ({len(named)} in the connections, {len(lost_only)} that only "
          f"lost pins: {', '.join(lost_only) or 'none'}), {length(wires):.1f} um of wire, {len(spares)} spares, "
          f"{sum(1 for tap in taps.values() if not tap[2])} source and {sum(1 for tap in taps.values() if tap[2])} "
          f"load taps")
    for line in problems + faults:
        print(f"eco picture: {line}", file=sys.stderr)
    if problems or faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
