#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap
from pathlib import Path

TOP = "caramel_rx"
LEADS_PER_SIDE = 22
SIDES = ("west", "south", "east", "north")     # lead order, counter-clockwise from lead 1
CORE_SUPPLIES = {"VDD", "VSS"}
COMMAND = "python3 scripts/gen_pinout.py --out doc/pinout.rst"


class PinoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF READING
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_lef_pins(path, macro):
    text = Path(path).read_text(errors="replace")
    busbits = re.search(r"^\s*BUSBITCHARS\s+\"(.)(.)\"", text, re.M)
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise PinoutError(f"{path} has no macro {macro}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        name = match.group(1)
        if busbits and busbits.groups() != ("[", "]"):
            name = name.replace(busbits.group(1), "[").replace(busbits.group(2), "]")
        use = re.search(r"^\s*USE\s+(\w+)", match.group(2), re.M)
        pins[name] = use.group(1) if use else "SIGNAL"
    if not pins:
        raise PinoutError(f"{path} has no pins in macro {macro}")
    return pins


# DEF READING
def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise PinoutError("statement without ';' at the end of a section")


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "connections": {}}
    section = None
    body = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and words[1:2] == [section]:
                    parse_section(design, section, body)
                    section = None
                    body = []
                else:
                    body.append(line)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
    if section:
        raise PinoutError(f"{path}: section {section} has no end")
    if not design["units"] or not design["die"] or not design["components"] or not design["pins"]:
        raise PinoutError(f"{path}: units, die area, components or pins missing")
    return design


def parse_section(design, section, body):
    if section == "COMPONENTS":
        for entry in statements(body):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry)
            if not match:
                raise PinoutError(f"unparsed component: {entry[:80]}")
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            design["components"][unescape(match.group(1))] = {
                "master": match.group(2),
                "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
            }
    elif section == "PINS":
        for entry in statements(body):
            design["pins"].update([parse_pin(entry)])
    else:
        for entry in statements(body):
            match = re.match(r"\s*-\s+(\S+)(.*?)(?:\+|;)", entry)
            if not match:
                raise PinoutError(f"unparsed net: {entry[:80]}")
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            ports = [pin for owner, pin in pairs if owner == "PIN"]
            for port in ports:
                design["connections"].setdefault(unescape(port), []).extend(
                    (unescape(owner), pin) for owner, pin in pairs if owner not in ("PIN", "*"))


