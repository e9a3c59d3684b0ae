#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Yosys writes no model of a cell whose state is a statetable, as the clock
# gate's is.
CLOCK_GATE = """module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# The analog pad's function reads its own pin, a loop that Verilator refuses.
# Nothing in test mode passes through the pad.
ANALOG_PAD = """module sg13g2_IOPadAnalog (pad, padres);
  inout pad;
  inout padres;
endmodule
"""

OWN_MODELS = {"sg13g2_slgcp_1": CLOCK_GATE, "sg13g2_IOPadAnalog": ANALOG_PAD}


def used_masters(netlist):
    text = Path(netlist).read_text()
    body = text.split(";", 1)[1]
    names = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?[^\s(]+\s*\(", body, re.M))
    return names - {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def modules(text):
    found = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", text, re.M | re.S):
        found[match.group(1)] = match.group(0) + "\n"
    return found


def yosys(commands):
    result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cells: yosys failed\n{result.stderr}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[], help="cell Liberty with functions")
    parser.add_argument("--macro", action="append", default=[], help="macro Liberty, pins only")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist] + args.lib + args.macro:
        if not Path(path).is_file():
            sys.exit(f"cells: {path} is missing")

    with tempfile.TemporaryDirectory() as work:
        functional = Path(work) / "functional.v"
        boxes = Path(work) / "boxes.v"
        reads = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib};" for lib in args.lib)
        yosys(f"{reads} write_verilog -noattr {functional}")
        macros = " ".join(f"read_liberty -lib {lib};" for lib in args.macro)
        yosys(f"{macros} write_verilog -noattr -blackboxes {boxes}")
        library = modules(functional.read_text())
        library.update(modules(boxes.read_text()))

    # Macros stay empty, because no scan path passes through them.
    library.update(OWN_MODELS)
    wanted = used_masters(args.netlist)
    missing = []
    text = []
    for name in sorted(wanted):
        if name in library:
            text.append(library[name])
        elif re.fullmatch(r"sg13g2_(Corner|Filler\d+)", name):
            text.append(f"module {name} ();\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        sys.exit(f"cells: no model for {', '.join(missing)}")

    Path(args.out).write_text("\n".join(text))
    print(f"cells: {len(wanted)} cell types written to {args.out}")


if __name__ == "__main__":
    main()
