#!/usr/bin/env python3
import argparse
import collections
import re

UNITS = [
    ("lane receiver", r"u_rx/"),
    ("skew buffers", r"u_skew\[\d\]/"),
    ("demodulator", r"u_demod/"),
    ("framer", r"u_resamp/u_framer/"),
    ("resampler", r"u_resamp/"),
    ("register file", r"u_regs/"),
    ("slot counter", r"u_slots/"),
]

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    counts = collections.Counter()
    pads = macros = 0
    for line in open(args.netlist):
        match = CELL.match(line)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master.startswith("sg13g2_IOPad"):
            pads += 1
            continue
        if not master.startswith("sg13g2_"):
            macros += 1
            continue
        unit = next((label for label, pattern in UNITS if re.match(pattern, name)), "chip top")
        counts[unit] += 1

    print(f"{'unit':16} {'cells':>8}")
    for label, _ in UNITS + [("chip top", "")]:
        print(f"{label:16} {counts[label]:8d}")
    print(f"{'total':16} {sum(counts.values()):8d}")
    print(f"pads {pads}, macros {macros}")


if __name__ == "__main__":
    main()
