#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

TOP = "caramel_rx"
DIE = 3040.0
RING = 320.0                     # bond pad, seal ring and pad depth
RX_HALO = 30.0
UTILIZATION_BAND = 2.0           # points either side of the settings' core utilization, at the floorplan with scan
CHAIN_SPREAD = 0.01              # longest chain over shortest, less one
SUPPLY = {"sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}
SIDES = {
    "south": {"signal": 22, "sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2},
    "east": {"signal": 26, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 2},
    "west": {"signal": 14, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1,
             "sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2},
    "north": {"signal": 0, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1,
              "sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2},
}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# LEF AND DEF READING
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set(), "class": ""}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", match.group(3))
        location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None
        components[unescape(match.group(1))] = {"master": match.group(2), "place": location}
    # Ports on pads are special nets, so both sections are read
    nets = {}
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"\n{kind} \d+ ;(.*?)\nEND {kind}", text, re.S)
        for entry in (section.group(1) if section else "").split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            body = match.group(2).split("+")[0]
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            nets.setdefault(unescape(match.group(1)), []).extend(pins)
    core = None
    rows = re.findall(r"\nROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text)
    if rows:
        height = 3.78
        core = (min(float(x) for x, _, _, _ in rows) / units,
                min(float(y) for _, y, _, _ in rows) / units,
                max(float(x) + int(count) * float(step) for x, _, count, step in rows) / units,
                max(float(y) for _, y, _, _ in rows) / units + height)
    return {"die": die, "components": components, "nets": nets, "core": core}


def read_settings(paths):
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def box(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# SETTINGS
def check_settings(settings, limits):
    check(settings.get("signal_layers") == f"Metal1-{limits['routing']['top_layer']}",
          f"signal layers {settings.get('signal_layers')}, sign-off allows Metal1-{limits['routing']['top_layer']}")
    check(settings.get("supply_top_layer") == limits["routing"]["top_supply_layer"],
          f"supply top layer {settings.get('supply_top_layer')}, sign-off expects {limits['routing']['top_supply_layer']}")
    check(settings.get("scan_chains") == "4", f"{settings.get('scan_chains')} scan chains in the settings, not 4")
    check(float(settings.get("rx_halo", 0)) >= RX_HALO, f"receiver halo {settings.get('rx_halo')} um under {RX_HALO}")


# FLOORPLAN
def check_floorplan(design, masters, settings):
    components = design["components"]
    check(design["die"] == [0.0, 0.0, DIE, DIE], f"die {design['die']}, not {DIE} um square")

    cell_area = macro_area = 0.0
    for component in components.values():
        master = masters.get(component["master"])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif master["class"] == "CORE":
            cell_area += area
    core = design["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    aim = float(settings["core_utilization"])
    window = (aim - UTILIZATION_BAND, aim + UTILIZATION_BAND)
    check(window[0] <= utilization <= window[1], f"utilization {utilization:.1f}% at the floorplan, outside {window}")
    check(abs(core[0] + core[2] - DIE) <= 1.0, f"core {core} is not centred east to west")
    check(core[1] - RING <= 60.0, f"core bottom {core[1]:.2f} is not against the south pad ring")
    print(f"core {width:.1f} x {height:.1f} um at ({core[0]:.2f}, {core[1]:.2f}), utilization {utilization:.1f}%")
    return core


def check_pads(design, masters):
    counts = {side: {} for side in SIDES}
    for name, component in design["components"].items():
        master = component["master"]
        if not master.startswith("sg13g2_IOPad"):
            continue
        if not check(component["place"] is not None, f"pad {name} is not placed"):
            continue
        x0, y0, x1, y1 = box(component, masters)
        side = ("south" if y1 <= RING else "north" if y0 >= DIE - RING else
                "west" if x1 <= RING else "east" if x0 >= DIE - RING else None)
        if not check(side is not None, f"pad {name} lies off the pad ring"):
            continue
        kind = master if master in SUPPLY else "signal"
        counts[side][kind] = counts[side].get(kind, 0) + 1
    for side, expected in SIDES.items():
        found = {kind: count for kind, count in counts[side].items() if count}
        wanted = {kind: count for kind, count in expected.items() if count}
        check(found == wanted, f"{side} pads {found}, expected {wanted}")
    east_bus = sum(1 for c in design["components"].values()
                   if c["master"] == "sg13g2_IOPadOut16mA" and c["place"] and c["place"][0] >= DIE - RING)
    check(east_bus == 26, f"{east_bus} bus pads on the east side, not 26")


def check_macros(design, masters, settings, core):
    components = design["components"]
    core_lx, core_ly, core_ux, core_uy = core
    receiver = components.get(settings["rx_macro"])
    if check(receiver is not None and receiver["place"], "receiver macro missing or unplaced"):
        x0, y0, x1, y1 = box(receiver, masters)
        check(receiver["place"][2] == "N", f"receiver orientation {receiver['place'][2]}, not R0")
        check(abs((x0 + x1) / 2 - DIE / 2) <= 0.5, f"receiver centre x {(x0 + x1) / 2:.2f} is not the die centre")
        check(abs(y0 - core_ly) <= 0.01, f"receiver bottom {y0:.2f} is not the core's south edge {core_ly:.2f}")

    srams = {}
    for name, component in components.items():
        match = re.match(r"u_skew\[(\d)\]/", name)
        if match and component["master"] == settings["sram_master"]:
            srams[int(match.group(1))] = component
    check(sorted(srams) == list(range(8)), f"SRAMs of channels {sorted(srams)}, not 0 to 7")
    if sorted(srams) != list(range(8)):
        return
    boxes = {channel: box(srams[channel], masters) for channel in srams}
    orient = {channel: srams[channel]["place"][2] for channel in srams}
    if settings.get("sram_arrangement", "west_north") == "beside_rx":
        check_beside_receiver(boxes, orient, settings, core, box(receiver, masters) if receiver else None)
        return
    for lower, upper in ((0, 1), (2, 3)):
        check(abs(boxes[lower][0] - core_lx) <= 0.01 and abs(boxes[upper][0] - core_lx) <= 0.01,
              f"SRAMs {lower} and {upper} are not at the west core edge")
        check(orient[lower] == "FS" and orient[upper] == "N",
              f"SRAMs {lower} and {upper} are {orient[lower]} and {orient[upper]}, not a facing pair (MX, R0)")
        channel = boxes[upper][1] - boxes[lower][3]
        check(abs(channel - float(settings["sram_channel"])) <= 0.01,
              f"pin channel between SRAMs {lower} and {upper} is {channel:.2f} um")
    for channel in range(4, 8):
        check(orient[channel] == "N", f"SRAM {channel} is {orient[channel]}, not R0")
        check(abs(boxes[channel][3] - core_uy) <= 4.0, f"SRAM {channel} is not at the north core edge")
        if channel > 4:
            check(boxes[channel][0] > boxes[channel - 1][2], f"SRAM {channel} is not east of SRAM {channel - 1}")


def check_beside_receiver(boxes, orient, settings, core, receiver):
    """Four SRAMs on each side of the receiver at the south core edge, in
    columns of facing pairs, the outer columns flush with the core edges."""
    core_lx, core_ly, core_ux, core_uy = core
    columns = [int(channel) for channel in settings["sram_columns"].split()]
    check(sorted(columns) == list(range(8)), f"sram_columns {columns} do not name channels 0 to 7")
    halo = float(settings["sram_halo"])
    for index, (lower, upper) in enumerate(zip(columns[0::2], columns[1::2])):
        check(orient[lower] == "FS" and orient[upper] == "N",
              f"SRAMs {lower} and {upper} are {orient[lower]} and {orient[upper]}, not a facing pair (MX, R0)")
        check(abs(boxes[lower][1] - core_ly) <= 0.01, f"SRAM {lower} is not at the south core edge")
        check(abs(boxes[lower][0] - boxes[upper][0]) <= 0.01, f"SRAMs {lower} and {upper} are not one column")
        channel = boxes[upper][1] - boxes[lower][3]
        check(abs(channel - float(settings["sram_channel"])) <= 0.01,
              f"pin channel between SRAMs {lower} and {upper} is {channel:.2f} um")
        west = index < len(columns) // 4
        if receiver is not None:
            clear = receiver[0] - boxes[lower][2] if west else boxes[lower][0] - receiver[2]
            check(clear >= halo, f"SRAM {lower} stands {clear:.2f} um from the receiver, under its {halo} um halo")
    check(abs(boxes[columns[0]][0] - core_lx) <= 0.01, f"SRAM {columns[0]} is not at the west core edge")
    check(abs(boxes[columns[-1]][2] - core_ux) <= 0.01, f"SRAM {columns[-1]} is not at the east core edge")


def check_halo(design, masters, settings):
    components = design["components"]
    receiver = components.get(settings["rx_macro"])
    if receiver is None or receiver["place"] is None:
        return
    x0, y0, x1, y1 = box(receiver, masters)
    halo = (x0 - RX_HALO, y0 - RX_HALO, x1 + RX_HALO, y1 + RX_HALO)
    intruders = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "CORE" or component["place"] is None:
            continue
        cx0, cy0, cx1, cy1 = box(component, masters)
        if cx0 < halo[2] and cx1 > halo[0] and cy0 < halo[3] and cy1 > halo[1]:
            intruders.append(name)
    check(not intruders, f"{len(intruders)} cells inside the receiver halo, such as {intruders[:3]}")


# SCAN CHAINS
def check_chains(design, masters, settings):
    components = design["components"]
    nets = design["nets"]
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            master = components.get(inst, {}).get("master")
            if master in masters and pin in masters[master]["outputs"]:
                return inst
        return None

    def pad_net(port, pin):
        for inst, name in nets.get(port, []):
            if inst != "PIN" and components.get(inst, {}).get("master", "").startswith("sg13g2_IOPad"):
                return pins_of.get((inst, pin))
        return None

    # Loads of a net, also behind the buffers and inverters that repair put
    # on it, each with the number of inversions on the way
    def loads(net):
        found = []
        todo = [(net, 0)]
        while todo:
            here, inversions = todo.pop()
            for inst, pin in nets.get(here, []):
                if inst not in components:
                    continue
                master = components[inst]["master"]
                if master.startswith("sg13g2_buf_") and pin == "A":
                    todo.append((pins_of.get((inst, "X")), inversions))
                elif master.startswith("sg13g2_inv_") and pin == "A":
                    todo.append((pins_of.get((inst, "Y")), inversions + 1))
                else:
                    found.append((inst, pin, inversions))
        return found

    # The scan output passes the test mux and the pad buffers, gates alone
    def reaches(start, target, depth=8):
        level = {start}
        for _ in range(depth):
            if target in level:
                return True
            following = set()
            for net in level:
                for inst, pin in nets.get(net, []):
                    master = masters.get(components.get(inst, {}).get("master"))
                    if master is None or master["class"] != "CORE" or "CLK" in (pin,):
                        continue
                    if any(name in components[inst]["master"] for name in ("dfr", "sdf", "dll", "dlh")):
                        continue
                    following.update(pins_of.get((inst, out)) for out in master["outputs"])
            level = following - {None}
        return target in level

    lengths = []
    first_stages = settings["sync_first_stages"].split()
    for chain in range(4):
        net = pad_net(f"scan_in[{chain}]", "p2c")
        if not check(net is not None, f"no core net behind scan_in[{chain}]"):
            continue
        flops = []
        while True:
            step = [(inst, pin, inversions) for inst, pin, inversions in loads(net)
                    if (pin == "SCD" and components[inst]["master"].startswith("sg13g2_sdf")) or
                    (pin == "D" and components[inst]["master"] == settings["lockup_master"])]
            if not step:
                break
            if not check(len(step) == 1, f"chain {chain} forks at net {net}"):
                break
            inst, pin, inversions = step[0]
            if not check(inversions % 2 == 0, f"chain {chain} inverts between net {net} and {inst}"):
                break
            if pin == "SCD":
                if not check(inst not in flops, f"chain {chain} loops at {inst}"):
                    break
                flops.append(inst)
            net = pins_of.get((inst, "Q"))
        lengths.append(len(flops))
        if not check(flops, f"chain {chain} is empty"):
            continue
        falling = []
        for flop in flops:
            clock_driver = driver(pins_of.get((flop, "CLK")))
            falling.append(clock_driver is not None and components[clock_driver]["master"].startswith("sg13g2_inv"))
        check(not falling[0], f"chain {chain} head {flops[0]} is not a rising-edge flop")
        check(len(falling) > 1 and falling[1], f"chain {chain} does not take its falling-edge flops second")
        last_falling = max((index for index, value in enumerate(falling) if value), default=0)
        check(all(falling[1:last_falling + 1]),
              f"chain {chain} mixes rising-edge flops among its falling-edge ones")
        tail = flops[-1]
        check(not any(re.fullmatch(p.replace("*", ".*"), tail) for p in first_stages),
              f"chain {chain} ends on the synchroniser first stage {tail}")
        check(reaches(net, pad_net(f"out_data[{chain}]", "c2p")),
              f"chain {chain} does not reach the out_data[{chain}] pad")
    if len(lengths) == 4 and min(lengths) > 0:
        check(max(lengths) / min(lengths) - 1.0 <= CHAIN_SPREAD, f"chain lengths {lengths} differ by over 1%")
    print(f"scan chains {lengths}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="settings files, a later one overriding an earlier one")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--limits", default="signoff/caramel_rx.limits.toml")
    parser.add_argument("--def", dest="placed", help="placed DEF in place of the flow's own")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    masters = read_lefs(args.lefs)
    check_settings(settings, limits)

    scanned = read_def(Path(args.build) / "scan" / f"{TOP}.def")
    core = check_floorplan(scanned, masters, settings)
    placed = read_def(args.placed or Path(args.build) / "place" / f"{TOP}.def")
    check_pads(placed, masters)
    check_macros(placed, masters, settings, core)
    check_halo(placed, masters, settings)
    check_chains(placed, masters, settings)

    for message in failures:
        print(f"FAIL {message}")
    print("floorplan check " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
