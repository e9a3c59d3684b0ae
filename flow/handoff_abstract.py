#!/usr/bin/env python3

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def overlaps(one, other):
    return one[0] < other[2] and one[2] > other[0] and one[1] < other[3] and one[3] > other[1]


def cut(box, hole):
    """The parts of box outside hole, as up to four rectangles."""
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = hole
    pieces = []
    if hx0 > x0:
        pieces.append((x0, y0, hx0, y1))
    if hx1 < x1:
        pieces.append((hx1, y0, x1, y1))
    if hy0 > y0:
        pieces.append((max(x0, hx0), y0, min(x1, hx1), hy0))
    if hy1 < y1:
        pieces.append((max(x0, hx0), hy1, min(x1, hx1), y1))
    return pieces


def parse(lines, top):
    """Pin shapes as {(name, layer, rect)}, and the line numbers of the OBS block."""
    pins = set()
    size = None
    name = layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("SIZE "):
            match = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", stripped)
            size = (float(match.group(1)), float(match.group(2)))
        elif stripped.startswith("PIN "):
            name = stripped.split()[1]
        elif stripped == f"END {name}":
            name = None
        elif stripped == "OBS":
            obs_start = number
        elif obs_start is not None and obs_end is None and stripped == "END":
            obs_end = number
        elif name and obs_start is None:
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
            match = RECT.match(line)
            if match:
                pins.add((name, layer, tuple(round(float(value), 3) for value in match.groups())))
    if size is None or obs_start is None or obs_end is None:
        raise ValueError(f"no SIZE or OBS block in the abstract of {top}")
    return pins, size, obs_start, obs_end


def obstructions(lines):
    shapes = []
    layer = None
    for line in lines:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match:
            shapes.append((layer, tuple(float(value) for value in match.groups())))
        elif line.strip():
            raise ValueError(f"unread line in the obstructions: {line.strip()}")
    return shapes


def main():
    parser = argparse.ArgumentParser(
        description="Cut the pins of the chip abstract out of its obstructions and check them against the pads.")
    parser.add_argument("raw", help="abstract as the layout tool wrote it")
    parser.add_argument("pins", help="expected pins, one shape a line: port, layer, x0, y0, x1, y1 in um")
    parser.add_argument("--top", required=True)
    parser.add_argument("--size", required=True, type=float, help="die edge in um")
    parser.add_argument("--pads", required=True, type=int, help="number of pads, one pin shape each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.raw).read().splitlines()
    expected = set()
    for row in open(args.pins):
        port, layer, *rect = row.split("\t")
        expected.add((port, layer, tuple(round(float(value), 3) for value in rect)))

    faults = []
    try:
        pins, size, obs_start, obs_end = parse(lines, args.top)
        shapes = obstructions(lines[obs_start + 1:obs_end])
    except ValueError as error:
        print(f"abstract: FAIL, {error}")
        return 1

    # CHECKS OF THE PINS
    if size != (args.size, args.size):
        faults.append(f"outline {fmt(size[0])} x {fmt(size[1])} um, not the {fmt(args.size)} um die")
    if len(expected) != args.pads:
        faults.append(f"{len(expected)} expected pin shapes for {args.pads} pads")
    missing = sorted(expected - pins)
    extra = sorted(pins - expected)
    if missing:
        faults.append(f"{len(missing)} pad pins not in the abstract, such as {missing[0][0]}")
    if extra:
        faults.append(f"{len(extra)} pin shapes on no bond pad's opening, such as {extra[0][0]} on {extra[0][1]}")

    # OBSTRUCTIONS
    # The layout tool covers the pad metal, pins included, so each pin is cut
    # out of the obstructions on its own layer, to stay reachable.
    cuts = 0
    kept = []
    for layer, box in shapes:
        pieces = [box]
        for _, pin_layer, hole in pins:
            if pin_layer != layer:
                continue
            next_pieces = []
            for piece in pieces:
                if overlaps(piece, hole):
                    next_pieces += cut(piece, hole)
                    cuts += 1
                else:
                    next_pieces.append(piece)
            pieces = next_pieces
        kept += [(layer, piece) for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]
    covered = [pin for pin in pins if any(layer == pin[1] and overlaps(box, pin[2]) for layer, box in kept)]
    if covered:
        faults.append(f"{len(covered)} pins still under an obstruction, such as {covered[0][0]}")

    if faults:
        print(f"abstract: FAIL, {'; '.join(faults)}")
        return 1

    block = ["  OBS"]
    layer = None
    for shape_layer, box in kept:
        if shape_layer != layer:
            layer = shape_layer
            block.append(f"    LAYER {layer} ;")
        block.append(f"     RECT  {' '.join(fmt(value) for value in box)} ;")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:obs_start] + block + lines[obs_end:]) + "\n")
    ports = len({pin[0] for pin in pins})
    layers = sorted({pin[1] for pin in pins})
    print(f"abstract: PASS, {fmt(size[0])} x {fmt(size[1])} um, {ports} ports with {len(pins)} pin shapes on "
          f"{', '.join(layers)}, one on each of {args.pads} pads, {cuts} obstructions cut around them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
