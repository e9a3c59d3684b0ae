#!/usr/bin/env python3
"""Gate-level patch of a metal-only change, assigned to spare cells.

patch   binds the mapped patch logic to the final netlist, assigns each gate to
        a free spare of its type and writes the connections and the table.
routed  adds the routed wire length of each gate to the table.
"""
import argparse
import itertools
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
TIE_PINS = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}


def plain(name):
    return name.replace("\\", "").strip()


# NETLISTS
def read_netlist(path):
    """Instances of a flat gate netlist: name -> (cell, {pin: net})."""
    text = Path(path).read_text()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[plain(name)] = (cell, pins)
    return instances


def read_ports(path):
    text = Path(path).read_text()
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:logic\s+)?([^;]*);", text, re.M):
        for name in names.split(","):
            ports[plain(name)] = direction
    return ports


def net_pins(instances):
    pins = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if net:
                pins.setdefault(net, []).append((name, pin))
    return pins


# LAYOUT
def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_places(def_path, sizes):
    """Centre of every placed component, in microns."""
    places = {}
    masters = {}
    units = 1000.0
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            found = pattern.match(line)
            if not found:
                continue
            name, master, x, y, orient = found.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            places[plain(name)] = (int(x) / units + width / 2, int(y) / units + height / 2)
            masters[plain(name)] = master
    return places, masters


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# BINDINGS
def read_bindings(path):
    bindings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 3 or words[1] not in ("net", "name", "pin", "place"):
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
        port, kind, target = words[:3]
        was = words[3] if len(words) > 3 else None
        if kind == "pin" and was is None:
            sys.exit(f"{path}:{number}: pin {target} names no net it was on")
        bindings.setdefault(port, []).append((kind, target, was))
    return bindings


def check_bindings(bindings, ports, final, final_pins):
    faults = []
    for port, direction in ports.items():
        if port not in bindings:
            faults.append(f"port {port} is not bound")
    for port, entries in bindings.items():
        if entries[0][0] == "place":
            continue
        if port not in ports:
            faults.append(f"{port} is no port of the patch")
            continue
        for kind, target, was in entries:
            if kind == "net":
                if ports[port] != "input":
                    faults.append(f"output {port} is bound to a net of the final netlist")
                elif target not in final_pins:
                    faults.append(f"net {target} of {port} is not in the final netlist")
            elif kind == "name":
                if target in final_pins:
                    faults.append(f"new net {target} of {port} is already in the final netlist")
            else:
                instance, pin = target.rsplit("/", 1)
                if instance not in final or pin not in final[instance][1]:
                    faults.append(f"pin {target} of {port} is not in the final netlist")
                elif final[instance][1][pin] != was:
                    faults.append(f"pin {target} is on {final[instance][1][pin]}, not on {was}")
    if faults:
        sys.exit("bindings: " + "; ".join(faults))


# SPARE ASSIGNMENT
def spare_cells(masters, prefix):
    spares = {}
    ties = {}
    pattern = re.compile(rf"^{prefix}_(\d+)_(\w+?)(?:_(\d+))?$")
    for name, master in masters.items():
        found = pattern.match(name)
        if not found:
            continue
        number, kind, _ = found.groups()
        if kind in ("tielow", "tiehigh"):
            ties[(number, kind[3:])] = name
        else:
            spares.setdefault(master, []).append((name, number, kind))
    return spares, ties


class Patch:
    """Gates of the mapped patch with the nets they share with the final netlist."""

    def __init__(self, mapped, ports, bindings, final_pins, places, spare_prefix):
        self.gates = {}
        self.constants = {}
        for name, (cell, pins) in mapped.items():
            if cell in TIE_PINS:
                pin, level = TIE_PINS[cell]
                self.constants[pins[pin]] = level
            else:
                self.gates[name] = (cell, pins)
        self.ports = ports
        self.bindings = bindings
        self.final_pins = final_pins
        self.places = places

        # Fixed points of each patch net: the cells already on it for an
        # input, and the pins it takes over for an output.
        self.fixed = {}
        self.existing = set()
        for port, entries in bindings.items():
            for kind, target, _ in entries:
                if kind == "net":
                    self.existing.add(port)
                    self.fixed[port] = [places[instance] for instance, _ in final_pins[target] if instance in places]
                elif kind == "pin":
                    self.fixed.setdefault(port, []).append(places[target.rsplit("/", 1)[0]])

    def gate_nets(self, gate):
        cell, pins = self.gates[gate]
        return [(pin, net) for pin, net in pins.items() if net]

    def net_cost(self, net, spots):
        """Estimated wire of a patch net: the patch pins' ways to an existing
        net, or the half perimeter of a new one."""
        points = [spots[gate] for gate in self.gates for pin, other in self.gate_nets(gate) if other == net]
        if net in self.existing:
            anchors = self.fixed.get(net) or points
            return sum(min(distance(point, anchor) for anchor in anchors) for point in points)
        return half_perimeter(points + self.fixed.get(net, []))

    def total(self, spots):
        nets = {net for gate in self.gates for _, net in self.gate_nets(gate)}
        return sum(self.net_cost(net, spots) for net in nets)

    def gate_estimate(self, gate, spots):
        """Wire that a gate brings: its output net, and its inputs' ways to
        existing nets."""
        cell, pins = self.gates[gate]
        length = 0.0
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                length += self.net_cost(net, spots)
            elif net in self.existing:
                anchors = self.fixed.get(net) or [spots[gate]]
                length += min(distance(spots[gate], anchor) for anchor in anchors)
        return length


