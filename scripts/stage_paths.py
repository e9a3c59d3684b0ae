import argparse
import re
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# UNITS
# First match wins, on the instance name of the endpoint, or of the
# startpoint where the endpoint is a port.
UNITS = [
    (r"u_lvds_rx/", "receiver macro"),
    (r"u_rx/u_lane\[", "lane receivers"),
    (r"u_rx/u_align/", "word align"),
    (r"u_rx/", "rx front"),
    (r"u_skew\[", "skew buffers"),
    (r"u_demod/u_nco/", "NCO"),
    (r"u_demod/u_mixer/", "mixer"),
    (r"u_demod/u_cic/", "CIC"),
    (r"u_demod/", "demod"),
    (r"u_resamp/u_dpll/", "DPLL"),
    (r"u_resamp/u_farrow/", "Farrow"),
    (r"u_resamp/u_framer/", "framer"),
    (r"u_regs/", "SPI and registers"),
    (r"(u_rst_sync/|soft_rst_q|u_\w+_rst_mux/)", "resets"),
    (r"u_slots/", "slot counter"),
]

PORT_UNITS = [
    (r"out_(data|strobe|clk)", "framer"),
    (r"spi_", "SPI and registers"),
    (r"(frame_clk|pll_lock)", "DPLL"),
    (r"rst_n", "resets"),
]

# CLASSES
# Registers that the RTL loads from a product, by unit and register name.
# Every other datapath register with a carry chain on its path counts as an
# adder or accumulator.
PRODUCT_REGISTERS = {
    "mixer": r"mixed",
    "NCO": r"phase$",
    "Farrow": r"(cubic_p|c1_h|h2|h1|y)$",
    "DPLL": r"scaled$",
}

