#!/usr/bin/env python3
import re
import sys

# The equivalence checker takes cells marked as pads for boxes, so that the
# test mode would be free behind its input pad: the copy drops the marks.
# The reference writer refuses the analog pad, whose inout pad pin drives
# itself, so in the copy pad is an input and padres an output with no function.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text = re.sub(r"\n\s*(pad_cell|is_pad) : true;", "", text)
start = text.index("cell (sg13g2_IOPadAnalog)")
end = text.find("\n  cell (", start)
end = len(text) if end < 0 else end
cell = text[start:end]
cell = re.sub(r"pin \(pad\) \{.*?\n        \}\n", "pin (pad) {\n            direction : input;\n            capacitance : 1.0;\n        }\n",
              cell, count=1, flags=re.S)
cell = re.sub(r"(pin \(padres\) \{\s*direction : )inout;", r"\1output;", cell, count=1)
open(target, "w").write(text[:start] + cell + text[end:])
