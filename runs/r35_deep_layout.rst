Run r35: the derivative's layout, signed off at both grades
===========================================================

The deep-buffer derivative's layout of run r33 (flow of ``df006a4``, RTL
frozen at ``6f0f252``), built again from an empty build folder at
``43d550c`` with the window refill of run r34, and signed off at 6.66 ns
and 8.33 ns with ``--record``, so that ``runs/signoff.csv`` holds both
configurations' figures. The build (``make PRODUCT=deep gds``, eight router
threads, about 6 minutes) reports the same stage figures as r33: placement
-0.626 ns with the flow's 0.8 ns SRAM lead, final setup +0.018 ns,
insertion 2.309 to 2.658 ns, 1,450 hold buffers. Stage summaries are in
``runs/r35/stages.txt``.

The run
-------

``make signoff-product PRODUCT=deep SIGNOFF_FLAGS=--record`` at
``867813d`` (whose later commits add only the records and this text) ran
the derivative's layout, both configurations and the project's checks,
23 steps in 44 min 49 s beside a CI run and rebuilds of older releases,
and ended::

   SIGNOFF PASS caramel_rx_deep_150: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS caramel_rx_deep: 30 passed; not applicable: frozen, levels, faults, record
   signoff: deep: 23 passed, 0 failed

An excerpt is in ``runs/r35/signoff_excerpt.txt``. Before it, a sign-off
``drc`` run of the same GDS at 6.66 ns passed 3 of 3 items in 576 s; the
extra rules are not in it (see the release run).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz (``caramel_rx_deep_150``)
     - 120 MHz (``caramel_rx_deep``)
   * - setup, func, slow / typical / fast
     - +0.108 / +0.620 / +0.799 ns
     - +0.251 / +0.620 / +0.799 ns
   * - setup, shift, slow
     - +1.136 ns
     - +2.806 ns
   * - hold, func and shift, slow / typical / fast
     - +0.355 / +0.200 / +0.115 ns
     - the same
   * - standard cells at full load, typical, func
     - 45.11 mW
     - 37.91 mW
   * - idle standard cells against full load
     - 4.92 mW, 10.9%
     - 3.96 mW, 10.4%
   * - ``power_mw``
     - 159.69 mW (pads 96.79, macros 17.79)
     - 134.01 mW (pads 79.30, macros 16.80)
   * - static IR drop, ``VDD`` / ``VSS``
     - 1.71 / 1.56%
     - 1.64 / 1.51%
   * - ``bench_out_mbps``, ``bench_delay_max_samples``
     - 1601, 960
     - 1280, 960
   * - mutants, all / control (bench alone)
     - 27 of 30, 17 of 20
     - the same RTL and bench
   * - coverage, lines / branches (bench alone)
     - 99.35 / 98.79%
     - the same
   * - frame-clock pad path, slow (``make frame-clk-path``)
     - arrival 1.954 ns, slack 4.122 ns
     - slack 5.792 ns
   * - output bus against ``out_clk`` (``make bus-edges``)
     - 0.692 ns early and 0.563 ns late margin, slow
     - the same

Layout figures, from the same chain and from the commands named:

* Placement at 6.66 ns with ideal clocks: -0.626 ns in the flow's report,
  all SRAM reads (``runs/r35/paths_place_6.66.rst``); timed with the
  derivative's 1.6 ns SRAM lead (``make stage-paths PRODUCT=deep
  STAGE=place SRAM_LEAD_NS=1.6``) -0.285 ns at the receiver capture, within
  5% of the period (``runs/r35/paths_place_6.66_lead1.6.rst``).
* Global route: no overflow; the router's demand map is
  ``runs/r35/congestion_groute.png`` (``make congestion-map PRODUCT=deep``,
  summary in ``runs/r35/congestion_summary.txt``). The map reads guides,
  which cover whole tiles, so it shows Metal2 over 100% in 15,555 tiles,
  mostly in the pin channels and along the logic above the receiver, where
  the router's own count, with its layer adjustments, finds none. Detailed
  routing ended with no violations.
* Tree stage: func slow setup +0.139 ns, fast hold +0.100 ns; insertion
  2.429 to 2.715 ns before routing.
* Final stage (flow extraction): worst setup +0.018 ns, a Farrow product
  (``runs/r35/paths_final_6.66.rst``); the CIC integrators are not among
  the worst.
* ``make clock-check``: insertion 2.658 ns and skew 0.349 ns at the slow
  corner (1.660 / 0.245 typical, 1.092 / 0.183 fast), 2,608 tree buffers;
  the SRAM clock pins 0.710 to 0.717 ns after ``CLK_OUT``, listed apart
  (``runs/r35/clock_check.txt``).
* ``make sram-reads``: every read keeps +0.139 ns or more at the tree stage
  and +0.106 ns or more at the final stage, and the bad case fails
  (``runs/r35/sram_reads_*.txt``).
* ``make hold-check``: 1,450 hold buffers, 1.17% of cell area.
* Window density over the receiver (1200, 400) - (2000, 1200) um: Metal2,
  Metal3 and Metal4 at 23.8, 23.6 and 24.2% after the first fill passes and
  28.6, 26.9 and 32.0% after the refill; global densities 56.6, 58.3 and
  57.3% (``runs/r35/gds_fill.txt``).
* Power by unit: ``runs/r35/power_breakdown_150.rpt`` and
  ``power_breakdown_120.rpt``.

The layout picture is ``doc/layout_deep.png``.
