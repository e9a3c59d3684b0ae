#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

CHAINS = 4
FLOP = re.compile(r"sg13g2_s?df\w*")


def read_report(path):
    chains = {chain: [] for chain in range(CHAINS)}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["chain", "position", "instance"]:
        sys.exit(f"chains: {path} has no chain table")
    for line in lines[1:]:
        chain, position, instance, master, clock, edge = line.split("\t")
        chains[int(chain)].append((int(position), instance, master, edge))
    for chain, members in chains.items():
        if [position for position, *_ in members] != list(range(len(members))):
            sys.exit(f"chains: chain {chain} positions are not 0 to {len(members) - 1}")
    return chains


def net_name(text):
    return text.strip().lstrip("\\").strip()


# Instances with their masters and pin connections, names without escapes
def netlist_cells(path):
    cells = {}
    pins = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(Path(path).read_text()):
        cells[name] = master
        pins[name] = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
    return cells, pins


def tied_low_nets(cells, pins):
    nets = {"1'b0"}
    for name, master in cells.items():
        if master.startswith("sg13g2_tielo") and pins[name].get("L_LO"):
            nets.add(pins[name]["L_LO"])
    return nets


# The link into the flop halfway along the chain is taken off its scan data
# pin, as a bad netlist that the bench must reject.
def cut_link(netlist, members, out):
    flops = [instance for _, instance, master, _ in members if FLOP.fullmatch(master)]
    victim = flops[len(flops) // 2]
    text = Path(netlist).read_text()
    start = re.search(r"^\s*sg13g2_\w+\s+\\?" + re.escape(victim) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"chains: {victim} is not in {netlist}")
    end = text.index(";", start.end())
    cell = text[start.start():end]
    cut = re.sub(r"\.SCD\((.*?)\)(,?)", r".SCD()\2", cell, count=1, flags=re.S)
    if cut == cell:
        sys.exit(f"chains: {victim} has no scan data pin")
    Path(out).write_text(text[:start.start()] + cut + text[end:])
    return victim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="chain table of the stitching stage")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="plusargs of the bench")
    parser.add_argument("--cut-chain", type=int)
    parser.add_argument("--cut-netlist")
    parser.add_argument("--spares", help="name pattern of the unused spare flops, off the chains with their clock tied low")
    args = parser.parse_args()

    for path in (args.report, args.netlist):
        if not Path(path).is_file():
            sys.exit(f"chains: {path} is missing")
    chains = read_report(args.report)
    cells, pins = netlist_cells(args.netlist)
    tied = tied_low_nets(cells, pins)

    # Every flop of the netlist must be on exactly one chain.
    faults = []
    seen = set()
    lengths = []
    for chain, members in chains.items():
        # A falling-edge flop right after a rising-edge one takes its bit half a
        # period later, in the same cycle, so each such pair costs one cycle.
        length = 0
        previous_edge = None
        for position, instance, master, edge in members:
            if FLOP.fullmatch(master):
                if previous_edge == "rise" and edge == "fall":
                    length -= 1
                previous_edge = edge
            if cells.get(instance) != master:
                faults.append(f"chain {chain} position {position}: {instance} ({master}) is not in the netlist")
            if instance in seen:
                faults.append(f"{instance} is on two chains")
            seen.add(instance)
            if FLOP.fullmatch(master):
                length += 1
            elif edge != "low":
                faults.append(f"chain {chain} position {position}: {master} is neither flop nor lockup latch")
        lengths.append(length)
    # An unused spare flop is clocked by its set's tie-low cell. One that runs
    # on a clock is a functional flop off the chains.
    spares = sorted(name for name in cells if args.spares and fnmatch.fnmatchcase(name, args.spares))
    for name in spares:
        if name in seen:
            faults.append(f"spare {name} is on a chain")
        elif FLOP.fullmatch(cells[name]) and pins[name].get("CLK") not in tied:
            faults.append(f"spare flop {name} is clocked by {pins[name].get('CLK') or 'nothing'}, not tied low")
    off_chain = sorted(name for name, master in cells.items()
                       if FLOP.fullmatch(master) and name not in seen and name not in spares)
    if off_chain:
        faults.append(f"{len(off_chain)} flops on no chain, such as {', '.join(off_chain[:3])}")
    if faults or 0 in lengths:
        sys.exit("chains: " + "\nchains: ".join(faults or ["a chain is empty"]))

    Path(args.out).write_text(" ".join(f"+chain{chain}={length}" for chain, length in enumerate(lengths)) + "\n")
    print("chains: " + ", ".join(f"chain {chain} shifts in {length} cycles" for chain, length in enumerate(lengths)))
    spare_flops = sum(1 for name in spares if FLOP.fullmatch(cells[name]))
    print(f"chains: {spare_flops} spare flops off the chains, each clock tied low")

    if args.cut_chain is not None:
        victim = cut_link(args.netlist, chains[args.cut_chain], args.cut_netlist)
        print(f"chains: cut the scan data of {victim} on chain {args.cut_chain} in {args.cut_netlist}")


if __name__ == "__main__":
    main()
