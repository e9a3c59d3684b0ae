#!/usr/bin/env python3
import argparse
import re

# The kit's analog pad has two inout pins, and pad drives itself through a
# 1000 ns arc. The mapper stops on that arc (MAP-001), the reference writer
# refuses the pin, and an inout cell pin keeps synthesis from writing the stage
# sums that guide the equivalence checker (FLOW-008). The pad is a plain wire
# into the receiver macro's inputs, so in every copy pad is an input and padres
# an output with no function.
#
# The checker takes cells marked as pads for boxes, so that the test mode
# would be free behind its input pad: its copy drops the marks. Synthesis keeps
# them, since they bound its port timing.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--keep-marks", action="store_true")
args = parser.parse_args()

text = open(args.source).read()
if not args.keep_marks:
    text = re.sub(r"\n\s*(pad_cell|is_pad) : true;", "", text)

start = text.index("cell (sg13g2_IOPadAnalog)")
end = text.find("\n  cell (", start)
end = len(text) if end < 0 else end
cell = text[start:end]
cell, pads = re.subn(r"pin \(pad\) \{.*?\n        \}\n",
                     "pin (pad) {\n            direction : input;\n            capacitance : 1.0;\n        }\n",
                     cell, count=1, flags=re.S)
cell, padres = re.subn(r"(pin \(padres\) \{\s*direction : )inout;", r"\1output;", cell, count=1)
if pads != 1 or padres != 1 or "inout" in cell:
    raise SystemExit(f"{args.source}: sg13g2_IOPadAnalog has other pins than pad and padres, both inout")

open(args.target, "w").write(text[:start] + cell + text[end:])