def parse_pin(entry):
    match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
    if not match:
        raise PinoutError(f"unparsed pin: {entry[:80]}")
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
    use = re.search(r"\+\s+USE\s+(\w+)", entry)
    # Each port is a layer box followed by its placement
    centres = []
    for box in re.finditer(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                           r"\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry):
        x1, y1, x2, y2, x, y = (int(value) for value in box.groups()[:6])
        if box.group(7) != "N":
            raise PinoutError(f"pin {match.group(1)} has orientation {box.group(7)}, only N is read")
        centres.append((x + (x1 + x2) // 2, y + (y1 + y2) // 2))
    if not centres:
        raise PinoutError(f"pin {match.group(1)} has no placed port")
    return unescape(match.group(1)), {
        "direction": direction.group(1) if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "centres": centres,
    }


# PAD RING
def footprint(component, masters, units):
    width, height = (round(value * units) for value in masters[component["master"]]["size"])
    x, y, orientation = component["place"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def pad_ring(design, masters):
    units = design["units"]
    die = design["die"]
    if die[:2] != [0, 0] or die[2] != die[3]:
        raise PinoutError(f"die area {die} is not a square at the origin")
    side_length = die[2]

    pads = []
    corners = []
    bonds = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"] == "COVER" and component["master"].startswith("bondpad"):
            if not component["place"]:
                raise PinoutError(f"bond pad {name} is not placed")
            bonds[name] = footprint(component, masters, units)
            continue
        if not master or not master["class"].startswith("PAD"):
            continue
        if not component["place"]:
            raise PinoutError(f"pad cell {name} is not placed")
        box = footprint(component, masters, units)
        if master["class"] == "PAD SPACER":
            if master["size"][0] == master["size"][1]:
                corners.append(box)
            continue
        pads.append({"instance": name, "master": component["master"], "box": box})
    if len(corners) != 4:
        raise PinoutError(f"{len(corners)} corner cells, not 4")

    ring_start = max(box[2] for box in corners if box[0] < side_length / 2 and box[1] < side_length / 2)
    ring_end = min(box[0] for box in corners if box[0] > side_length / 2 and box[1] > side_length / 2)

    taken_bonds = set()
    for pad in pads:
        x1, y1, x2, y2 = pad["box"]
        centre = ((x1 + x2) // 2, (y1 + y2) // 2)
        distances = {"west": centre[0], "south": centre[1],
                     "east": side_length - centre[0], "north": side_length - centre[1]}
        pad["side"] = min(distances, key=distances.get)
        start, end = (x1, x2) if pad["side"] in ("south", "north") else (y1, y2)
        pitch = end - start
        if (start - ring_start) % pitch or start < ring_start or end > ring_end:
            raise PinoutError(f"pad {pad['instance']} is off the site grid")
        pad["site"] = (start - ring_start) // pitch + 1
        pad["pitch"] = pitch

        # The bond pad abuts the pad's outer edge within the pad's width
        outer = {"west": lambda b: b[2] == x1, "south": lambda b: b[3] == y1,
                 "east": lambda b: b[0] == x2, "north": lambda b: b[1] == y2}[pad["side"]]
        along = (lambda b: (b[0], b[2])) if pad["side"] in ("south", "north") else (lambda b: (b[1], b[3]))
        found = [name for name, box in bonds.items()
                 if outer(box) and along(box)[0] >= start and along(box)[1] <= end]
        if len(found) != 1:
            raise PinoutError(f"pad {pad['instance']} has {len(found)} bond pads at its outer edge, not 1")
        box = bonds[found[0]]
        taken_bonds.add(found[0])
        pad["bond"] = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        pad["along"] = sum(along(box)) // 2
        # Ring position counter-clockwise from the north-west corner, in DEF units
        index = SIDES.index(pad["side"])
        offset = pad["along"] if pad["side"] in ("south", "east") else side_length - pad["along"]
        pad["ring"] = index * side_length + offset

    stray = sorted(set(bonds) - taken_bonds)
    if stray:
        raise PinoutError(f"{len(stray)} bond pads on no pad, such as {stray[0]}")

    pitches = {pad["pitch"] for pad in pads}
    if len(pitches) != 1:
        raise PinoutError(f"pad widths differ: {sorted(pitches)}")
    pitch = pitches.pop()
    sites = (ring_end - ring_start) // pitch
    if (ring_end - ring_start) % pitch:
        raise PinoutError("the ring between the corners is not a whole number of sites")
    taken = {}
    for pad in pads:
        key = (pad["side"], pad["site"])
        if key in taken:
            raise PinoutError(f"pads {taken[key]} and {pad['instance']} share {key[0]} site {key[1]}")
        taken[key] = pad["instance"]

    pads.sort(key=lambda pad: pad["ring"])
    ring = {"side": side_length, "units": units, "sites": sites, "pitch": pitch / units}
    return pads, ring


def attach_ports(pads, design):
    port_of = {}
    ring_pads = {pad["instance"] for pad in pads}
    for port, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        owners = [owner for owner, terminal in design["connections"].get(port, [])
                  if owner in ring_pads and terminal == "pad"]
        if len(owners) != 1:
            raise PinoutError(f"port {port} reaches {len(owners)} pads of the ring, not 1")
        port_of[owners[0]] = port

    # Supply pads share their nets by abutment, so their ports are found by place
    for port, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for centre in pin["centres"]:
            inside = [pad for pad in pads if pad["box"][0] <= centre[0] <= pad["box"][2]
                      and pad["box"][1] <= centre[1] <= pad["box"][3]]
            if len(inside) != 1:
                raise PinoutError(f"a port of {port} lies on {len(inside)} pads")
            owner = inside[0]["instance"]
            if port_of.setdefault(owner, port) != port:
                raise PinoutError(f"pad {owner} carries both {port_of[owner]} and {port}")

    for pad in pads:
        if pad["instance"] not in port_of:
            raise PinoutError(f"pad {pad['instance']} has no port")
        pad["port"] = port_of[pad["instance"]]
        pin = design["pins"][pad["port"]]
        pad["use"] = pin["use"]
        pad["direction"] = pin["use"].lower() if pin["use"] in ("POWER", "GROUND") else \
            {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"], pin["direction"].lower())
        pad["domain"] = "core" if pad["port"] in CORE_SUPPLIES else "I/O"


# LEAD ASSIGNMENT
def assign_leads(pads, ring):
    leads = LEADS_PER_SIDE * len(SIDES)
    unused = leads - len(pads)
    if unused < 0:
        raise PinoutError(f"{len(pads)} pads for {leads} leads")
    # Positions are scaled by twice the leads a side, so that lead centres are whole numbers
    scale = 2 * LEADS_PER_SIDE
    perimeter = len(SIDES) * ring["side"] * scale
    lead_position = [(2 * lead + 1) * ring["side"] for lead in range(leads)]
    pad_position = [pad["ring"] * scale for pad in pads]

    def offset(pad_index, lead):
        return (lead_position[lead] - pad_position[pad_index] + perimeter // 2) % perimeter - perimeter // 2

    best = None
    for start in range(leads):
        for gap in range(len(pads)):
            chosen = [(start + index + (unused if index > gap else 0)) % leads for index in range(len(pads))]
            offsets = [abs(offset(index, lead)) for index, lead in enumerate(chosen)]
            score = (max(offsets), sum(offsets), start, gap)
            if best is None or score < best[0]:
                best = (score, chosen)

    lead_pitch = 2 * ring["side"]
    for index, lead in enumerate(best[1]):
        pads[index]["lead"] = lead + 1
        pads[index]["offset"] = offset(index, lead) / lead_pitch
    return leads


def lead_side(lead):
    return SIDES[(lead - 1) // LEADS_PER_SIDE]


def lead_rows(pads, leads):
    by_lead = {pad["lead"]: pad for pad in pads}
    return [by_lead.get(lead, {"lead": lead}) for lead in range(1, leads + 1)]


# CHECKS
def check_pairs(pads):
    failures = []
    lead_of = {pad["port"]: pad["lead"] for pad in pads}
    for port, lead in lead_of.items():
        match = re.fullmatch(r"(.*)_p(\[\d+\])?", port)
        if not match:
            continue
        partner = f"{match.group(1)}_n{match.group(2) or ''}"
        other = lead_of.get(partner)
        if other is None:
            failures.append(f"{port} has no {partner}")
        elif abs(other - lead) != 1 or lead_side(other) != lead_side(lead):
            failures.append(f"pair {port} and {partner} on leads {lead} and {other}, not adjacent on one side")
    return failures


def check_order(pads):
    """Leads must rise with the bond pads' ring order, so that no two wires cross."""
    ordered = sorted(pads, key=lambda pad: pad["ring"])
    steps = sum(1 for one, other in zip(ordered, ordered[1:] + ordered[:1]) if other["lead"] < one["lead"])
    if steps != 1:
        return [f"leads fall {steps} times round the ring of bond pads, so bond wires cross"]
    return []


def plan_items(text):
    items = []
    for item in re.split(r",\s*", text.strip()):
        single = re.fullmatch(r"``([^`]+)``|([A-Z]+)", item)
        span = re.fullmatch(r"``([\w/]+)\[(\d+)\]``\s+to\s+``(?:[\w/]*)\[(\d+)\]``", item)
        if single:
            items.append(single.group(1) or single.group(2))
        elif span:
            parts = span.group(1).split("/")
            stems = [parts[0]] + [parts[0][:-len(part)] + part for part in parts[1:]]
            for bit in range(int(span.group(2)), int(span.group(3)) + 1):
                items.extend(f"{stem}[{bit}]" for stem in stems)
        else:
            raise PinoutError(f"cannot read plan item '{item}'")
    return items


def read_plan(path):
    text = Path(path).read_text()
    flat = " ".join(text.split())
    plan = {}
    total = re.search(r"That is (\d+) pads", flat)
    sites = re.search(r"Each side has (\d+) sites of (\d+) um", flat)
    table = re.search(r"\* - side\n\s+- pads in site order \(([^)]*)\)\n(.*?)\n\n", text, re.S)
    if not total or not sites or not table:
        raise PinoutError(f"{path}: pad count, site count or pad order table not found")
    plan["total"] = int(total.group(1))
    plan["sites"] = int(sites.group(1))
    plan["pitch"] = float(sites.group(2))

    plan["from"] = {}
    for group in table.group(1).split(","):
        words = re.fullmatch(r"\s*(\w+) and (\w+) from (\w+)\s*", group)
        if not words or words.group(3) not in SIDES:
            raise PinoutError(f"cannot read site order '{group}'")
        plan["from"][words.group(1)] = plan["from"][words.group(2)] = words.group(3)

    plan["order"] = {}
    for row in re.split(r"^\s*\* - ", table.group(2), flags=re.M)[1:]:
        side, _, content = row.partition("\n")
        content = re.sub(r"^\s*- ", "", content.strip())
        plan["order"][side.strip()] = plan_items(" ".join(content.split()))
    if sorted(plan["order"]) != sorted(SIDES) or sorted(plan["from"]) != sorted(SIDES):
        raise PinoutError(f"{path}: the pad order table does not give all four sides")
    return plan


def check_plan(pads, ring, plan):
    failures = []
    if len(pads) != plan["total"]:
        failures.append(f"{len(pads)} pads, plan says {plan['total']}")
    if ring["sites"] != plan["sites"] or ring["pitch"] != plan["pitch"]:
        failures.append(f"{ring['sites']} sites of {ring['pitch']:g} um a side, "
                        f"plan says {plan['sites']} of {plan['pitch']:g} um")
    for side in SIDES:
        # Sites count from the west or the south, and the plan may count from the other end
        placed = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["site"])
        if plan["from"][side] in ("east", "north"):
            placed.reverse()
        found = [pad["port"] for pad in placed]
        expected = plan["order"][side]
        if found == expected:
            continue
        position = next((index for index, (a, b) in enumerate(zip(found, expected)) if a != b),
                        min(len(found), len(expected)))
        seen = found[position] if position < len(found) else "nothing"
        wanted = expected[position] if position < len(expected) else "nothing"
        failures.append(f"{side} side, pad {position + 1} from the {plan['from'][side]}: "
                        f"{seen} where the plan has {wanted} ({len(found)} pads, plan {len(expected)})")
    return failures


def check_lef(pads, path):
    pins = read_lef_pins(path, TOP)
    failures = []
    signals = {pad["port"] for pad in pads if pad["use"] not in ("POWER", "GROUND")}
    for port in sorted(signals - set(pins)):
        failures.append(f"lead port {port} is not a pin of {path}")
    for pin in sorted(set(pins) - signals):
        if pins[pin] not in ("POWER", "GROUND"):
            failures.append(f"pin {pin} of {path} is on no lead")
    return failures


# DOCUMENT
def literal(name):
    return f"``{name}``"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def span_text(numbers):
    numbers = sorted(numbers)
    if numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f"{numbers[0]} to {numbers[-1]}"
    return ", ".join(str(number) for number in numbers[:-1]) + f" and {numbers[-1]}"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 79, break_long_words=False, break_on_hyphens=False).split("\n") + [""]


def render(rows, pads, ring, leads):
    unused = [row["lead"] for row in rows if "port" not in row]
    worst = max(pads, key=lambda pad: (abs(pad["offset"]), -pad["lead"]))
    turned = [pad for pad in pads if lead_side(pad["lead"]) != pad["side"]]
    core_pads = [pad for pad in pads if pad["domain"] == "core"]
    die_mm = ring["side"] / ring["units"] / 1000

    lines = ["Caramel-RX pinout", "=================", ""]
    lines += paragraph("""
        This note is generated from the pad ring of the final layout by the command
        below, and ``make pinout`` fails when this copy differs from a fresh one. It
        is not edited by hand::""")
    lines += [f"   {COMMAND}", ""]

    lines += ["Package", "-------", ""]
    lines += paragraph(f"""
        The {die_mm:.2f} mm die is packaged in an {leads}-lead QFN with {LEADS_PER_SIDE} leads a
        side. It is mounted face up and unrotated, so its north edge faces the
        package's north side. Lead 1 is the top lead of the west side, next to the
        north-west corner, and the leads are numbered counter-clockwise seen from the
        top, which is the usual JEDEC numbering.""")
    direction = {"west": "north to south", "south": "west to east",
                 "east": "south to north", "north": "east to west"}
    spans = []
    for index, side in enumerate(SIDES):
        first = index * LEADS_PER_SIDE + 1
        spans.append([side, f"{first} to {first + LEADS_PER_SIDE - 1}", direction[side]])
    lines += list_table(["side", "leads", "numbered"], spans)
    lines += paragraph(f"""
        The pad ring holds {len(pads)} pads on {ring['sites']} sites of {ring['pitch']:g} um a side,
        so {len(unused)} of the {leads} leads carry no pad ({len(pads)} + {len(unused)} = {leads}).
        The {len(core_pads)} core supply pads (``VDD``, ``VSS``) feed the 1.2 V core. All other
        pads belong to the 3.3 V I/O ring (``IOVDD``, ``IOVSS``), which the pad cells
        join by abutment and to which each of them clamps. The analog pads pass the
        LVDS lines straight to the receiver macro, which takes its analog supply from
        ``rx_avdd`` and ``rx_avss`` alone.""")

    lines += ["Bonding", "-------", ""]
    lines += paragraph("""
        Every pad has a 70 um bond pad in the band between the pad ring and the seal
        ring, centred on the pad and abutting its outer edge, and the wire starts at
        the bond pad's centre. Pads are bonded to leads in ring order, so that no two
        bond wires cross. Going counter-clockwise round the die and the package, the
        bond pads meet rising lead numbers, and the unused leads form one block. Each
        wire is judged by its offset, the distance in lead pitches from its lead to
        the point of the lead row that lies straight out from its bond pad as seen
        from the die centre. With the die centred in a square package, that point
        lies at the same fraction of the same side as the bond pad. Offsets are positive counter-clockwise. Of every start
        lead and every place of the unused block, we take the assignment with the
        smallest largest offset, and among those the smallest sum of offsets.""")
    lines += paragraph(f"""
        The largest offset is {abs(worst['offset']):.1f} lead pitches, at ``{worst['port']}``
        (lead {worst['lead']}). The unused leads are {span_text(unused)} on the
        {lead_side(unused[0])} side. The table below counts the {len(turned)} pads that bond
        to leads round a corner. Every LVDS pair is bonded to two adjacent leads of
        one side.""")
    counts = []
    for side in SIDES:
        on_side = [row for row in rows if lead_side(row["lead"]) == side]
        counts.append([side, str(len(on_side))]
                      + [str(sum(1 for row in on_side if row.get("side") == die_side)) for die_side in SIDES]
                      + [str(sum(1 for row in on_side if "port" not in row))])
    counts.append(["all", str(len(rows))]
                  + [str(sum(1 for pad in pads if pad["side"] == die_side)) for die_side in SIDES]
                  + [str(len(unused))])
    lines += list_table(["lead side", "leads"] + [f"{side} pads" for side in SIDES] + ["unused"], counts)

    lines += ["Leads", "-----", ""]
    lines += paragraph(f"""
        Pad sites are numbered from 1 to {ring['sites']}, from the west on the south and
        north sides and from the south on the east and west sides. Bond pad centres
        count from the die's south-west corner. An unused lead is not bonded and is
        marked NC.""")
    table = []
    for row in rows:
        if "port" not in row:
            table.append([str(row["lead"]), lead_side(row["lead"]), "NC", "", "", "", "", "", "", ""])
            continue
        table.append([
            str(row["lead"]), lead_side(row["lead"]), literal(row["port"]), literal(row["instance"]),
            f"{row['side']} {row['site']}", literal(row["master"]),
            f"{row['bond'][0] / ring['units']:.1f}, {row['bond'][1] / ring['units']:.1f}",
            row["direction"], row["domain"], f"{row['offset']:+.1f}",
        ])
    lines += list_table(["lead", "lead side", "signal or supply", "pad instance", "pad site", "pad cell",
                         "bond pad centre (um)", "dir", "domain", "offset"], table,
                        [6, 8, 16, 20, 9, 18, 12, 7, 7, 7])

    lines += ["Not checked", "-----------", ""]
    lines += paragraph("There is no package drawing yet, so the following are not checked:")
    lines += [
        "* The length of every bond wire, and its loop height.",
        "* The angle of each wire to its pad edge and to its lead. The offsets above",
        "  assume a die centred in the package and lead tips spread evenly along each",
        "  side.",
        "* The clearance between neighbouring wires where pads of two die sides fan",
        "  out onto one side of leads.",
        "* Whether the exposed die pad is tied to ground.",
    ]
    return "\n".join(lines) + "\n"


# MAIN
def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default=f"build/{TOP}/final/{TOP}.def")
    parser.add_argument("--lef", action="append",
                        help="pad and bond pad abstracts (default: the platform's)")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--chip-lef", default=f"build/handoff/{TOP}.lef")
    parser.add_argument("--require-lef", action="store_true")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lefs = arguments.lef or [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
                             f"{flow_home}/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

    try:
        masters = read_masters(lefs)
        design = read_def(arguments.def_path)
        pads, ring = pad_ring(design, masters)
        attach_ports(pads, design)
        leads = assign_leads(pads, ring)
        rows = lead_rows(pads, leads)
        plan = read_plan(arguments.plan)
    except (OSError, PinoutError) as error:
        print(f"pinout: FAIL, {error}")
        return 1

    failures = check_order(pads) + check_pairs(pads) + check_plan(pads, ring, plan)
    lef_note = ""
    if Path(arguments.chip_lef).is_file():
        try:
            failures += check_lef(pads, arguments.chip_lef)
            lef_note = f"every signal lead is a pin of {arguments.chip_lef}"
        except (OSError, PinoutError) as error:
            failures.append(str(error))
    elif arguments.require_lef:
        failures.append(f"LEF comparison not run, {arguments.chip_lef} is missing")
    else:
        lef_note = f"LEF comparison not run, {arguments.chip_lef} is missing"

    for failure in failures:
        print(f"pinout: FAIL, {failure}")
    if failures:
        print(f"pinout: {len(failures)} failures, {arguments.out} not written")
        return 1

    Path(arguments.out).write_text(render(rows, pads, ring, leads))
    unused = leads - len(pads)
    print(f"pinout: {leads} leads = {len(pads)} pads + {unused} unused, "
          f"the plan's pad order holds on all {len(SIDES)} sides")
    print(f"pinout: {lef_note}")
    print(f"pinout: PASS, {arguments.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