def placed_gates(patch, bindings, masters):
    """Gates that the bindings put on a given spare: a patch register by its
    name, or the gate that drives a pin of it (REGISTER/PIN)."""
    fixed = {}
    for where, entries in bindings.items():
        for kind, spare, _ in entries:
            if kind != "place":
                continue
            if where in patch.gates:
                gate = where
            else:
                instance, pin = where.rsplit("/", 1)
                if instance not in patch.gates or pin not in patch.gates[instance][1]:
                    sys.exit(f"place: no patch pin {where}")
                net = patch.gates[instance][1][pin]
                drivers = [name for name, (cell, pins) in patch.gates.items()
                           if any(other == net and key in OUTPUT_PINS for key, other in pins.items())]
                if len(drivers) != 1:
                    sys.exit(f"place: {where} has no single patch driver")
                gate = drivers[0]
            if masters.get(spare) != patch.gates[gate][0]:
                sys.exit(f"place: {spare} is no free {patch.gates[gate][0]} for {gate}")
            fixed[gate] = spare
    return fixed


def assign(patch, spares, places, candidates_per_gate, fixed):
    """Nearest free spares, improved by moving single gates and swapping pairs
    until the estimated wire stops falling. Gates placed by the bindings stay."""
    anchor = {}
    for gate in patch.gates:
        points = [point for _, net in patch.gate_nets(gate) for point in patch.fixed.get(net, [])]
        if not points:
            points = [point for points in patch.fixed.values() for point in points]
        anchor[gate] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    options = {}
    for gate, (cell, _) in patch.gates.items():
        free = spares.get(cell, [])
        if not free:
            sys.exit(f"no spare {cell} for {gate}")
        ranked = sorted(free, key=lambda spare: distance(places[spare[0]], anchor[gate]))
        if gate in fixed:
            ranked = [spare for spare in free if spare[0] == fixed[gate]]
        else:
            ranked = [spare for spare in ranked if spare[0] not in fixed.values()]
        options[gate] = ranked[:candidates_per_gate]

    chosen = {}
    taken = set()
    for gate in sorted(patch.gates, key=lambda gate: (len(options[gate]) > 1, distance(places[options[gate][0][0]], anchor[gate]))):
        for spare in options[gate]:
            if spare[0] not in taken:
                chosen[gate] = spare
                taken.add(spare[0])
                break
        else:
            sys.exit(f"no free spare {patch.gates[gate][0]} near {gate} among {candidates_per_gate}")

    def spots_of(choice):
        return {gate: places[spare[0]] for gate, spare in choice.items()}

    best = patch.total(spots_of(chosen))
    improved = True
    while improved:
        improved = False
        for gate in patch.gates:
            for spare in options[gate]:
                if spare[0] in taken and chosen[gate] != spare:
                    continue
                trial = dict(chosen, **{gate: spare})
                cost = patch.total(spots_of(trial))
                if cost < best - 1e-6:
                    taken.discard(chosen[gate][0])
                    taken.add(spare[0])
                    chosen, best, improved = trial, cost, True
        for first, second in itertools.combinations(patch.gates, 2):
            if patch.gates[first][0] != patch.gates[second][0] or len(options[first]) == 1 or len(options[second]) == 1:
                continue
            trial = dict(chosen, **{first: chosen[second], second: chosen[first]})
            cost = patch.total(spots_of(trial))
            if cost < best - 1e-6:
                chosen, best, improved = trial, cost, True
    return chosen, best


# OUTPUT
def net_name(port_or_net, patch, bindings):
    """Name of a patch net in the layout."""
    if port_or_net in patch.ports and patch.ports[port_or_net] == "input":
        return bindings[port_or_net][0][1]
    for kind, target, _ in bindings.get(port_or_net, []):
        if kind == "name":
            return target
    return f"eco1_{port_or_net.strip('_')}"


