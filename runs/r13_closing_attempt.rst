Run r13: first closing run (stopped)
====================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``1bce3e0`` with
an empty build folder. The flow rebuilt the layout of r09 with the Metal1
blockage of r11 and the bond pads drawn in the GDS (r10). Of the sign-off
checks, 25 passed before the run was stopped during LVS, and three failed::

   FAIL  gatesim      23 of 24 items passed
         fail final/test=idle: fails from seed3: ERROR out_clk rose 1 times with every channel off
   FAIL  drc          3 of 9 items passed
         fail rule/Pad.fR_M2: 726 of '6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um'
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Causes and what followed:

* gatesim. On the routed netlist from random start state 3, ``out_clk``
  rose once at time 0, with ``rst_n`` already low, before the reset reached
  the divider flop (a debug build of the same bench printed
  ``[0] out_clk rise, rst_n=0``). The bench counted that rise in the idle
  run. It now counts rises from the sixth cycle in chip reset and requires
  ``out_clk`` low there (``f875843``).
* drc. The flat bond pads are not the kit's bond pad cell, whose Pad.fR
  markers sign-off leaves out, so all 1,166 counted. The bond pads were
  taken out of the GDS again (``ffa25cf``, run r10).
* mutants. The RTL change of r09 gave a new draw, and 25 of 30 are caught.
  The five survivors and why the ports do not show them stand in
  ``signoff/pending`` (``1ca1ec2``). Survivor 24 behaves as the design does;
  13 and 17 still want a bench run that observes them.

The project's own checks were not reached in this run, and it recorded no
figures.
