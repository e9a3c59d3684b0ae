Run r29: the 150 MHz grade's layout, signed off at both grades
==============================================================

The first layout of the grade's RTL (frozen at ``480f6b5``) with the grade's
flow and tree, built once at 6.66 ns and judged by both sign-off
configurations, with ``--record`` so that ``runs/signoff.csv`` holds both
grades' figures.

The run
-------

The layout was built at ``2596d67`` (eight router threads, ``make
build/caramel_rx/final/caramel_rx.odb``, 1 min 13 s), and ``make signoff
SIGNOFF_FLAGS=--record`` ran on it at ``433bed5``, whose later commits
change only the hand-off's folders and records. The chain took 47 min 47 s
beside a CI run and the extra rules, and ended::

   SIGNOFF PASS caramel_rx_150: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS caramel_rx: 30 passed; not applicable: frozen, levels, faults, record
   signoff: 22 passed, 0 failed

(``record`` is not applicable in a recording run.) An excerpt of both runs is
in ``runs/r29/signoff_excerpt.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz grade (6.66 ns)
     - 120 MHz grade (8.33 ns)
   * - setup, func, slow / typical / fast
     - +0.185 / +0.798 / +0.937 ns
     - +0.503 / +0.798 / +0.937 ns
   * - setup, shift, slow
     - +1.147 ns
     - +2.817 ns
   * - hold, func and shift, slow / typical / fast
     - +0.357 / +0.201 / +0.116 ns
     - +0.357 / +0.201 / +0.116 ns
   * - standard cells at full load, typical, func
     - 44.48 mW
     - 37.34 mW
   * - idle standard cells against full load
     - 5.33 mW, 12.0%
     - 4.28 mW, 11.5%
   * - ``power_mw``
     - 156.77 mW (pads 96.61, macros 15.69)
     - 131.45 mW (pads 79.16, macros 14.95)
   * - static IR drop, ``VDD`` / ``VSS``
     - 1.77 / 1.60%
     - 1.70 / 1.54%
   * - ``bench_out_mbps``
     - 1601
     - 1280
   * - mutants, all / control (bench alone)
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - coverage, lines / branches (bench alone)
     - 99.3 / 98.5%
     - 99.3 / 98.5%
   * - frame-clock pad path, slow (``make frame-clk-path``)
     - arrival 1.592 ns, slack 4.619 ns
     - slack 6.289 ns

What both grades share, from the chain and from ``make stage-paths``,
``tree-split`` and ``sram-reads`` on the same build (tables in
``runs/r29/``):

* Placement at 6.66 ns with ideal clocks: -0.288 ns (receiver capture),
  inside 5% of the period (-0.333 ns).
* Tree stage: every mode and corner met, func slow +0.162 ns; insertion
  2.319 to 2.571 ns; 2,616 tree buffers, 1,249 for fanout and 1,367 for
  balance (the plan's aim was about 1,500; run r28 gives the cause).
* ``make clock-check`` on the final layout: insertion 2.497 ns and skew
  0.267 ns at the slow corner (1.555 / 0.172 typical, 1.014 / 0.111 fast);
  the eight SRAM clock pins 1.24 to 1.41 ns from ``CLK_OUT``, listed apart.
* ``make sram-reads``: every read keeps +0.150 to +0.289 ns on the final
  layout with its extraction, and the bad case fails.
* Hold buffers 1,754, 1.54% of cell area (``make hold-check``).
* Output bus at the final stage: 0.723 ns early and 0.734 ns late margin at
  the slow corner, 0.940 and 1.162 ns at the fast (``make bus-edges``).
* Frame-clock pad to updated phase: 5.00 cycles worst of 300 edges
  (``make latency``).
* The port bench against release 2.0, its four random seeds, test mode and
  finding 35's phase cases: 0 mismatches (``make ports-test``). Scan
  chains shift in 1,969 cycles each (``make signoff-scan``).

The flow's own final report reads -0.017 ns at the slow corner on five CIC
adder endpoints, where sign-off's extraction reads +0.185 ns for the same
layout; no setup repair after routing was needed for sign-off.

Apart from the chain, on this build's GDS: the kit's extra rules passed
(``make drc-extra CONFIG=caramel_rx_150``, 36.5 min, 3 of 3 items), and the
strict antenna reading passed with a worst metal ratio of 199.7 and no
marker over the limit (``make antenna-strict``, 15.6 min).

Power by unit at both grades is in ``runs/r29/power_breakdown_150.rpt`` and
``power_breakdown_120.rpt``.