def write_patch(args):
    final = read_netlist(args.netlist)
    final_pins = net_pins(final)
    mapped = read_netlist(args.mapped)
    ports = read_ports(args.mapped)
    bindings = read_bindings(args.bindings)
    check_bindings(bindings, ports, final, final_pins)

    sizes = read_sizes(args.lef)
    places, masters = read_places(args.def_file, sizes)
    spares, ties = spare_cells(masters, args.spare_prefix)
    patch = Patch(mapped, ports, bindings, final_pins, places, args.spare_prefix)
    chosen, total = assign(patch, spares, places, args.candidates, placed_gates(patch, bindings, masters))
    spots = {gate: places[spare[0]] for gate, spare in chosen.items()}

    # Constants come from the tie net of the nearest spare set.
    constant_nets = {}
    for net, level in patch.constants.items():
        users = patch.fixed.get(net, [])
        nearest = min((key for key in ties if key[1] == level),
                      key=lambda key: min(distance(places[ties[key]], point) for point in users))
        constant_nets[net] = f"{args.spare_prefix}_{nearest[0]}_{level}"

    def layout_net(net):
        if net in constant_nets:
            return constant_nets[net]
        return net_name(net, patch, bindings)

    # CONNECTIONS
    rows = []
    for gate, (cell, pins) in sorted(patch.gates.items()):
        spare = chosen[gate][0]
        for pin, net in sorted(pins.items()):
            rows.append((spare, pin, layout_net(net) if net else ""))
    for port, entries in sorted(bindings.items()):
        for kind, target, _ in entries:
            if kind == "pin":
                instance, pin = target.rsplit("/", 1)
                rows.append((instance, pin, layout_net(port)))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "connections.tsv", "w") as file:
        file.write("instance\tpin\tnet\n")
        for row in rows:
            file.write("\t".join(row) + "\n")

    # TABLE
    with open(out / "spares.tsv", "w") as file:
        file.write("gate\tspare\tset\ttype\tx_um\ty_um\testimated_um\trouted_um\n")
        for gate in sorted(patch.gates):
            spare, number, kind = chosen[gate]
            x, y = spots[gate]
            file.write(f"{gate}\t{spare}\t{number}\t{patch.gates[gate][0]}\t{x:.2f}\t{y:.2f}\t"
                       f"{patch.gate_estimate(gate, spots):.1f}\t\n")
    with open(out / "gates.tsv", "w") as file:
        file.write("gate\tspare\tpin\tpatch_net\tlayout_net\n")
        for gate, (cell, pins) in sorted(patch.gates.items()):
            for pin, net in sorted(pins.items()):
                file.write(f"{gate}\t{chosen[gate][0]}\t{pin}\t{net}\t{layout_net(net) if net else ''}\n")

    sets = sorted({chosen[gate][1] for gate in patch.gates})
    print(f"eco-patch: {len(patch.gates)} gates on spares of sets {', '.join(sets)}, "
          f"{len(constant_nets)} constants, estimated wire {total:.0f} um")
    for gate in sorted(patch.gates):
        spare, number, kind = chosen[gate]
        print(f"  {gate:28s} {spare:20s} {spots[gate][0]:8.1f} {spots[gate][1]:8.1f} "
              f"{patch.gate_estimate(gate, spots):7.1f} um")


def add_routed(args):
    """Routed wire of each gate's output net, and its inputs' share of the
    growth of the existing nets they joined."""
    wires = {}
    for line in Path(args.wires).read_text().splitlines()[1:]:
        net, before, after = line.split("\t")[:3]
        wires[net] = (float(before), float(after))
    gates = {}
    joined = {}
    for line in Path(args.gates).read_text().splitlines()[1:]:
        gate, spare, pin, patch_net, layout = line.split("\t")
        gates.setdefault(gate, []).append((pin, layout))
        if pin not in OUTPUT_PINS and layout:
            joined.setdefault(layout, 0)
            joined[layout] += 1
    lines = Path(args.table).read_text().splitlines()
    rows = [lines[0]]
    missing = []
    for line in lines[1:]:
        fields = line.split("\t")
        length = 0.0
        for pin, net in gates[fields[0]]:
            if net not in wires:
                missing.append(net)
                continue
            before, after = wires[net]
            if pin in OUTPUT_PINS and before == 0.0:
                length += after
            elif pin not in OUTPUT_PINS and before > 0.0:
                length += (after - before) / joined[net]
        fields[7] = f"{length:.1f}"
        rows.append("\t".join(fields))
    if missing:
        sys.exit(f"routed: no routed length of {', '.join(sorted(set(missing)))}")
    Path(args.out).write_text("\n".join(rows) + "\n")
    print(Path(args.out).read_text(), end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("patch")
    patch.add_argument("--mapped", required=True)
    patch.add_argument("--bindings", required=True)
    patch.add_argument("--netlist", required=True)
    patch.add_argument("--def", dest="def_file", required=True)
    patch.add_argument("--lef", nargs="+", required=True)
    patch.add_argument("--spare-prefix", default="spare")
    patch.add_argument("--candidates", type=int, default=6)
    patch.add_argument("--out", required=True)
    routed = commands.add_parser("routed")
    routed.add_argument("--table", required=True)
    routed.add_argument("--gates", required=True)
    routed.add_argument("--wires", required=True)
    routed.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "patch":
        write_patch(args)
    else:
        add_routed(args)


if __name__ == "__main__":
    main()
