Run r05: first full sign-off
============================

``signoff run signoff/caramel_rx.toml -j 6`` on the layout of r04 with the
port shapes on Metal5 (configuration at commit ``fc2ba4a``), both modes, the
slow, typical and fast corners. It took 48.5 minutes. The verdict was
``SIGNOFF FAIL``: 28 checks passed, two failed (``drc``, ``record``), and
four had nothing to judge (``frozen``, ``rebuilt``, ``levels``, ``faults``).

An earlier attempt on the layout of r03 was stopped after 60 minutes in the
kit's first extra DRC deck. Its other checks had passed except ``grid`` and
``ir`` (no supply feed, fixed in r04) and ``routing`` (62 ports on
TopMetal2, fixed by moving each port shape to the pad pin's Metal5 shape).
The extra rules now run apart from the full run, as a release of over
10,000 cells leaves them out.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - function: design, bench, gatesim, coverage, mutants
     - pass; 16 bench items, 22 gate-level items, 98.9% lines and 98.4%
       branches by the design's own bench, mutants 86.7% and 85.0%
   * - logic: size, equiv, rtl, structure, crossings
     - pass; 209 of 24,641 rtl compare points rest on 20,000 random cycles
   * - timing: slack, clocks, electrical, sdc, constrained, exceptions,
       corners, parasitics
     - pass; setup slack 0.533 / 0.801 / 0.927 ns (slow, typical, fast),
       hold 0.364 / 0.206 / 0.121 ns, shift setup 8.57 ns
   * - layout: placement, macros, grid, routing, antenna, power, ir
     - pass; 0 router violations, 143.3 mW, IR drop 1.81% on VDD
   * - decks: lvs
     - pass, 22 items
   * - decks: drc
     - fail on density alone: M2Fil.h (3 windows), M3Fil.h (1 window)
   * - project: goals
     - pass, ``bench_out_mbps`` 1280
   * - project: record
     - no ``runs/signoff.csv`` yet

From the DRC report::

   fail rule/M2Fil.h: 3 of 'Min. Metal2 and Metal2:filler coverage ratio for any
        800.0 x 800.0 um2 chip area [%]: 25.00' at (1200, 800), (1600, 400), (1600, 800)
   fail rule/M3Fil.h: 1 of 'Min. Metal3 ... [%]: 25.00' at (1600, 800)

The main, front-end and well decks found nothing. All four windows cover the
receiver macro (x 1170 to 1870 um, y 363 to 683 um), which is a black box
with only its pins drawn, and two also cover the south analog pad row. Fill
may not enter the macro's outline, and the space left around it adds about
0.4%. The windows will pass with the analog team's layout in the macro, so
the items stay open in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 3040 x 3040 um, 2.61 mm2
   * - cells placed, cell area, utilization
     - 46,769, 859,603 um2, 55.4%
   * - logic cells at synthesis
     - 35,638 (36,931 with buffers and ties)
   * - wire length, vias
     - 2.09 m, 334,896
   * - power (workload), of which pads and macros
     - 143.3 mW, 76.5 mW and 14.0 mW
   * - IR drop, VDD
     - 1.81% (21.7 mV), worst at the receiver's supply bars

Not run in r05: the kit's extra DRC rules (a partial run on the r03 GDS found
nothing in four of its six decks, and the other two did not finish), and
``--record``.
