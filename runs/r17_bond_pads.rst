Run r17: bond pads in the database
==================================

Release 1.0 has no bond pads, so its die could not be bonded (run r10). This
layout places the platform's ``bondpad_70x70`` on each of the 82 pads, in the
70 um band between the pad ring and the seal ring, abutting the pad's outer
edge, with its pin on the pad's net (the port's net, or the supply of a
supply pad). The GDS merge takes the bond pad's own GDS, so sign-off sees the
kit's bond pad cell.

Where the 1.6 pF came from
--------------------------

Run r10 saw the flow's extraction put about 1.6 pF on every port net once the
bond pads were in the database, and the frame clock and scan inputs missed
their one-period bound by 1.68 ns. We read the same net (``frame_clk``) from
each extraction of the r10 database and worked the bond pad's capacitance by
hand from its GDS and the kit's extraction rules::

   *D_NET *1444 1.64053          flow's extraction, Liberty loaded
   1 frame_clk 0.304089          port pin on the pad's Metal5 strip
   2 *73603:pad 0.727969         bond pad pin, six 70 um plates
   3 *54570:pad 0.603582         pad pin

.. list-table::
   :header-rows: 1

   * - source
     - ``frame_clk`` net, nominal
   * - flow's extraction with the libraries loaded (as the flow runs it)
     - 1.641 pF
   * - the same extraction of the same database, no libraries loaded
     - 0.019 pF
   * - the flow's extraction without bond pads (release 1.0)
     - 0.021 pF
   * - sign-off's extraction, with or without bond pads
     - no entry: the port nets have no wires
   * - by hand: Metal2 plate over the substrate, 4,900 um2 and 280 um
     - 98.8 fF (106.5 fF at the maximum corner)
   * - by hand: edges of the five plates above it
     - 43.8 fF (47.6 fF at the maximum corner)

The bond pad's lowest plate is Metal2; its GDS has no Metal1 and no Via1.
The plates above are on the same net and shielded from the substrate by it,
so only their edges add, and the bond pad loads its net with about 0.15 pF.
The layout tool's extraction counts the pin shapes of the pad and of the bond
pad on every layer as plates over the substrate, eleven times that figure.
It is a fault of that model, not a load of the chip. Sign-off's extraction
errs the other way: it writes nothing for a net without wires, so the real
0.15 pF is missing from its timing.

Fix
---

* The flow drops the wireless port nets from its parasitics, as sign-off's
  extraction does (``flow/common.tcl``).
* Both modes put the bond pad's load on every digital port: 0.2 pF, on top of
  the 10 pF board load on the outputs and after the board driver on the
  inputs. ``make bond-pad-load`` works the 0.154 pF from the bond pad's GDS
  and the kit's rules at their maximum corner and fails when a mode takes
  less (its bad case takes 0.05 pF). With the load in the constraints,
  sign-off times it, and no pending row is needed for its extraction.
* No bound changed: the port paths meet their one-period bounds with the
  real load.

.. list-table::
   :header-rows: 1

   * - figure
     - run r10 (flow's load)
     - this run
   * - port net load, slow corner
     - 1.84 pF (1.64 pF scaled)
     - 0.2 pF from the constraints, plus the pad pin
   * - final setup slack, slow (flow)
     - -1.679 ns
     - +0.598 ns
   * - ``frame_clk`` to its synchroniser (sign-off, slow)
     - not run
     - +1.473 ns against 8.33 ns
   * - worst ``scan_in`` bound in ``func`` (sign-off, slow)
     - not run
     - +0.822 ns
   * - sign-off setup / hold, worst corner
     - not run
     - +0.584 / +0.129 ns

Sign-off's logic, layout, timing and deck checks on this layout (commit
``fe8064e``, ``--only lock,logic,layout,timing,decks``, 18.2 min) all pass,
22 checks. DRC notes and leaves out the 1,166 Pad.fR markers inside the bond
pads, where each meets its pad cell::

   PASS  drc          3 of 3 items passed, 1088 s
           note: not counted: 1166 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          23 of 23 items passed, 995 s
   PASS  slack        36 of 36 items passed, 116 s

The ``frame_clk`` path carries a chain of about 50 hold buffers ahead of its
synchroniser. They come from shift mode, where the tester budget of every
port (0% to 50% of the scan period, a locked limit) gives the frame clock a
hold check at the synchroniser's functional input, which the flop ignores
while it shifts. The path meets its bound with them, and we left it.

Not checked here: the kit's extra DRC rules with the bond pads (run r19),
bond-wire geometry, and the inside of the bond pad cell, which DRC and LVS
take as a black box.
