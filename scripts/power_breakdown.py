#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import sys

RUNS = ("workload", "idle")
FIGURES = ("power_mw", "leakage_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PAD_RING = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
TOLERANCE = 1e-4

# Units by hierarchical name, first match wins. Clock cells outside every unit
# form the clock tree, and standard cells left over are the rest.
UNITS = [(f"lane receiver {lane}", rf"u_rx/u_(lane|capture_rst)\[{lane}\]/") for lane in range(8)]
UNITS += [
    ("frame lane", r"u_rx/u_(lane|capture_rst)\[8\]/"),
    ("word aligner", r"u_rx/"),
    ("skew buffers", r"u_skew\[\d\]/"),
    ("NCO and mixer", r"u_demod/u_(nco|mixer)/"),
    ("CIC", r"u_demod/"),
    ("DPLL", r"u_resamp/u_dpll/"),
    ("framer", r"u_resamp/u_framer/"),
    ("Farrow and history", r"u_resamp/"),
    ("registers (SPI)", r"u_regs/"),
]
CLOCK_TREE = "clock tree"
REST = "rest"
CLASSES = [
    "clock network",
    "register clock pins",
    "register internal and switching",
    "combinational internal and switching",
    "leakage",
]


class ReportError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None
    # Internal power can be slightly negative where Liberty's tables say so.
    if value != value or abs(value) == float("inf"):
        raise ReportError(f"{where}: '{text}' is not a power")
    return value


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: {error}") from None
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ReportError(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    instances = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = tuple(next(reader, ()))
        if header != COLUMNS:
            missing = [name for name in COLUMNS if name not in header]
            raise ReportError(f"{path}: the header is not {' '.join(COLUMNS)}"
                              + (f" (no column {', '.join(missing)})" if missing else ""))
        for line, row in enumerate(reader, 2):
            where = f"{path}:{line}"
            if len(row) != len(COLUMNS):
                raise ReportError(f"{where}: {len(row)} fields where {len(COLUMNS)} are expected")
            internal, switching, leakage, total = (number(text, where) for text in row[2:])
            if abs(internal + switching + leakage - total) > TOLERANCE * max(abs(total), 1e-9):
                raise ReportError(f"{where}: the parts do not add up to the total")
            instances[row[0]] = {"cell": row[1], "internal": internal, "switching": switching, "leakage": leakage}
    if not instances:
        raise ReportError(f"{path} lists no instance")
    return instances


def read_classes(path, folder, instances):
    """Clock cells, with the register-pin share of their switching, and registers, with their clock-pin internal power."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing; make power-breakdown writes it from the run's inputs")
    fields = {}
    clock_cells = {}
    registers = {}
    with open(path) as handle:
        for line, text in enumerate(handle, 1):
            row = text.rstrip("\n").split("\t")
            where = f"{path}:{line}"
            if row[0] in ("CLOCK", "REGISTER") and len(row) == 3:
                if row[1] not in instances or kind_of(instances[row[1]]["cell"]) != "cell":
                    raise ReportError(f"{where}: {row[1]} is no standard cell of the run's instance table")
                (clock_cells if row[0] == "CLOCK" else registers)[row[1]] = number(row[2], where)
            elif row[0] in ("SOURCE", "TOTAL_W", "CLOCK_ROOTS", "CLOCK_NETS", "UNREACHED") and len(row) == 2:
                fields[row[0]] = row[1]
            else:
                raise ReportError(f"{where}: cannot read '{text.rstrip()}'")
    missing = [name for name in ("SOURCE", "TOTAL_W", "CLOCK_NETS", "UNREACHED") if name not in fields]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} line")
    if not clock_cells or not registers:
        raise ReportError(f"{path}: no clock cell or no register")
    table_total = sum(sum(row[part] for part in ("internal", "switching", "leakage")) for row in instances.values())
    own_total = number(fields["TOTAL_W"], path)
    if abs(own_total - table_total) > TOLERANCE * table_total:
        raise ReportError(f"{path}: its session sums {own_total * 1e3:.4f} mW where {folder} sums "
                          f"{table_total * 1e3:.4f} mW, so it was made from other inputs")
    return clock_cells, registers, int(fields["UNREACHED"])


def read_port_activity(folder):
    """Toggle density (per second) of each port, from the run's activity script."""
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\(([^.()]+)\)" \{(\S+) (\S+)\}$')
    ports = {}
    with open(path) as handle:
        for text in handle:
            match = pattern.match(text.rstrip("\n"))
            if match and "/" not in match[1]:
                ports[match[1].replace("\\", "")] = number(match[2], path)
    if not ports:
        raise ReportError(f"{path} sets no port activity")
    return ports


def kind_of(cell):
    if cell.startswith(PAD_RING):
        return "pad"
    if not cell.startswith("sg13g2_"):
        return "macro"
    return "cell"


def unit_of(name, clock_cells):
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return CLOCK_TREE if name in clock_cells else REST


def check_sum(what, found, figure, path):
    if abs(found - figure) > max(TOLERANCE * figure, 1e-6):
        raise ReportError(f"{path}: {what} adds up to {found:.4f} mW in the instance table, "
                          f"and the report says {figure:.4f} mW")


def analyse(folder, classes_path):
    figures = read_figures(folder)
    instances = read_instances(folder)
    if not any(row["cell"].startswith("sg13g2_IOPad") for row in instances.values()):
        raise ReportError(f"{os.path.join(folder, 'power', 'instances.tsv')}: no pad instance")
    clock_cells, registers, unreached = read_classes(classes_path, folder, instances)
    ports = read_port_activity(folder)
    report = os.path.join(folder, "report.json")

    milliwatts = {name: {part: 1e3 * row[part] for part in ("internal", "switching", "leakage")}
                  for name, row in instances.items()}
    for row in milliwatts.values():
        row["total"] = row["internal"] + row["switching"] + row["leakage"]
    kinds = {name: kind_of(row["cell"]) for name, row in instances.items()}
    pads = [name for name, kind in kinds.items() if kind == "pad"]

    check_sum("the chip", sum(row["total"] for row in milliwatts.values()), figures["power_mw"], report)
    check_sum("leakage", sum(row["leakage"] for row in milliwatts.values()), figures["leakage_power_mw"], report)
    check_sum("the pad ring", sum(milliwatts[name]["total"] for name in pads), figures["pad_power_mw"], report)
    check_sum("the macros", sum(row["total"] for name, row in milliwatts.items() if kinds[name] == "macro"),
              figures["macro_power_mw"], report)

    # UNITS
    units = {label: {"cells": 0, "registers": 0, "clock_pins": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
             for label in [label for label, _ in UNITS] + [CLOCK_TREE, REST]}
    for name, row in milliwatts.items():
        if kinds[name] != "cell":
            continue
        unit = units[unit_of(name, clock_cells)]
        unit["cells"] += 1
        if name in registers:
            unit["registers"] += 1
            unit["clock_pins"] += 1e3 * registers[name]
        for part in ("internal", "switching", "leakage", "total"):
            unit[part] += row[part]
    rest = {}
    for name, row in milliwatts.items():
        if kinds[name] == "cell" and unit_of(name, clock_cells) == REST:
            match = re.match(r"(u_[a-z_]+|[A-Za-z]+)", name)
            group = rest.setdefault(match[1] if match else "unnamed", {"cells": 0, "total": 0.0})
            group["cells"] += 1
            group["total"] += row["total"]
    empty = [label for label, unit in units.items() if unit["cells"] == 0]
    if empty:
        raise ReportError(f"{folder}: no instance maps to {', '.join(empty)}")

    # CLASSES
    cell_names = [name for name, kind in kinds.items() if kind == "cell"]
    active = {name: milliwatts[name]["internal"] + milliwatts[name]["switching"] for name in cell_names}
    pin_switching = 1e3 * sum(clock_cells.values())
    pin_internal = 1e3 * sum(registers.values())
    register_internal = sum(milliwatts[name]["internal"] for name in registers)
    if pin_internal > register_internal * (1.0 + TOLERANCE):
        raise ReportError(f"{classes_path}: clock-pin internal power {pin_internal:.4f} mW exceeds the registers' "
                          f"internal power {register_internal:.4f} mW")
    classes = {
        "clock network": sum(active[name] for name in clock_cells) - pin_switching,
        "register clock pins": pin_internal + pin_switching,
        "register internal and switching": sum(active[name] for name in registers) - pin_internal,
        "combinational internal and switching": sum(active[name] for name in cell_names
                                                    if name not in clock_cells and name not in registers),
        "leakage": sum(milliwatts[name]["leakage"] for name in cell_names),
    }
    cells_total = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    check_sum("the standard cells", sum(classes.values()), cells_total, report)

    # PAD RING
    pad_rows = []
    for name in pads:
        port = name[len("u_pad_"):] if name.startswith("u_pad_") else None
        density = ports.get(port) if port else None
        pad_rows.append((name, instances[name]["cell"], milliwatts[name], density))

    return {
        "figures": figures,
        "units": units,
        "rest": rest,
        "classes": classes,
        "cells_total": cells_total,
        "pads": pad_rows,
        "macros": sum(row["total"] for name, row in milliwatts.items() if kinds[name] == "macro"),
        "clock_cells": len(clock_cells),
        "registers": len(registers),
        "unreached": unreached,
    }


def percent(part, whole):
    return f"{100.0 * part / whole:5.1f}"


def print_tables(result):
    full, idle = result["workload"], result["idle"]

    print("Standard-cell power by unit (mW)")
    print("(registers, and the internal power of their clock pins, are part of the unit's cells and internal power)")
    print(f"{'unit':22} {'cells':>7} {'regs':>5} {'clock pins':>10} {'internal':>9} {'switching':>9} {'leakage':>8} {'full':>8} {'%':>5} {'idle':>8} {'%':>5}")
    for label, unit in full["units"].items():
        idle_unit = idle["units"][label]
        print(f"{label:22} {unit['cells']:7d} {unit['registers']:5d} {unit['clock_pins']:10.3f} {unit['internal']:9.3f} {unit['switching']:9.3f} {unit['leakage']:8.3f} "
              f"{unit['total']:8.3f} {percent(unit['total'], full['cells_total'])} "
              f"{idle_unit['total']:8.3f} {percent(idle_unit['total'], idle['cells_total'])}")
    print(f"{'standard cells':22} {sum(unit['cells'] for unit in full['units'].values()):7d} {'':5} {'':10} {'':9} {'':9} {'':8} "
          f"{full['cells_total']:8.3f} {'':5} {idle['cells_total']:8.3f}")
    print(f"{'macros':22} {'':7} {'':5} {'':10} {'':9} {'':9} {'':8} {full['macros']:8.3f} {'':5} {idle['macros']:8.3f}")
    print(f"{'pad ring':22} {'':7} {'':5} {'':10} {'':9} {'':9} {'':8} {full['figures']['pad_power_mw']:8.3f} {'':5} "
          f"{idle['figures']['pad_power_mw']:8.3f}")
    print(f"{'chip':22} {'':7} {'':5} {'':10} {'':9} {'':9} {'':8} {full['figures']['power_mw']:8.3f} {'':5} "
          f"{idle['figures']['power_mw']:8.3f}")
    print(f"idle standard-cell power is {percent(idle['cells_total'], full['cells_total']).strip()}% of full load")
    print()

    print("The rest by name (mW, groups above 1% of the rest at full load or idle)")
    print(f"{'name':22} {'cells':>7} {'full':>8} {'idle':>8}")
    for name, group in sorted(full["rest"].items(), key=lambda item: -item[1]["total"]):
        idle_total = idle["rest"].get(name, {"total": 0.0})["total"]
        if group["total"] >= 0.01 * full["units"][REST]["total"] or idle_total >= 0.01 * idle["units"][REST]["total"]:
            print(f"{name:22} {group['cells']:7d} {group['total']:8.3f} {idle_total:8.3f}")
    print()

    print("Standard-cell power by class (mW)")
    print(f"{'class':38} {'full':>8} {'%':>5} {'idle':>8} {'%':>5}")
    for label in CLASSES:
        print(f"{label:38} {full['classes'][label]:8.3f} {percent(full['classes'][label], full['cells_total'])} "
              f"{idle['classes'][label]:8.3f} {percent(idle['classes'][label], idle['cells_total'])}")
    print(f"{'standard cells':38} {full['cells_total']:8.3f} {'':5} {idle['cells_total']:8.3f}")
    print(f"clock cells {full['clock_cells']}, registers {full['registers']}, "
          f"registers off the clock network {full['unreached']} (workload) and {idle['unreached']} (idle)")
    print()

    print("Pad ring (mW)")
    groups = {}
    for run, result_run in (("full", full), ("idle", idle)):
        for name, cell, row, _ in result_run["pads"]:
            group = groups.setdefault(cell, {"count": 0, "full": 0.0, "idle": 0.0})
            group[run] += row["total"]
            group["count"] += run == "full"
    print(f"{'pad cell':22} {'count':>5} {'full':>8} {'idle':>8}")
    for cell, group in sorted(groups.items(), key=lambda item: -item[1]["full"]):
        print(f"{cell:22} {group['count']:5d} {group['full']:8.3f} {group['idle']:8.3f}")
    print(f"{'pad ring':22} {'':5} {full['figures']['pad_power_mw']:8.3f} {idle['figures']['pad_power_mw']:8.3f}")
    print()

    print("Pads that draw idle power (mW; toggle rate of the port in MHz)")
    print(f"{'pad':22} {'cell':20} {'idle':>8} {'switching':>9} {'full':>8} {'idle MHz':>9} {'full MHz':>9}")
    full_rows = {name: (row, density) for name, _, row, density in full["pads"]}
    ranked = sorted(idle["pads"], key=lambda pad: -pad[2]["total"])
    shown = [pad for pad in ranked if pad[2]["total"] >= 0.01 * ranked[0][2]["total"]][:12]
    for name, cell, row, density in shown:
        full_row, full_density = full_rows[name]
        rate = "-" if density is None else f"{density / 2e6:9.3f}"
        full_rate = "-" if full_density is None else f"{full_density / 2e6:9.3f}"
        print(f"{name:22} {cell:20} {row['total']:8.3f} {row['switching']:9.3f} {full_row['total']:8.3f} "
              f"{rate:>9} {full_rate:>9}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="folder with the workload and idle sign-off power runs")
    parser.add_argument("--classes", help="folder with workload.tsv and idle.tsv from scripts/power_classes.tcl "
                                          "(default: the power folder's classes/)")
    args = parser.parse_args()
    classes = args.classes or os.path.join(args.power, "classes")

    result = {}
    try:
        for run in RUNS:
            result[run] = analyse(os.path.join(args.power, run), os.path.join(classes, f"{run}.tsv"))
    except (OSError, ReportError) as error:
        print(f"power-breakdown: FAIL, {error}")
        return 1
    print_tables(result)
    print("power-breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
