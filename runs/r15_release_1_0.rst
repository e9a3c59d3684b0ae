Run r15: release 1.0
====================

Release 1.0 is commit ``9a414b8``. On a clean clone with an empty build
folder we ran ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff``. The chain took 42.4 minutes and the hand-off 0.9 minutes
on this machine::

   SIGNOFF FAIL caramel_rx (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   signoff: 10 passed, 1 failed (signoff-run)

The release bars leave nothing open, so the one pending item fails the run:
the mutant score of the present draw, 83.3% (25 of 30) against 85%
(``signoff/pending``, run r13). Every other check passes, among them
``record`` (17 figures within 2% of r14), ``goals`` (die area 9,241,600 um2),
``drc`` (no marker), ``lvs`` (22 of 22) and ``gatesim`` (24 of 24). At a
release the test-mode bench does not count, and branch coverage by the
chip's own bench is 98.4% (lines 98.9%). **The chip is not signed off.**

The database and its figures equal those of r14, and the GDS differs only by
the fill fix of ``817e95b`` (run r11). The project's own checks in
the same chain all pass: clock insertion 2.322 / 1.447 / 0.950 ns and skew
0.197 / 0.124 / 0.089 ns (slow, typical, fast), hold buffers 2.70%, idle
power 13.5%, swapped receiver views, bus edges (0.740 / 0.803 ns at the
slow corner), scan shift through the four chains of the routed netlist,
the four-state reset check and the frame-clock latency.

The hand-off folder (355 MB) holds every view that the README lists. From
``timing_summary.txt``::

   func slow_1p08V_125C: setup WNS 0.549 TNS 0.000, hold WNS 0.353 TNS 0.000, recovery WNS 2.019 TNS 0.000,
     removal WNS 0.648 TNS 0.000 ns (sign-off setup 0.566 hold 0.356); CLK_OUT insertion 2.339 skew 0.178 ns;
     bus margin 0.737 early 0.799 late ns
   func fast_1p32V_m40C: setup WNS 0.944 TNS 0.000, hold WNS 0.117 TNS 0.000, recovery WNS 3.185 TNS 0.000,
     removal WNS 0.227 TNS 0.000 ns (sign-off setup 0.959 hold 0.118)
   shift slow_1p08V_125C: setup WNS 7.785 TNS 0.000, hold WNS 0.353 TNS 0.000 ns (sign-off setup 7.832 hold 0.356)

From ``power.rpt`` (typical corner, ``func``, sign-off's power runs)::

   group                    instances  full load mW   idle mW  idle/load
   standard cells              143470        54.826     7.396      13.5%
   SRAMs                            8         4.739     0.090       1.9%
   pad ring                       170        78.491    39.733      50.6%
   receiver macro (estimate)         1         9.665     9.665     100.0%
   total                                    147.721    56.884      38.5%

The abstract has 66 ports with 82 pin shapes on TopMetal2, one on each pad's
outer edge, and the pinout check passes against it. The three timing models
have 62 pins each.

CI (``.ci/run`` with an empty HOME) on a clean clone of ``9a414b8``: 15
passed, 0 failed, in 18 minutes 56 seconds.

Not covered: the mutant survivors (above), the bond pads (run r10), the
inside of the kit's pads and SRAMs and of the receiver macro, and the kit's
extra DRC rules, which a release of over 10,000 cells leaves out (run r11
covers them on the same GDS).
