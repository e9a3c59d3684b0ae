Run r30: release 3.0, first release run
=======================================

This run was release 3.0's first complete release run. Its hand-off then
showed that sign-off had timed the cells with an older Liberty revision than
the rest of the project (run r31), and release 3.0 was run again on
``fe94bd4`` with the kit's Liberty named (run r32). This record stands as
what ran on ``d8b8d6e``.

The release candidate was commit ``d8b8d6e``: the 150 MHz grade's layout of
run r29, signed off at 6.66 ns by ``signoff/caramel_rx_150.toml`` and at 8.33 ns by
``signoff/caramel_rx.toml``. The release run is ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` on a clean clone in the
project's workspace, with an empty build folder, so that sign-off's lock
check compares the locked files and its record check compares both grades'
figures with ``runs/signoff.csv`` (run r29).

First attempts
--------------

The first release run, on ``f84df6c``, built the layout (its DEF equal byte
for byte to run r29's) and failed one check of the 150 MHz grade::

   FAIL  rebuilt      3 of 4 items passed
   SIGNOFF FAIL caramel_rx_150 (not signed off): 30 passed; failed: rebuilt

The configuration names the receiver's views in ``build/handoff/lvds_rx``,
which ``make signoff`` wrote only after the grades' sign-off runs; the
working build had them from an earlier hand-off. The chain now writes them
right after the GDS (``d8b8d6e``). The run was stopped, and a second one on
``d8b8d6e`` was cut off when its machine was shut down. The run below is
the third, on a new machine, from a new clone.

Release run
-----------

The chain took 46 min 50 s at eight router threads (04:31:55 to
05:18:45 UTC), 24 steps, none failed::

   SIGNOFF PASS caramel_rx_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS caramel_rx: 31 passed; not applicable: frozen, levels, faults
   signoff: 22 passed, 0 failed

Both grades' ``record`` items passed (17 of 17 each), so every recorded
figure lies within sign-off's tolerance of run r29's; the figures lines are
the same to the last digit::

   caramel_rx_150: bench_out_mbps=1601 power_mw=156.77 period_ns=6.66 setup_slack_ns=0.18516 hold_slack_ns=0.11592 cell_area_um2=9.2489e+05
   caramel_rx:     bench_out_mbps=1280 power_mw=131.45 period_ns=8.33 setup_slack_ns=0.50262 hold_slack_ns=0.11592 cell_area_um2=9.2489e+05

The layout picture that ``make gds`` wrote (``doc/layout.png``) and the
spare-cell picture are equal byte for byte to run r29's committed ones. The
final DEF's MD5 sum is ``6c3c1be5d39315980f6b1ac3bca351a5``. An excerpt of
the chain's log, with both sign-off summaries and the project's checks, is
in ``runs/r30/signoff_excerpt.txt``.

The project's own checks, with the figures they read (each failed on its
bad input in the same run):

.. list-table::
   :header-rows: 1

   * - check
     - 150 MHz grade
     - 120 MHz grade
   * - ``frame-clk-path``
     - arrival 1.592 ns, slack 4.619 ns, no buffer on the path
     - slack 6.289 ns
   * - ``power-ratio``
     - idle 12.0% of full load (5.33 of 44.48 mW)
     - 11.5% (4.28 of 37.34 mW)
   * - ``bus-edges``, final, slow / fast
     - 0.723 / 0.734 ns early / late; 0.940 / 1.162 ns
     - the same
   * - ``power-breakdown``, ``swapped-views``
     - pass
     - pass
   * - ``clock-check``, slow / typical / fast
     - insertion 2.497 / 1.555 / 1.014 ns, skew 0.267 / 0.172 / 0.111 ns,
       2,616 tree buffers, SRAM clock pins 1.24 to 1.41 ns (slow)
     - same layout
   * - ``hold-check``
     - 1,754 hold buffers, 14,214 um2, 1.54% of cell area
     - same layout
   * - ``ports-test``
     - 0 mismatches in four random seeds and finding 35's three phase cases
     - same RTL
   * - ``signoff-scan``, ``xcheck``, ``latency``
     - four chains of 1,969 cycles; 44,198 checks, no unknown state; 5.00
       cycles worst of 300 edges
     - same
   * - ``bond-pad-load``, ``pinout``
     - pass, ``doc/pinout.rst`` unchanged
     - same

Hand-off
--------

``make handoff`` took 1 min 13 s and ended, for each grade::

   abstract: PASS, 3040 x 3040 um, 66 ports with 82 pin shapes on TopMetal2, one on each of 82 pads, 85 obstructions cut around them
   handoff-check: PASS, 58 files in build/handoff/caramel_rx_150, none empty
   handoff-check: PASS, 58 files in build/handoff/caramel_rx, none empty
   pinout: PASS, doc/pinout.rst is current and the four bad inputs fail

Each grade's folder has its own SDC (``create_clock -name core_clk -period
6.6600`` and ``8.3300``), timing models, SPEF and flat reports from its own
sign-off run, and power from its own power runs; ``sources.txt`` names the
DEF (SHA-256 ``ef40e325...``) and GDS (``f1889786...``) that both grades'
sign-off runs read. The flat reports' setup and hold against sign-off's, on
sign-off's SPEF (``timing_summary.txt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - 150 MHz grade: flat / sign-off setup
     - 120 MHz grade: flat / sign-off setup
     - hold, flat / sign-off (both)
   * - func, slow
     - +0.039 / +0.185 ns
     - +0.483 / +0.503 ns
     - +0.351 / +0.357 ns
   * - func, typical
     - +0.773 / +0.798 ns
     - +0.773 / +0.798 ns
     - +0.196 / +0.201 ns
   * - func, fast
     - +0.909 / +0.937 ns
     - +0.909 / +0.937 ns
     - +0.111 / +0.116 ns
   * - shift, slow
     - +1.144 / +1.147 ns
     - +2.814 / +2.817 ns
     - +0.351 / +0.357 ns
   * - shift, fast
     - +4.343 / +4.345 ns
     - +6.013 / +6.015 ns
     - +0.112 / +0.116 ns

At 6.66 ns the layout tool's timer reads func at the slow corner 146 ps
under sign-off's. Its worst endpoint there is a CIC integrator bit
(``u_demod/u_cic/integrator[1][1][1][21]``, from ``turn[0]``), which
sign-off's timing table reads at +0.303 ns against the flat report's
+0.039 ns. Both read the same SPEF and constraints, so the gap is not the
extraction; the flow's own final report (-0.017 ns on the same class, run
r29) shows the same timer's reading. Run r31 found the cause: sign-off had
read the flow platform's copy of the cell Liberty, an older revision than
the kit's files that the flow and the hand-off read. An integrator who reads the flat reports
alone sees less slack than the chip has, not more.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r23), 8.33 ns
     - release 3.0 (r30), 8.33 ns
     - release 3.0 (r30), 6.66 ns
   * - setup slack, func, slow (sign-off)
     - +0.633 ns
     - +0.503 ns
     - +0.185 ns
   * - hold slack, worst (sign-off)
     - +0.117 ns
     - +0.116 ns
     - +0.116 ns
   * - standard cells, full load / idle
     - 32.92 / 3.40 mW
     - 37.34 / 4.28 mW
     - 44.48 / 5.33 mW
   * - ``power_mw``
     - 126.5 mW
     - 131.45 mW
     - 156.77 mW
   * - insertion / skew, slow
     - 2.544 / 0.305 ns
     - 2.497 / 0.267 ns
     - same layout
   * - tree / hold buffers
     - 2,948 / 2,937
     - 2,616 / 1,754
     - same layout
   * - cell area
     - 890,391 um2
     - 924,890 um2
     - same layout
   * - cells from synthesis
     - 37,025
     - 38,832
     - same RTL

.. image:: ../doc/layout.png
   :width: 320

Not run or not checked in this run
----------------------------------

* The kit's extra DRC rules and the stricter antenna reading ran apart on
  run r29's GDS (run r29: ``make drc-extra``, 3 of 3 items, 36.5 min;
  ``make antenna-strict``, worst 199.7 metal and 1.40 via, none over). The
  release run's layout picture equals r29's, and every recorded figure
  matched, but the release GDS itself was not read by either deck.
* ``make sram-access``, ``make survivors``, ``make unit-test``, ``make
  grade-design-check`` and ``make sram-reads`` are not in the chain. CI
  runs the first four on the release commit's RTL (section CI below);
  ``sram-reads`` ran in run r29 on the same layout (+0.150 to +0.289 ns).
* Releases 1.0 to 2.0: each was built again in this session on a clean
  clone of its own commit with an empty build folder (``make gds``, eight
  router threads, 103 to 122 s each). Each final database has the cell
  count and cell area of its release run: release 1.0 (``0add8cd``) 46,483
  cells and 859,443 um2; 1.1 (``041d588``) and the layout under 1.2
  (``afaf85c``) 47,207 and 867,978 um2; 2.0 (``9c63320``) 49,707 and
  890,391 um2, with release 2.0's insertion 2.544 ns, skew 0.305 ns and
  2,937 hold buffers. Their sign-off runs were not repeated (their
  testbenches predate the one that sign-off's lock now holds, so its lock
  check is expected to fail there; not tried), and release 1.2's metal
  change (``make eco-gds``) was not built.
