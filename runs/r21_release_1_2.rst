Run r21: release 1.2
====================

Release 1.2 is revision 2 (run r20) at commit ``afaf85c``. The release run
is ``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` on a
clean clone in the project's workspace, with an empty build folder, so that
sign-off's lock check compares the locked files too.

First attempt
-------------

The first release run, on ``297e9a0``, built and signed off release 1.1,
then built revision 2's layout, whose DEF was equal byte for byte to run
r20's. Revision 2's sign-off then failed on ``size``, ``equiv``,
``gatesim`` and ``record``::

   ERROR equiv        0 of 1 items passed, 30 s
           error run: files.synth: there is no file build/caramel_rx_eco1/synth/caramel_rx.v
   SIGNOFF FAIL caramel_rx_eco1 (not signed off): 28 passed; failed: gatesim, size, equiv, record

The gate-level patch is mapped from its own description, so nothing in the
chain had synthesized the patched RTL, which the revision's configuration
proves its netlist against. In the working build it had been made by hand.
The chain now runs ``eco-synth`` before ``eco-gds`` (``afaf85c``), and the
run was started again from a new clone.

Release run
-----------

The run took 88 minutes, 26 steps, none failed::

   SIGNOFF PASS caramel_rx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS caramel_rx_eco1: 32 passed; not applicable: levels, faults
   signoff: 26 passed, 0 failed

Release 1.1 was built first and signed off with its own configuration; every
recorded figure lies within 2% of run r19's (``record`` 17 of 17). Revision 2
was then built on that layout and signed off with its configuration, whose
figures lie within 2% of run r20's (``record`` 17 of 17). The project's own
checks ran on revision 2's layout::

   mask-diff: PASS, 11 held layers equal
   clock-check: PASS at the slow corner, insertion 2.257 ns (limit 2.70), skew 0.132 ns (limit 0.60), 1447 tree buffers, with spare_24_dff_0 among the sinks
   hold-check: hold buffers 2864, area 23017 um2, 2.65% of cell area
   power-ratio: PASS, idle is 13.3% of full load (limit 15%)
   bus-edges: PASS, final database at the slow corner, spare_24_dff_0/Q at 1, 25 ports, setup and hold on the launching edge, margin 0.724 ns early and 0.823 ns late
   chains: functional flop spare_24_dff_0 off the chains, clocked by clknet_leaf_39__1156_
   xcheck: PASS, 44198 checks, no unknown control state after reset or in 47 frames
   worst pad edge to updated phase: 5.00 cycles over 300 edges (limit 9, target 5)
   bond-pad-load: PASS
   pinout: PASS, doc/pinout.rst is current and the four bad inputs fail

Each of them failed on its bad input in the same run, among them the new
ones: a clock check that does not find the spare flop among the sinks, the
bus edges with the flop's output at 1 and no bus multicycles, a chain table
that leaves the spare flop unnamed, the four-state check on a copy without
the flop's reset, and a held layer with one Metal5 shape moved.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - release 1.1 (this run)
     - revision 2 (this run)
   * - setup, func, slow / typical / fast
     - +0.509 / +0.804 / +0.944 ns
     - +0.509 / +0.804 / +0.944 ns
   * - setup, shift, slow
     - +8.88 ns
     - +8.88 ns
   * - hold, func, slow / typical / fast
     - +0.390 / +0.223 / +0.132 ns
     - +0.390 / +0.223 / +0.132 ns
   * - hold, shift, fast
     - +0.132 ns
     - +0.090 ns
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 30
   * - power at full load; IR drop
     - 148.6 mW; 1.83%
     - 148.6 mW; 1.83%
   * - mutants, all / control
     - 93.3% / 90.0%
     - 96.7% / 90.0%
   * - coverage, lines / branches (bench alone)
     - 98.9% / 98.4%
     - 98.9% / 98.4%
   * - bench, twelve runs together
     - 34.2 s
     - 46.1 s (budget 40 s)

The revision's bench ran over its 40 s budget in this run, and sign-off
noted it ("the runs took 46 s in all; over 40 s makes gatesim and mutants
slow"). It took 33.1 s in run r20 and 44.7 s in a bench-only run on a
lightly loaded machine after this one, so it is listed as a miss until the
bench is trimmed.

CI on a clean clone of ``afaf85c`` with an empty HOME passes 19 of 19 in
17 min 12 s, with revision 2's lock, design and bench checks among them.

Hand-off
--------

``make handoff`` (10 min) built release 1.2's views from revision 2's final
layout, its GDS, its sign-off run and its power runs::

   configuration: signoff/caramel_rx_eco1.toml
   sign-off: build/signoff/caramel_rx_eco1/report.json, verdict PASS, on that layout
   handoff-check: PASS, 58 files in build/handoff, none empty
   pinout: PASS, doc/pinout.rst is current and the four bad inputs fail
   mask-diff: the revision's masks pass and the copy with a moved Metal5 shape fails

``masks.rpt`` lists the layers that differ from release 1.1's GDS: Metal1,
Via1, Metal2, Via2 and Metal3, drawn and fill. The flat reports read
+0.062 ns of hold in shift mode at the fast corner where sign-off reads
+0.090 ns, the same kind of offset as in run r19 (Caramel-RX integration
notes, section Hand-off).

Not checked
-----------

* The inside of the kit's pads, bond pads, SRAMs and the receiver macro, as
  for release 1.1.
* The kit's extra DRC rules and the stricter antenna reading were run on
  revision 2's GDS in run r20, not again here. The GDS of this run comes
  from a DEF equal to run r20's.
* The ``scan`` run's check of CTRL after test mode ran on the RTL only.
