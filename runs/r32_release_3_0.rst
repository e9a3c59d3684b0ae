Run r32: release 3.0
====================

Release 3.0 is commit ``fe94bd4``: the 150 MHz grade's layout of run r29
(the same DEF), signed off at 6.66 ns by ``signoff/caramel_rx_150.toml``
and at 8.33 ns by ``signoff/caramel_rx.toml``, with sign-off timing the
cells on the kit's Liberty (run r31). Against the first release run r30
(``d8b8d6e``) only the sign-off configuration's corner libraries and the
recorded slack and power figures changed. The release run is ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` on a clean clone in the
project's workspace, with an empty build folder.

Release run
-----------

The chain took 53 min 17 s at eight router threads (06:00:35 to 06:53:52
UTC), beside the extra DRC rules and the strict antenna reading of run r30's
GDS for its first 25 minutes. 24 steps, none failed::

   SIGNOFF PASS caramel_rx_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS caramel_rx: 31 passed; not applicable: frozen, levels, faults
   signoff: 22 passed, 0 failed

Both grades' ``record`` items passed (17 of 17 each) against the figures of
runs r29 and r31::

   caramel_rx_150: bench_out_mbps=1601 power_mw=157.54 period_ns=6.66 setup_slack_ns=0.039137 hold_slack_ns=0.11147 cell_area_um2=9.2489e+05
   caramel_rx:     bench_out_mbps=1280 power_mw=132.1 period_ns=8.33 setup_slack_ns=0.45443 hold_slack_ns=0.11147 cell_area_um2=9.2489e+05

The final DEF is run r30's byte for byte (MD5 ``6c3c1be5...``), and the
layout picture equals the committed one. The GDS is not byte-identical to
r30's (SHA-256 ``492930b6...`` against ``f1889786...``); the two were not
compared shape by shape. An excerpt of the chain's log is in
``runs/r32/signoff_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz grade (6.66 ns)
     - 120 MHz grade (8.33 ns)
   * - setup, func, slow / typical / fast
     - +0.039 / +0.761 / +0.904 ns
     - +0.454 / +0.761 / +0.904 ns
   * - setup, shift, slow / typical / fast
     - +1.144 / +3.302 / +4.344 ns
     - +2.814 / +4.972 / +6.014 ns
   * - hold, func, slow / typical / fast (shift the same within 1 ps)
     - +0.351 / +0.196 / +0.111 ns
     - the same
   * - ``power_mw``
     - 157.54 mW (pads 96.61, macros 15.70, cells 45.23)
     - 132.10 mW (pads 79.16, macros 14.95, cells 37.98)
   * - idle standard cells (``make power-ratio``)
     - 5.40 mW, 11.9% of full load
     - 4.34 mW, 11.4%
   * - static IR drop, ``VDD`` / ``VSS``
     - 1.78 / 1.60%
     - 1.70 / 1.54%
   * - mutants, all / control; coverage, lines / branches
     - 26 of 30, 16 of 20; 99.3 / 98.5%
     - the same
   * - routing, DRC, LVS
     - 0 violations, 0 opens, 0 shorts; 591 rules, no marker; 147,444
       instances, 50,523 nets and 66 ports compared, equal
     - the same

The worst setup paths at 6.66 ns are the CIC's integrator adders, all
from the step counter ``turn``: ``integrator[1][1][1][21]`` at +0.039 ns,
``integrator[0][1][1][21]`` at +0.041 ns, ``integrator[1][0][1][22]`` at
+0.047 ns. The project's own checks read the same figures as in runs r29
and r30 (clock-check 2.497 / 0.267 ns at the slow corner, 2,616 tree
buffers; 1,754 hold buffers, 1.54%; bus margins 0.723 / 0.734 ns; frame
clock path slack 4.619 / 6.289 ns; 5.00 cycles to the updated phase; four
chains of 1,969 cycles; 0 port-bench mismatches), since they always read
the kit's Liberty. Power by unit at both grades is in
``runs/r32/power_breakdown_150.rpt`` and ``power_breakdown_120.rpt``.

Hand-off
--------

``make handoff`` took 1 min 18 s and ended, for each grade,
``abstract: PASS``, ``handoff-check: PASS, 58 files in
build/handoff/<configuration>, none empty`` and ``pinout: PASS,
doc/pinout.rst is current``. The flat reports now read as sign-off does
(``runs/r32/handoff_excerpt.txt``): setup equal at 6.66 ns, func, slow
corner (+0.039 ns), 12 ps more at the typical and 5 ps more at the fast
corner, 29 ps more at 8.33 ns at the slow corner (+0.483 against +0.454
ns), and hold within 1 ps everywhere.

.. image:: ../doc/layout.png
   :width: 320

Apart from the chain
--------------------

On run r30's build (the same DEF):

* ``make drc-extra CONFIG=caramel_rx_150``: ``PASS drc 3 of 3 items
  passed, 2184 s``; the 1,166 ``Pad.fR`` markers inside the bond pads' I/O
  cells are not counted, as before.
* ``make antenna-strict``: 860 s; worst metal ratio 188.8 into the SRAMs,
  50.4 on the receiver's configuration nets, 199.7 elsewhere, worst via
  ratio 1.40, none over the limits of 200 and 20.

CI (``.ci/run`` with an empty home folder on a clean clone of ``983b8b0``,
the README commit on ``d8b8d6e``) passed 20 of 20 steps in 15 min 9 s, and
on ``a33494e``, the README commit on ``fe94bd4``, 20 of 20 in 15 min 46 s.

Not run or not checked
----------------------

* The extra DRC rules and the strict antenna reading read run r30's GDS,
  whose DEF is the release's, but not the release GDS file itself.
* ``make sram-reads`` ran in run r29 on the same layout; ``make
  sram-access``, ``survivors``, ``unit-test`` and ``grade-design-check``
  run in CI, not in the chain.
* The 150 MHz grade's setup margin at the slow corner is 39 ps after the
  250 ps uncertainty and the 5% derates; no ECO was run to widen it.
