#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests"))
from power_ratio import LIMIT_PCT, cell_power  # noqa: E402

PAD_RING = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
GROUPS = ["standard cells", "SRAMs", "pad ring", "receiver macro"]
PARTS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def group_of(cell, sram, macro):
    if cell == macro:
        return "receiver macro"
    if cell == sram:
        return "SRAMs"
    if cell.startswith(PAD_RING):
        return "pad ring"
    return "standard cells"


def read_run(folder, sram, macro):
    """Figures, power check and per-group sums (mW) of one power run."""
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    check = report["checks"]["power"]
    groups = {name: {"count": 0, **{part: 0.0 for part in PARTS}} for name in GROUPS}
    table = os.path.join(folder, "power", "instances.tsv")
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            group = groups[group_of(row["cell"], sram, macro)]
            group["count"] += 1
            for part in PARTS:
                group[part] += 1e3 * float(row[part])
    figures = report["figures"]

    # The table must add up to the run's own figures.
    sums = {
        "power_mw": sum(group["total_w"] for group in groups.values()),
        "macro_power_mw": groups["SRAMs"]["total_w"] + groups["receiver macro"]["total_w"],
        "pad_power_mw": groups["pad ring"]["total_w"],
    }
    for name, value in sums.items():
        if abs(value - figures[name]) > 1e-3 * max(1.0, abs(figures[name])):
            raise ValueError(f"{table} adds up to {value:.4f} mW of {name}, the run reports {figures[name]:.4f}")
    if groups["receiver macro"]["count"] != 1:
        raise ValueError(f"{table} holds {groups['receiver macro']['count']} instances of {macro}, not one")
    return report, check, groups


def item(check, name):
    for entry in check["items"]:
        if entry["name"] == name:
            return entry["text"]
    raise ValueError(f"the power check has no item {name}")


def main():
    parser = argparse.ArgumentParser(
        description="Chip power at full load and idle by group, from the two power runs.")
    parser.add_argument("--load", required=True, help="folder of the workload power run")
    parser.add_argument("--idle", required=True, help="folder of the idle power run")
    parser.add_argument("--sram", required=True, help="SRAM master")
    parser.add_argument("--macro", required=True, help="receiver macro master")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        load_report, load_check, load = read_run(args.load, args.sram, args.macro)
        idle_report, idle_check, idle = read_run(args.idle, args.sram, args.macro)
        load_cells, _ = cell_power(os.path.join(args.load, "report.json"))
        idle_cells, _ = cell_power(os.path.join(args.idle, "report.json"))
        conditions = re.search(r"mode (\S+), corner (\S+)$", item(load_check, "total"))
        if not conditions:
            raise ValueError("the power check's total names no mode and corner")
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"handoff power: FAIL, {error}")
        return 1
    mode, corner = conditions.groups()

    lines = [
        f"{args.top} power at {corner}, mode {mode}",
        "",
        "Source: sign-off's own power runs of make power-ratio, on the routed netlist with its extracted",
        "parasitics and the activity of the chip testbench run on that netlist without cell delays, read",
        "from their report.json and power/instances.tsv (the power of every instance). Nothing here is",
        "computed again.",
        "",
        f"{'group':<24}{'instances':>10}{'full load mW':>14}{'idle mW':>10}{'idle/load':>11}",
    ]
    for name in GROUPS:
        label = name + (" (estimate)" if name == "receiver macro" else "")
        full, rest = load[name]["total_w"], idle[name]["total_w"]
        lines.append(f"{label:<24}{load[name]['count']:>10}{full:>14.3f}{rest:>10.3f}{100.0 * rest / full:>10.1f}%")
    full = load_report["figures"]["power_mw"]
    rest = idle_report["figures"]["power_mw"]
    lines.append(f"{'total':<24}{'':>10}{full:>14.3f}{rest:>10.3f}{100.0 * rest / full:>10.1f}%")
    lines += [
        "",
        f"Idle standard-cell power is {100.0 * idle_cells / load_cells:.1f}% of full load "
        f"({idle_cells:.3f} mW against {load_cells:.3f} mW), against the limit of {LIMIT_PCT:.0f}%.",
        "",
        f"{'group, full load / idle':<24}{'internal mW':>14}{'switching mW':>14}{'leakage mW':>12}",
    ]
    for name in GROUPS:
        for label, groups in (("full load", load), ("idle", idle)):
            group = groups[name]
            lines.append(f"{name + ', ' + label:<24}{group['internal_w']:>14.3f}{group['switching_w']:>14.3f}"
                         f"{group['leakage_w']:>12.3f}")
    lines += [
        "",
        "The pad ring holds the pads with their fillers and corners.",
        f"The receiver macro ({args.macro}) is a black box, and its figure is an estimate: the leakage that",
        "our own views of it assume (8 mA from VDD), and the switching of the nets that its outputs drive.",
        "It stands until the analog team states the macro's power.",
        "",
    ]
    for label, folder, report, check in (("full load", args.load, load_report, load_check),
                                         ("idle", args.idle, idle_report, idle_check)):
        figures = report["figures"]
        lines.append(f"{label}: {folder}, {item(check, 'total')}, over {figures['workload_ns'] / 1e3:.1f} us, "
                     f"power check {check['status']}, annotated {item(check, 'annotated')}")
        lines += [f"  note: {note}" for note in check.get("notes", [])]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[7:14]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
