Run r10: bond pads (not kept)
=============================

The GDS of r06 has no bond openings. The kit's pad cells end in a 70 x 3 um
TopMetal2 strip at their outer edge and carry no passivation opening, and
the floorplan keeps a 70 um band for bond pads between the pads and the seal
ring (Caramel-RX plan, section Floorplan). We tried two ways of adding the
platform's ``bondpad_70x70`` and kept neither.

In the database. One bond pad on each of the 82 pads, placed by the layout
tool's bond-pad command (scratch change on ``7d14b8e``). Its pin joins the
pad's net, so extraction counted the bond pad's whole metal stack into every
port net, about 1.6 pF at the slow corner, where the net had no parasitics
before. Input paths from ``frame_clk`` and the scan inputs, driven by the
board driver through that load, missed setup by up to 1.68 ns::

   *D_NET *1477 1.63955
   *I *73638:pad I *D bondpad_70x70
   STAGE final: slow: setup WNS -1.679 ns, TNS -7.018 ns

That load is the package side of the pad and belongs with the board load of
the port budgets, not with the core's nets.

In the GDS alone (commit ``e1bf69e``). A script copied the bond pad's shapes
flat into the top cell, centred on each pad's outer edge, before the fill,
and the database and its timing stayed those of r09. On that GDS the kit's
main decks found nothing but Pad.fR after the Metal1 fix (run r11), and
sign-off's full run r13 counted those 1,166 Pad.fR markers (exit metal under
7 um where each bond pad meets its pad cell) as DRC failures. LVS of that GDS
was not completed.
Sign-off notes and leaves out those markers only for the kit's bond pad
cell, which flat shapes are not. Commit ``ffa25cf`` took the bond pads out
again.

.. list-table::
   :header-rows: 1

   * - figure
     - in the database
     - flat in the GDS
   * - bond pads
     - 82
     - 82, 70 um square, passivation opening 65.7 um
   * - port net load added at the slow corner
     - about 1.6 pF
     - none
   * - final setup slack, slow
     - -1.679 ns
     - +0.561 ns (flow, r09 database)
   * - sign-off DRC
     - not run
     - 6 rules, 1,166 Pad.fR markers

The chip abstract of the hand-off puts each port's pin on its pads' outer
TopMetal2 strip, where a bond pad joins. Bond pads stay open for packaging:
the next try is the kit's bond pad as a cell in the database with its pin
left off the port net, so that extraction does not count it.

Not checked: bond-wire geometry, and the capacitance of the bond pad itself.
