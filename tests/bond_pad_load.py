#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

# GDS layer of each metal, bottom up, with the rules' name for it
METALS = [
    ("Metal1", (8, 0), "metal1"),
    ("Metal2", (10, 0), "metal2"),
    ("Metal3", (30, 0), "metal3"),
    ("Metal4", (50, 0), "metal4"),
    ("Metal5", (67, 0), "metal5"),
    ("TopMetal1", (126, 0), "metal6"),
    ("TopMetal2", (134, 0), "metal7"),
]


def fail(message):
    print(f"bond-pad-load: FAIL, {message}")
    sys.exit(1)


def plates(gds, cell_name):
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"no cell {cell_name} in {gds}")
    found = []
    for name, (layer, datatype), rule in METALS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = kdb.Region(cell.begin_shapes_rec(index)).merged()
        if region.is_empty():
            continue
        scale = layout.dbu
        found.append((name, rule, region.area() * scale * scale, region.perimeter() * scale))
    if not found:
        fail(f"no metal in {cell_name}")
    return found


def corner_rules(tech, variant):
    """defaultareacap and defaultperimeter to the substrate, in aF/um2 and aF/um."""
    section = None
    area = {}
    perimeter = {}
    for line in open(tech):
        words = line.split()
        if not words:
            continue
        if words[0] == "variants":
            section = line.strip()
            continue
        if section is None or variant not in section:
            continue
        if words[0] == "defaultareacap" and len(words) == 4:
            area[words[2]] = float(words[3])
        elif words[0] == "defaultperimeter" and len(words) == 4:
            perimeter[words[2]] = float(words[3])
    if not area:
        fail(f"no capacitance rules for variant {variant} in {tech}")
    return area, perimeter


def sdc_load(path):
    text = open(path).read()
    match = re.search(r"^set bond_pad_load ([0-9.]+)\s*$", text, re.M)
    if not match:
        fail(f"{path} sets no bond_pad_load")
    value = float(match.group(1))
    outputs = re.search(r"^set_load \[expr \{10\.0 \+ \$bond_pad_load\}\] \$digital_outputs\s*$", text, re.M)
    inputs = re.search(r"^set_load \$bond_pad_load \$digital_inputs\s*$", text, re.M)
    if not outputs or not inputs:
        fail(f"{path} does not put bond_pad_load on both the digital outputs and inputs")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", default="bondpad_70x70")
    parser.add_argument("--tech", required=True, help="the kit's extraction rules")
    parser.add_argument("--variant", default="(hrhc)", help="the rules' maximum corner")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    found = plates(args.gds, args.cell)
    area, perimeter = corner_rules(args.tech, args.variant)
    lowest = found[0]
    for name, rule, _, _ in found:
        if rule not in area or rule not in perimeter:
            fail(f"no rule for {name} ({rule})")

    plate = lowest[2] * area[lowest[1]] + lowest[3] * perimeter[lowest[1]]
    edges = sum(edge * perimeter[rule] for _, rule, _, edge in found[1:])
    total_pf = (plate + edges) * 1e-6
    print(f"bond-pad-load: lowest plate {lowest[0]}, {lowest[2]:.0f} um2 and {lowest[3]:.0f} um: "
          f"{plate * 1e-3:.1f} fF; edges of {len(found) - 1} plates above: {edges * 1e-3:.1f} fF; "
          f"total {total_pf:.3f} pF")

    for path in args.sdc:
        value = sdc_load(path)
        if value < total_pf:
            fail(f"{path} takes {value} pF, under the worked {total_pf:.3f} pF")
        print(f"bond-pad-load: {path} takes {value} pF")
    print("bond-pad-load: PASS")


if __name__ == "__main__":
    main()
