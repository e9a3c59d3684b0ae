Run r14: closing run, recorded
==============================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``1ca1ec2`` with
an empty build folder: the flow from synthesis to GDS, the full sign-off run
with ``--record``, and the project's own checks. It took 37.6 minutes on this
machine. The layout is the r09 database with the Metal1 blockage of r11, and
no bond pads::

   SIGNOFF OPEN caramel_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   signoff: 11 passed, 0 failed

The one open item is the mutant score of the new draw, 83.3% (25 of 30)
against 85%, listed in ``signoff/pending`` with each survivor (run r13).
``runs/signoff.csv`` now holds this run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (``b2ddcb9``)
     - r14 (``1ca1ec2``)
   * - setup slack, func slow / typ / fast
     - +0.493 / +0.790 / +0.933 ns
     - +0.566 / +0.837 / +0.959 ns
   * - setup slack, shift slow
     - +8.668 ns
     - +7.832 ns
   * - hold slack, func slow / typ / fast
     - +0.386 / +0.219 / +0.128 ns
     - +0.356 / +0.202 / +0.118 ns
   * - placed setup slack, slow, ideal clocks (flow)
     - -0.625 ns
     - +0.457 ns
   * - DRC markers, LVS
     - 0, 22 of 22
     - 0, 22 of 22
   * - gate simulation
     - 24 of 24
     - 24 of 24
   * - coverage, lines / branches
     - 98.9% / 98.6%
     - 98.9% / 98.6%
   * - mutants, all / control
     - 86.7% / 85.0%
     - 83.3% / 90.0% (new draw)
   * - power, workload
     - 143.3 mW
     - 147.7 mW (pads 78.5, receiver 14.4, cells 54.8)
   * - IR drop
     - 1.81%
     - 1.83%
   * - logic cells, cell area, utilization
     - 35,521, 857,429 um2, 55.3%
     - 35,540, 859,443 um2, 55.4%

The project's own checks on this layout, from the same chain:

* clock insertion from ``CLK_OUT`` 2.322 ns slow, 1.447 ns typical (now from
  the flow's own typical extraction), 0.950 ns fast; skew 0.197 / 0.124 /
  0.089 ns; the copy with a slow leaf and the placed database fail;
* hold buffers 2,877 cells, 2.70% of cell area (limit 8%);
* idle standard-cell power 13.5% of full load (7.39 against 54.8 mW, limit
  15%);
* swapped receiver views pass, and the late views fail;
* bus edges: margin 0.740 ns early and 0.803 ns late at the slow corner,
  0.945 / 1.200 ns at the fast corner;
* scan shift through the four chains of the routed netlist (1,983, 1,983,
  1,983 and 1,980 cycles), and the cut copy fails;
* four-state reset check, 42,466 checks;
* frame-clock latency 5.00 cycles worst over 300 edges (limit 9).

Setup rose at the slow corner and the shift-mode slack fell by 0.84 ns but
stays far from its limit. Workload power rose by 3.1%, mostly in the pads
(76.5 to 78.5 mW); the capture release and the new routing changed the
activity of the workload run, and no limit is near. Not checked in this run:
the kit's extra DRC rules (run r11) and the stricter antenna reading (run
r12), which a full run leaves out.
