#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
METAL_LIMIT = 200.0   # Ant.b, cumulative metal over gate area, no diode
VIA_LIMIT = 20.0      # Ant.d, cumulative via over gate area, no diode
GRID = 20.0           # um, bucket of the placement index


def fail(message):
    print(f"antenna-nets: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# LEF SIZES

def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# DEF COMPONENTS AND NETS

def read_def(path, sizes):
    components = {}
    nets = collections.defaultdict(list)
    section = None
    statement = ""
    scale = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / scale, int(y) / scale
            components[unescape(name)] = (master, x0, y0, x0 + width, y0 + height)
        else:
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match:
                continue
            head = text.split("+ ROUTED")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if inst != "PIN":
                    nets[unescape(match.group(1))].append((unescape(inst), pin))
    if scale is None:
        fail(f"{path} has no UNITS line")
    return components, nets


# MARKERS

def read_markers(path, top):
    markers = []
    tree = ElementTree.parse(path)
    for item in tree.getroot().iter("item"):
        cell = item.findtext("cell", "").strip("'")
        category = item.findtext("category", "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                polygon = [tuple(float(c) for c in point.split(","))
                           for point in re.findall(r"(-?[\d.]+,-?[\d.]+)", text)]
            else:
                match = re.match(r"\[#(\w+)\] float: (\S+)", text)
                if match:
                    values[match.group(1)] = float(match.group(2))
        if not category.startswith("Ant."):
            fail(f"unexpected category {category} in {path}")
        if polygon is None:
            fail(f"a marker of {category} in cell {cell} has no polygon")
        metal = sum(values.get(name, 0.0) for name in METAL_RATIOS)
        via = sum(values.get(name, 0.0) for name in VIA_RATIOS)
        if category.startswith(("Ant.b", "Ant.d")) and not values:
            fail(f"a marker of {category} carries no ratios")
        x = sum(p[0] for p in polygon) / len(polygon)
        y = sum(p[1] for p in polygon) / len(polygon)
        markers.append({"cell": cell, "category": category, "x": x, "y": y,
                        "metal": metal, "via": via, "top": cell == top})
    return markers


# BAD CASE
# One gate of a cell on a configuration net, with a metal ratio of 250.
def plant_marker(source, target, top, box):
    tree = ElementTree.parse(source)
    items = tree.getroot().find("items")
    if items is None:
        fail(f"{source} has no items")
    x = (box[1] + box[3]) / 2
    y = (box[2] + box[4]) / 2
    item = ElementTree.SubElement(items, "item")
    ElementTree.SubElement(item, "category").text = "'Ant.b_Metal3'"
    ElementTree.SubElement(item, "cell").text = top
    values = ElementTree.SubElement(item, "values")
    ElementTree.SubElement(values, "value").text = \
        f"polygon: ({x - 0.1:.3f},{y - 0.1:.3f};{x - 0.1:.3f},{y + 0.1:.3f};{x + 0.1:.3f},{y + 0.1:.3f};{x + 0.1:.3f},{y - 0.1:.3f})"
    ElementTree.SubElement(values, "value").text = "[#m3_ratio] float: 250"
    tree.write(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", required=True, help="receiver macro instance")
    parser.add_argument("--macro-pins", default="CFG[", help="prefix of the macro inputs read")
    parser.add_argument("--sram", required=True, help="SRAM master name")
    parser.add_argument("--write-bad", help="write a copy of the markers with one planted on a configuration net")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components, nets = read_def(args.def_file, sizes)
    markers = read_markers(args.lyrdb, args.top)

    # Cells with an input on a net into the receiver's configuration pins
    cfg_nets = [net for net, pins in nets.items()
                if any(inst == args.macro and pin.startswith(args.macro_pins) for inst, pin in pins)]
    if not cfg_nets:
        fail(f"no net reaches {args.macro} {args.macro_pins}*")
    cfg_cells = {}
    for net in cfg_nets:
        for inst, pin in nets[net]:
            if inst != args.macro and inst in components:
                cfg_cells.setdefault(inst, []).append(net)
    if args.write_bad:
        plant_marker(args.lyrdb, args.write_bad, args.top, components[sorted(cfg_cells)[0]])
        return
    srams = {name: box for name, box in components.items() if box[0] == args.sram}
    if not srams:
        fail(f"no {args.sram} placed")

    index = collections.defaultdict(list)
    for name, (master, x0, y0, x1, y1) in components.items():
        for gx in range(int(x0 // GRID), int(x1 // GRID) + 1):
            for gy in range(int(y0 // GRID), int(y1 // GRID) + 1):
                index[(gx, gy)].append(name)

    def owner(x, y):
        for name in index.get((int(x // GRID), int(y // GRID)), []):
            master, x0, y0, x1, y1 = components[name]
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
        return None

    classes = collections.defaultdict(list)
    for marker in markers:
        if not marker["top"]:
            classes[f"inside {marker['cell']}"].append(marker)
            continue
        name = owner(marker["x"], marker["y"])
        if name in srams:
            classes["SRAM inputs"].append(marker)
        elif name in cfg_cells:
            classes["receiver configuration nets"].append(marker)
        else:
            classes["other nets"].append(marker)

    print(f"antenna-nets: {len(markers)} markers, {len(cfg_nets)} nets into {args.macro} {args.macro_pins}*, "
          f"{len(cfg_cells)} cells on them, {len(srams)} SRAMs")
    faults = []
    for name in ["SRAM inputs", "receiver configuration nets", "other nets"] + \
            sorted(c for c in classes if c.startswith("inside")):
        group = classes.get(name, [])
        metal = max((m["metal"] for m in group), default=0.0)
        via = max((m["via"] for m in group), default=0.0)
        over = [m for m in group if m["metal"] > METAL_LIMIT or m["via"] > VIA_LIMIT]
        print(f"antenna-nets: {name}: {len(group)} markers, worst metal ratio {metal:.1f} (limit {METAL_LIMIT:.0f}), "
              f"worst via ratio {via:.2f} (limit {VIA_LIMIT:.0f}), {len(over)} over")
        for m in sorted(over, key=lambda m: -m["metal"])[:5]:
            print(f"antenna-nets:   {m['category']} at ({m['x']:.2f}, {m['y']:.2f}) metal {m['metal']:.1f} via {m['via']:.2f}")
        if over and not name.startswith("inside"):
            faults.append(f"{len(over)} markers over the limit on {name}")
    if faults:
        fail(", ".join(faults))
    print("antenna-nets: PASS, no gate outside the kit's macros is over the limit under the strict reading")


if __name__ == "__main__":
    main()
