Run r06: slot grid set by the frame lane, denser fill, first SIGNOFF PASS
=======================================================================

``signoff run signoff/caramel_rx.toml -j 8 --record`` on the layout rebuilt
from the RTL with the grid setting (configuration at commit ``b2ddcb9``),
both modes, the slow, typical and fast corners. It took 29.6 minutes. The
verdict was ``SIGNOFF PASS``: 29 checks passed, and ``frozen``, ``rebuilt``,
``levels``, ``faults`` and ``record`` had nothing to judge. The run wrote
``runs/signoff.csv``, against which later runs compare their figures.

Two changes led up to it.

Slot grid
---------

The bench run ``coherence`` released the chip reset 30 to 35 cycles after a
frame-clock edge. At 31 and 32 cycles the output phase moved by 15.12 and
29.88 degrees, because the free-running slot counter put each ADC sample a
cycle later on the grid and the NCO phase of its instant a cycle later too.
The grid is now set at the frame lane's first word boundary after it
acquires (Caramel-RX interface, section Reference timeline), and all six
offsets and a reset one frame later give -90.05 degrees. Timing barely moved:

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup slack slow / typical / fast (ns)
     - 0.533 / 0.801 / 0.927
     - 0.493 / 0.790 / 0.933
   * - hold slack slow / typical / fast (ns)
     - 0.364 / 0.206 / 0.121
     - 0.386 / 0.219 / 0.128
   * - logic cells at synthesis
     - 35,638
     - 35,521
   * - cell area (um2)
     - 859,603
     - 857,429
   * - hold buffers against cell area
     - 2.72%
     - 2.33%

The worst setup path is now the output bus (``out_data[3]``, 0.493 ns); the
worst register path has 0.800 ns, from an SRAM output into its read
register.

Density fill
------------

r05 failed ``drc`` on four 800 um windows over the receiver macro, whose
outline holds only pins. A first denser fill (0.45 um clearance and shaped
pieces on every metal) met those windows but failed the 60% global limit of
Metal5 (60.4%) and left 681 slanted pieces off the 5 nm grid along the seal
ring's chamfers::

   fail rule/M5.k: 1 of '5.17. M5.k: Max. global Metal5 density [%]: 60.00.'
   fail rule/metal3_filler_Offgrid: 681 of '3.1 metal3_filler_Offgrid: ...'

The fill now densifies Metal2 and Metal3 alone, enters the pad cells on
those two layers between their own wires, and drops any shaped piece with a
slanted edge or an off-grid corner.

.. list-table::
   :header-rows: 1

   * - worst window
     - r05
     - r06
   * - Metal2 (x 1200 to 2000, y 400 to 1200 um)
     - 21.1%
     - 25.8%
   * - Metal3 (same window)
     - 21.7%
     - 26.0%
   * - global Metal2 / Metal3 / Metal4 / Metal5
     - 40.3 / 54.5 / 56.7 / 57.3%
     - 52.2 / 58.0 / 56.7 / 57.3%

Sign-off treats the pad cells as black boxes, so it does not check the new
fill against the pads' own metal. A separate KLayout pass over the GDS found
no fill closer than 0.42 um to pad metal, none under 1 um wide and none
closer than 0.42 um to other fill on Metal2 and Metal3 around the pads.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - function: design, bench, gatesim, coverage, mutants
     - pass; 17 bench items (twelve runs, the clocks, reset and top), 24
       gate-level items, 98.9% lines and 98.6% branches, mutants 86.7% and
       85.0%
   * - logic: size, equiv, rtl, structure, crossings
     - pass; 210 of 24,653 rtl compare points rest on 20,000 random cycles
   * - timing: slack, clocks, electrical, sdc, constrained, exceptions,
       corners, parasitics
     - pass; figures above, shift setup 8.67 ns
   * - layout: placement, macros, grid, routing, antenna, power, ir
     - pass; 0 router violations, 143.3 mW, IR drop 1.81% on VDD
   * - decks: drc, lvs
     - pass; 0 markers, 22 LVS items
   * - project: goals
     - pass, ``bench_out_mbps`` 1280

Not run or not checked: the kit's extra DRC rules (left out of a full run
of over 10,000 cells), fill against transistors inside the pads (rule
MxFil.d of the kit's fuller deck), the inside of the kit's pads, SRAMs and
the receiver macro. The test-mode run, listed as an extra bench, is not
among the bench items of this run. It was run on its own with sign-off's
build of the same bench and passes, and ``make scan-sim`` shifts every chain
of the routed netlist.