CARRY_CELLS = re.compile(r"sg13g2_(xor2|xnor2|a21o|o21a|a21oi|o21ai)_")
LINE = re.compile(r"^\s*(?:\d+\.\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
EDGE_LINE = re.compile(r"^\s*-?\d+\.\d+\s+(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)", re.M)


def read_paths(report):
    """Split a full_clock_expanded report into one record a path."""
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        paths.append(parse_path(block, report))
    declared = text.count("Startpoint: ")
    if len(paths) != declared:
        sys.exit(f"stage-paths: FAIL, {report}: {declared} paths, {len(paths)} read")
    return paths


def parse_path(block, report):
    header = {}
    for key in ("Startpoint", "Endpoint"):
        match = re.search(rf"^{key}: (\S+)(?:\s*\(([^)]*)\))?(?:\n\s+\(([^)]*)\))?", block, re.M)
        if not match:
            sys.exit(f"stage-paths: FAIL, {report}: no {key} in a path")
        header[key] = (match.group(1), match.group(2) or match.group(3) or "")
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not slack:
        sys.exit(f"stage-paths: FAIL, {report}: no slack for {header['Endpoint'][0]}")

    # Launch section up to the data arrival, one pin a line.
    launch, _, capture = block.partition("data arrival time")
    points = []
    nets = {}
    for line in launch.splitlines():
        match = LINE.match(line)
        if match:
            delay, time, _, pin, cell = match.groups()
            points.append((float(delay), float(time), pin, cell))
            continue
        match = NET_LINE.match(line)
        if match and points:
            nets[points[-1][2]] = match.group(1)
    if not points:
        sys.exit(f"stage-paths: FAIL, {report}: no pins on the path to {header['Endpoint'][0]}")

    start, start_kind = header["Startpoint"]
    if "port" in start_kind:
        first = next(index for index, point in enumerate(points) if point[2] == start)
        clock_arrival = points[first][1] - points[first][0]
        data = points[first:]
    else:
        first = next(index for index, point in enumerate(points) if point[2].startswith(start + "/"))
        clock_arrival = points[first][1]
        data = points[first + 1:]

    # Skew is the capture clock's latency less the launch clock's, with the
    # reconvergence credit, so that a positive figure helps setup. Ports and
    # bounds that ignore latency have none.
    end, end_kind = header["Endpoint"]
    skew = None
    launch_edge = EDGE_LINE.search(launch)
    capture_edge = EDGE_LINE.search(capture)
    capture_pins = [LINE.match(line) for line in capture.splitlines()]
    capture_pins = [match for match in capture_pins if match]
    if ("port" not in start_kind and launch_edge and capture_edge and capture_pins
            and capture_pins[-1].group(4).startswith(end + "/")):
        launch_latency = clock_arrival - float(launch_edge.group(1))
        capture_latency = float(capture_pins[-1].group(2)) - float(capture_edge.group(1))
        credit = re.search(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism", capture, re.M)
        skew = capture_latency - launch_latency + (float(credit.group(1)) if credit else 0.0)

    cell_delay = 0.0
    wire_delay = 0.0
    instances = []
    previous = None
    for delay, _, pin, cell in data:
        instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
        if previous is None:
            cell_delay += delay
        elif instance == previous:
            cell_delay += delay
        else:
            wire_delay += delay
            instances.append((instance, cell))
        previous = instance

    inner = [item for item in instances if item[0] != end]
    if "port" in end_kind:
        inner = [item for item in inner if not item[1].startswith("sg13g2_IOPad")]
    cells = [cell for _, cell in inner]
    check = "setup"
    if "library recovery time" in capture:
        check = "recovery"
    elif "output external delay" in capture:
        check = "output"
    return {
        "start": start,
        "start_kind": start_kind,
        "end": end,
        "end_kind": end_kind,
        "end_pin": data[-1][2],
        "slack": float(slack.group(1)),
        "check": check,
        "data_delay": data[-1][1] - clock_arrival,
        "cell_delay": cell_delay,
        "wire_delay": wire_delay,
        "skew": skew,
        "depth": len(inner),
        "hold_buffers": sum(1 for name, _ in inner if name.startswith("hold")),
        "carry_cells": sum(1 for cell in cells if CARRY_CELLS.match(cell)),
        "start_cell": data[0][3],
        "nets": [nets[point[2]] for point in data if point[2] in nets],
    }


def unit_of(path):
    end = path["end"]
    if "port" in path["end_kind"]:
        for pattern, unit in PORT_UNITS:
            if re.match(pattern, end):
                return unit
        end = path["start"]
    for pattern, unit in UNITS:
        if re.match(pattern, end):
            return unit
    return "chip top"


def register_name(instance):
    """u_demod/u_mixer/mixed[3][7]$_DFF_PN0_ gives mixed."""
    leaf = instance.rsplit("/", 1)[-1]
    return re.sub(r"(\[\d+\])+$", "", leaf.split("$", 1)[0])


def class_of(path, unit):
    clocks = path["start_kind"] + " " + path["end_kind"]
    if path["check"] == "recovery":
        return "reset recovery"
    if "spi_sclk" in clocks:
        return "SPI crossing"
    if path["start"].startswith("scan_in"):
        return "scan input"
    if path["check"] == "output" and re.match(r"out_(data|strobe|clk)", path["end"]):
        return "output bus"
    if path["start"].startswith("u_lvds_rx") or "falling" in clocks:
        return "receiver capture"
    if path["start_cell"].startswith("RM_IHPSG13"):
        return "SRAM read"
    product = PRODUCT_REGISTERS.get(unit)
    if product and re.search(product, register_name(path["end"])):
        return "multiplier"
    if path["carry_cells"] >= 4:
        return "adder or accumulator"
    return "control"


# TABLES
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def share(part, whole):
    return f"{100.0 * part / whole:.0f}%" if whole > 0 else "-"


def skew_text(path):
    return "-" if path["skew"] is None else f"{path['skew']:+.3f}"


def short(name):
    return name.replace("$_DFF_PN0_", "").replace("$_DFFE_PN0P_", "").replace("$_DFF_PN1_", "")


def read_tsv(path):
    if not path.exists():
        sys.exit(f"stage-paths: FAIL, {path} is missing")
    lines = [line.split("\t") for line in path.read_text().splitlines() if line]
    return [dict(zip(lines[0], line)) for line in lines[1:]]


def summary_table(folder):
    rows = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for row in read_tsv(folder / f"summary_{mode}_{corner}.tsv"):
                rows.append([mode, corner, row["check"], f"{float(row['wns_ns']):+.3f}",
                             f"{float(row['tns_ns']):.3f}", row["failing_endpoints"]])
    return list_table(["mode", "corner", "check", "WNS (ns)", "TNS (ns)", "failing endpoints"], rows)


def clock_table(folder):
    rows = []
    for corner in ("slow", "fast"):
        path = folder / f"clock_{corner}.tsv"
        if path.exists():
            for row in read_tsv(path):
                rows.append([corner, row["insertion_ns"], row["skew_ns"]])
    if not rows:
        return ""
    return list_table(["corner", "insertion from CLK_OUT (ns)", "skew (ns)"], rows)


def path_rows(paths):
    rows = []
    for rank, path in enumerate(paths, 1):
        rows.append([
            rank, f"{path['slack']:+.3f}", path["unit"], path["class"], path["depth"], skew_text(path),
            f"{path['data_delay']:.2f}", share(path["cell_delay"], path["data_delay"]),
            share(path["wire_delay"], path["data_delay"]), share(path["wire_ff"], path["total_ff"]),
            path["hold_buffers"],
            f"``{short(path['start'])}``", f"``{short(path['end'])}``",
        ])
    return rows


def group_rows(paths, keys):
    groups = defaultdict(list)
    for path in paths:
        groups[tuple(path[key] for key in keys)].append(path)
    rows = []
    for key, members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        depths = [p["depth"] for p in members]
        cell = sum(p["cell_delay"] for p in members)
        data = sum(p["data_delay"] for p in members)
        wire = sum(p["wire_delay"] for p in members)
        wire_ff = sum(p["wire_ff"] for p in members)
        total_ff = sum(p["total_ff"] for p in members)
        rows.append(list(key) + [
            len(members), f"{worst['slack']:+.3f}", f"{sum(min(p['slack'], 0.0) for p in members):.3f}",
            f"{min(depths)} to {max(depths)} ({statistics.median(depths):g})",
            max(p["hold_buffers"] for p in members), share(cell, data), share(wire, data), share(wire_ff, total_ff), f"``{short(worst['end'])}``",
            skew_text(worst),
        ])
    return rows


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with local changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--slack-limit", type=float, required=True)
    parser.add_argument("--worst", type=int, default=30)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    by_end = {}
    for name in ("worst_func_slow.rpt", "near_func_slow.rpt"):
        report = args.folder / name
        if not report.exists():
            sys.exit(f"stage-paths: FAIL, {report} is missing")
        for path in read_paths(report):
            if path["end_pin"] not in by_end or path["slack"] < by_end[path["end_pin"]]["slack"]:
                by_end[path["end_pin"]] = path
    paths = sorted(by_end.values(), key=lambda p: p["slack"])
    if len(paths) < args.worst:
        sys.exit(f"stage-paths: FAIL, {len(paths)} paths read, {args.worst} asked for")
    loads = {row["net"]: (float(row["wire_ff"]), float(row["total_ff"]))
             for row in read_tsv(args.folder / "nets_func_slow.tsv")}
    for path in paths:
        path["unit"] = unit_of(path)
        path["class"] = class_of(path, path["unit"])
        missing = [net for net in path["nets"] if net not in loads]
        if missing:
            sys.exit(f"stage-paths: FAIL, net {missing[0]} of the path to {path['end_pin']} has no load")
        path["wire_ff"] = sum(loads[net][0] for net in path["nets"])
        path["total_ff"] = sum(loads[net][1] for net in path["nets"])
    failing = [p for p in paths if p["slack"] < 0.0]
    near = [p for p in paths if p["slack"] < args.slack_limit]

    clocks = "ideal clocks" if args.stage == "place" else "propagated clocks"
    text = [
        f".. Made by {args.command} at commit {commit()}, from {args.database}.",
        "",
        f"Timing of the {args.stage} database at {args.period} ns, {clocks}, each mode and corner in a session of its own.",
        "",
        summary_table(args.folder),
    ]
    clock = clock_table(args.folder)
    if clock:
        text += ["Clock tree of ``core_clk``, as the clock check reads it.", "", clock]
    path_header = ["rank", "slack (ns)", "unit", "class", "depth", "skew (ns)", "data path (ns)", "cell", "wire",
                   "wire load", "hold buffers", "startpoint", "endpoint"]
    group_header = ["endpoints", "worst slack (ns)", "TNS (ns)", "depth, median", "hold buffers, most", "cell",
                    "wire", "wire load",
                    "worst endpoint", "its skew (ns)"]
    text += [f"The {args.worst} worst setup endpoints, func, slow corner.", "",
             list_table(path_header, path_rows(paths[:args.worst])),
             f"The {args.worst} worst setup endpoints by unit and class.", "",
             list_table(["unit", "class"] + group_header, group_rows(paths[:args.worst], ["unit", "class"]))]
    if failing:
        text += ["Failing setup endpoints by unit and class, func, slow corner.", "",
                 list_table(["unit", "class"] + group_header, group_rows(failing, ["unit", "class"]))]
    text += [f"Setup endpoints under {args.slack_limit:g} ns of slack by class, func, slow corner.", "",
             list_table(["class"] + group_header, group_rows(near, ["class"])),
             f"Setup endpoints under {args.slack_limit:g} ns of slack by unit and class, func, slow corner.", "",
             list_table(["unit", "class"] + group_header, group_rows(near, ["unit", "class"]))]
    args.out.write_text("\n".join(text))

    worst = paths[0]
    print(f"stage-paths: {args.stage} at {args.period} ns, func slow: {len(failing)} failing endpoints, "
          f"worst {worst['slack']:+.3f} ns ({worst['class']}, {worst['unit']}), "
          f"{len(near)} under {args.slack_limit:g} ns; tables in {args.out}")


if __name__ == "__main__":
    main()
