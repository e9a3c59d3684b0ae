#!/usr/bin/env python3
"""Compares two GDS files layer by layer and lists the layers that differ.

Each layer and datatype of either file is flattened and XORed in tiles. With
--held, the run fails if any of the named layers differs, or if a held layer
is missing from both files.
"""
import argparse
import re
import sys
import time

import klayout.db as db


def layer_names(lyp):
    names = {}
    if not lyp:
        return names
    text = open(lyp).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells, not one")
    return layout, tops[0]


def compare(first, second, tile, threads):
    """XOR of every layer: (layer, datatype) -> (polygons, area in um2, shapes in each)."""
    layout_a, top_a = first
    layout_b, top_b = second
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        sys.exit(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
    keys = {(info.layer, info.datatype) for layout in (layout_a, layout_b)
            for info in (layout.get_info(index) for index in layout.layer_indexes())}
    results = {}
    for key in sorted(keys):
        index_a = layout_a.find_layer(*key)
        index_b = layout_b.find_layer(*key)
        if index_a is None:
            index_a = layout_a.layer(*key)
        if index_b is None:
            index_b = layout_b.layer(*key)
        count_a = sum(1 for _ in top_a.begin_shapes_rec(index_a).each())
        count_b = sum(1 for _ in top_b.begin_shapes_rec(index_b).each())
        processor = db.TilingProcessor()
        processor.dbu = layout_a.dbu
        processor.tile_size(tile, tile)
        processor.threads = threads
        processor.input("a", top_a.begin_shapes_rec(index_a))
        processor.input("b", top_b.begin_shapes_rec(index_b))
        difference = db.Region()
        processor.output("x", difference)
        processor.queue("_output(x, a ^ b)")
        processor.execute(f"xor {key[0]}/{key[1]}")
        difference.merge()
        results[key] = (difference.count(), difference.area() * layout_a.dbu ** 2, count_a, count_b)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--lyp", help="layer properties that name the layers")
    parser.add_argument("--held", nargs="*", default=[], help="layer names that must not differ")
    parser.add_argument("--tile", type=float, default=500.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    names = layer_names(args.lyp)
    results = compare(read(args.first), read(args.second), args.tile, args.threads)

    differing = set()
    present = set()
    print(f"{'layer':24s} {'shapes':>10s} {'shapes':>10s} {'xor polygons':>13s} {'xor um2':>12s}")
    for key, (polygons, area, count_a, count_b) in sorted(results.items()):
        name = names.get(key, f"{key[0]}/{key[1]}")
        base = name.split(".")[0]
        present.add(base)
        if polygons:
            differing.add(base)
        mark = "differs" if polygons else ""
        print(f"{name:24s} {count_a:10d} {count_b:10d} {polygons:13d} {area:12.3f} {mark}")

    print(f"layers that differ: {', '.join(sorted(differing)) or 'none'}")
    print(f"compared {len(results)} layers in {time.time() - start:.0f} s")
    faults = [layer for layer in args.held if layer in differing]
    missing = [layer for layer in args.held if layer not in present]
    if missing:
        print(f"mask-diff: FAIL, held layers in neither file: {', '.join(missing)}")
        return 1
    if faults:
        print(f"mask-diff: FAIL, held layers differ: {', '.join(faults)}")
        return 1
    if args.held:
        print(f"mask-diff: PASS, {len(args.held)} held layers equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
