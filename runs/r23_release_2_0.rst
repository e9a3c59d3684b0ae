Run r23: release 2.0
====================

Release 2.0 is commit ``9c63320``. The release run is ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` on a clean clone in the
project's workspace, with an empty build folder.

Power changes
-------------

Each group of changes was first laid out alone on the RTL it started from,
with sign-off's power runs (typical corner, ``func``, the workload and idle
runs' activity, ``make power-ratio``) at four threads, then all together at
eight. Release 1.2 rebuilt reads 54.99 mW at full load and 7.33 mW idle
(run r22), and the unchanged RTL of this release 54.70 and 7.22 mW.

.. list-table::
   :header-rows: 1

   * - layout
     - full load
     - idle
     - idle share
   * - CIC held in place under 20 gates (``4747e0a``)
     - 42.34 mW
     - 7.28 mW
     - 17.2%, over 15%
   * - receive side and register file, 68 gates, alone
     - 48.85 mW
     - 5.68 mW
     - 11.6%
   * - DPLL, Farrow, framer and NCO, 31 gates, alone
     - 52.00 mW
     - 5.10 mW
     - 9.8%
   * - all of them (``e5f78ee``, the RTL freeze)
     - 32.92 mW
     - 3.40 mW
     - 10.3%

The CIC alone met the full-load target but broke the idle limit, since its
saving falls at full load only. The register file and the DPLL draw most
of the idle power, and their gates brought idle under the limit again. The
plan's estimates were 36 mW at full load and 5.1 mW idle. The receive side
and the CIC saved more than estimated, because the clock tree shrank with
every gated group (11.1 to 6.8 mW).

A CIC with its integrator places tied to the slot saved 0.34 mW more, but
gave other words than release 1.2's CIC after a grid skip (design review,
finding 33), and was taken back before the freeze.

Recording run
-------------

A full sign-off with ``--record`` on the frozen RTL's layout failed one
check::

   FAIL  drc          3 of 4 items passed, 804 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 800.00) in caramel_rx
   SIGNOFF FAIL caramel_rx (not signed off): 29 passed; failed: drc; not applicable: frozen, levels, faults, record

The window west of the receiver (x 1200 to 2000, y 400 to 1200 um) held
24.76% Metal2, where release 1.2's routing had given 25.8% (run r06): the
gated registers need fewer wires there. Metal2's fill squares now stand
0.9 um apart instead of 1.2 um (``9c63320``). The window reads 25.45%, the
densest window 71.9% (limit 75%) and the die 57.8% (limit 60%), and
``signoff run --only drc`` passes on the new GDS. Fill changes no recorded
figure, so the record stands.

Release run
-----------

The release run on the clean clone took 30 minutes for sign-off and the
project's 16 checks, and 6 more for the hand-off. Its DEF is equal byte for
byte to the recording run's, and every recorded figure matched::

   PASS  drc          3 of 3 items passed, 791 s
   PASS  lvs          23 of 23 items passed, 814 s
   PASS  mutants      2 of 2 items passed, 920 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=126.49 period_ns=8.33 setup_slack_ns=0.63306 hold_slack_ns=0.11666 ...
   SIGNOFF PASS caramel_rx: 31 passed; not applicable: frozen, levels, faults
   signoff: 16 passed, 0 failed

The project's own checks in the same chain::

   clock-check: PASS at the slow corner, insertion 2.544 ns (limit 2.70), skew 0.305 ns (limit 0.60), 2948 tree buffers
   hold-check: hold buffers 2937, area 23529 um2, 2.64% of cell area
   frame-clk-path: 1 buffers between the pad and u_resamp/u_dpll/u_sync/u_meta (sg13g2_sdfrbp_1), 0 of them from hold repair (1 sg13g2_buf_1)
   power-ratio: PASS, idle is 10.3% of full load (limit 15%)
   ports_tb: case random seed 1, 193491 cycles, 209000 comparisons, 0 mismatches
   bus-edges: PASS, final database at the slow corner, 25 ports, setup and hold on the launching edge, margin 0.642 ns early and 0.872 ns late
   chains: chain 0 shifts in 1886 cycles, chain 1 shifts in 1886 cycles, chain 2 shifts in 1886 cycles, chain 3 shifts in 1884 cycles
   xcheck: PASS, 44198 checks, no unknown control state after reset or in 47 frames
   worst pad edge to updated phase: 5.00 cycles over 300 edges (limit 9, target 5)
   pinout: PASS, doc/pinout.rst is current and the four bad inputs fail

Each of them failed on its bad input in the same run. ``make handoff``
ended ``handoff-check: PASS, 58 files in build/handoff, none empty`` and
passed the pinout check against the hand-off abstract. CI (``make ci``)
passed on the same commit in a clean clone with an empty home folder, 15 of
15 steps in 14 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r21, r22)
     - release 2.0 (r23)
   * - standard cells, full load
     - 55.0 mW
     - 32.9 mW
   * - standard cells, idle
     - 7.33 mW (13.3%)
     - 3.40 mW (10.3%)
   * - chip power (``power_mw``)
     - 148.6 mW
     - 126.5 mW
   * - setup slack, slow / typical / fast (func)
     - +0.509 / +0.804 / +0.944 ns
     - +0.633 / +0.857 / +0.955 ns
   * - hold slack, slow / typical / fast (func)
     - +0.390 / +0.223 / +0.132 ns
     - +0.355 / +0.200 / +0.117 ns
   * - insertion and skew, slow
     - 2.257 / 0.132 ns
     - 2.544 / 0.305 ns
   * - hold buffers
     - 2,864 (2.65%)
     - 2,937 (2.64%)
   * - cells from synthesis
     - 36,895
     - 37,025
   * - cell area
     - 867,978 um2
     - 890,391 um2 (49,707 cells)
   * - registers
     - 8,035
     - 7,546

Insertion and skew grew because registers now sit behind a local gate as
well as their unit's gate, and the tree builder balances the deeper sinks.
Both stay inside their limits.

.. image:: ../doc/layout.png
   :width: 320


Frame clock input path
----------------------

Release 1.2's shift constraints gave every input the tester's half-period
budget, and the hold repair answered the frame clock's with a chain of
buffers into its synchroniser. Release 2.0's shift mode budgets only the
scan ports and keeps the frame clock's func bound (``9c28b0b``)::

   release 1.2 (r22 rebuild): 36 buffers between the pad and u_resamp/u_dpll/u_sync/u_meta, 36 of them from hold repair
                              slow corner, func.sdc: arrival 6.430 ns, slack 1.533 ns
   release 2.0 (r23):         1 buffers between the pad and u_resamp/u_dpll/u_sync/u_meta, 0 of them from hold repair
                              slow corner, func.sdc: arrival 2.587 ns, slack 5.179 ns

Not run or not checked
----------------------

* The kit's extra DRC rules (``make drc-extra``, ``PASS drc 3 of 3 items
  passed, 2131 s``) and the stricter antenna reading (``make
  antenna-strict``: worst 151.4 into the SRAMs, no marker on the
  receiver's ``CFG`` nets, 200.0 elsewhere and none over) ran apart, on the
  GDS of the recording run's build at the same commit, whose DEF is equal
  to the release run's.
* The scan-enable case of finding 31 is shown at RTL only; in silicon every
  scan flop takes its scan input while ``scan_en`` is high, in either
  release, and that is not simulated at gate level with ``test_mode`` low.
* Power counts no glitches, and the receiver's 9.7 mW rests on our own view.
* The two-chip port bench compares RTL with RTL, without delays.

