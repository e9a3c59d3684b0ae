Run r26: main after release 2.0
===============================

Main has moved on from release 2.0 (``9c63320``, run r23) with a testbench
that follows the core period and takes a third of the time (r25), a core
period variable in the constraints, new timing and tree reports (r24), and
the plan and review of the 150 MHz grade. None of it touches the RTL, the
flow or the layout's settings, so main must still build release 2.0's layout
and sign it off. This run checks that. It is no new release.

The run
-------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of
``67d3374`` in the project's workspace, with an empty build folder, in
23 min 53 s at eight router threads. It ended::

   SIGNOFF PASS caramel_rx: 31 passed; not applicable: frozen, levels, faults
   signoff: 16 passed, 0 failed

``PASS  record  17 of 17 items passed`` compares the main figures with
``signoff.csv``, which holds release 2.0's, within 2%::

   figures: bench_out_mbps=1280 synth_cells=37025 die_area_um2=9.2416e+06 core_area_um2=2.5886e+06 cell_area_um2=8.9039e+05 wire_length_um=2.5391e+06 power_mw=126.49 period_ns=8.33 setup_slack_ns=0.63306 hold_slack_ns=0.11666 timed_endpoints=39017 exceptions=27 excepted_endpoints=710 max_delays_ns=48.33 multicycles=2

The layout against release 2.0's
--------------------------------

The final DEF is byte for byte the one that r23's release run built. The
GDS files differ: each structure's date stamps, and the order of about 1.1
million of the top cell's records. Read as a multiset of elements, by a
script written for this comparison and not kept, both hold the same
3,191,579 elements, and every record outside the elements is equal, so the
merged GDS draws the same shapes in another order.

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (``9c63320``)
     - r26 (``67d3374``)
   * - setup, slow (func)
     - +0.633 ns
     - +0.633 ns
   * - hold, fast (func)
     - +0.117 ns
     - +0.117 ns
   * - ``power_mw``
     - 126.49 mW
     - 126.49 mW
   * - idle standard cells against full load (``make power-ratio``)
     - 10.3%
     - 10.3%
   * - insertion and skew, slow (``make clock-check``)
     - 2.544 and 0.305 ns
     - 2.544 and 0.305 ns, 2,948 tree buffers
   * - hold buffers (``make hold-check``)
     - 2,937, 2.64%
     - 2,937, 2.64%
   * - frame clock's input path (``make frame-clk-path``)
     - arrival 2.587 ns
     - arrival 2.587 ns, slack 5.179 ns
   * - bench's twelve runs, summed from the simulator's reports
     - 27 s
     - 9.3 s
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20, the same six survivors
   * - coverage, lines and branches, bench alone
     - 99.3%, 98.5%
     - 99.3%, 98.5%
   * - gate-level runs (``gatesim``)
     - 24 of 24
     - 24 of 24

Every one of the project's 16 checks in the chain passed with its bad
inputs failing, the two-chip port bench and the power breakdown among them.

Not run
-------

``make handoff``, ``make drc-extra`` and ``make antenna-strict`` were not
run: the layout is release 2.0's, whose hand-off and extra checks are in
r23. Nothing here was built or timed at 6.66 ns (see r24 and r25).
