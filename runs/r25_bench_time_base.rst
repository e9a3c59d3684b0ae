Run r25: testbench time base and bench time
===========================================

The 150 MHz speed grade is the same die behind a 50 MS/s ADC. The core
clock comes from the ADC and the chip counts cycles (three a sample, 96 a
frame, ``out_clk`` at half the core clock), so every rate that follows the
ADC is 1.25 times higher: ``core_clk`` 6.66 ns, the frame clock 639.6 ns,
``out_clk`` 13.32 ns, 600 Mb/s a lane and about 1600 Mb/s of payload. SPI
(20 MHz) and scan shift (40 ns) keep their periods. The chip testbench took
its core period from ``+period_ns`` but held the frame clock at 800 ns and
gave lane skews, jitter and tones in absolute units. This run makes it follow
the core period, and cuts its run time to a third. The RTL, the model and
design.json are unchanged.

Time base
---------

At ``+period_ns=6.66`` release 2.0's testbench (``374eff1``) gave the DPLL
120 core cycles a frame, where it expects 96 within a clamp of 12.5% either
way, so the loop never locked. Eleven of the thirteen runs failed, ten of
them with::

   ERROR lock and word alignment: STATUS still 00000004 after 6000 cycles

and ``idle`` with ``lock with every channel off: STATUS still 00000000 after
4000 cycles``. Only ``coherence``, whose frame clock is 96 core periods by
construction, and the test-mode run ``scan`` passed. The failed workload
still printed ``FIGURE out_mbps 1600.0``, because the free-running loop
makes four ticks every 96 cycles whether it is locked or not.

The testbench now gives every time that follows the ADC for the 8.33 ns
core clock and multiplies it by ``period_ns / 8.33`` (``604d021``):

* the nominal frame clock (800 ns, 639.6 ns at 6.66 ns), its 8% fast and
  slow steps in ``frame_clock`` and the 1% slow frame clock of ``fullscale``
* the rate window of the workload (40 nominal frame periods) and the margin
  after it
* lane skews and jitter, which stay in picoseconds at 8.33 ns while the lane
  package stretches them with the period, so that every grade sees the same
  eye in units of a bit
* tones, which are given for samples 3 x 8.33 ns apart, so that every grade
  gets the same ADC words

At 8.33 ns the scale is exactly 1.0 and the frame clock exactly 800 ns. Both
the clock process and the main process read the period now, so that neither
depends on the order in which they start.

Two checks had to change for 6.66 ns:

* ``channels`` turns every channel off and on again with both writes in one
  slot, the enable's last SCLK edge 240 cycles after the disable's. At
  6.66 ns that is 1598 ns, less than the 1675 ns of an SPI frame (63 half
  periods of SCLK before its 32nd edge and 4 after), so the enable was
  asked for too late. The gap is now 240 cycles or, where that is too short,
  the next multiple of 3 that holds a frame (264 cycles at 6.66 ns). Frames
  after each enable are still counted until the SPI frame of the next
  disable starts, 200 cycles ahead of it at 8.33 ns and 247 at 6.66 ns, and
  that disable moves out by the difference, so that at least six frames are
  compared at any period.
* The workload failed below 1280 Mb/s, which holds at 8.33 ns alone. It now
  fails below four frames a frame-clock period, which is the same test at
  8.33 ns.

Every other bound in core cycles (status polls, lock timeouts, writes aimed
250 cycles ahead) passed unchanged.

Release 2.0's bench against the new one at 8.33 ns
--------------------------------------------------

Sign-off's bench check ran on a clean checkout of ``374eff1`` and on
``df5a738``, back to back. Every run printed the same lines, not only
``BENCH`` and ``FIGURE``: the logs differ only in the simulator's closing
report (the source line of ``$finish`` and the times). Times are from those
reports, in two pairs of runs with the machine's load average at 3.3 to 5.3.

.. list-table::
   :header-rows: 1

   * - run
     - BENCH and FIGURE lines, both
     - other lines
     - time before (s)
     - time after (s)
   * - ``workload``
     - ``FIGURE out_mbps 1280.0``, ``BENCH PASS``
     - 9, identical
     - 1.31 / 1.34
     - 0.42 / 0.49
   * - ``idle``
     - ``BENCH PASS``
     - 6, identical
     - 6.67 / 6.25
     - 1.65 / 2.34
   * - ``resets``
     - ``BENCH PASS``
     - 18, identical
     - 3.12 / 3.21
     - 0.92 / 1.02
   * - ``frame_strobe``
     - ``BENCH PASS``
     - 12, identical
     - 1.03 / 1.06
     - 0.31 / 0.57
   * - ``spi_abort``
     - ``BENCH PASS``
     - 8, identical
     - 1.11 / 1.09
     - 0.33 / 0.59
   * - ``delays``
     - ``BENCH PASS``
     - 8, identical
     - 2.29 / 2.48
     - 0.67 / 0.78
   * - ``channels``
     - ``BENCH PASS``
     - 10, identical
     - 2.85 / 2.79
     - 0.84 / 1.05
   * - ``drift``
     - ``BENCH PASS``
     - 8, identical
     - 2.27 / 2.02
     - 0.56 / 0.88
   * - ``frame_clock``
     - ``BENCH PASS``
     - 12, identical
     - 2.61 / 2.19
     - 0.62 / 0.79
   * - ``fullscale``
     - ``BENCH PASS``
     - 8, identical
     - 1.18 / 0.90
     - 0.27 / 0.31
   * - ``coherence``
     - ``BENCH PASS``
     - 43, identical
     - 4.56 / 3.70
     - 1.07 / 1.25
   * - ``lane_tracking``
     - ``BENCH PASS``
     - 8, identical
     - 0.96 / 0.87
     - 0.38 / 0.46
   * - twelve runs together
     -
     -
     - 29.9 / 27.9
     - 8.1 / 10.5

The test-mode run, which sign-off runs as an extra bench, printed the same
lines before and after in our own build too.

The 150 MHz grade
-----------------

``make bench-150`` builds the testbench in Verilator with sign-off's options
(``--binary --timing``, ``--x-initial unique``, seed 1) and runs the twelve
runs and ``+test=scan`` at ``+period_ns=6.66``, four at a time. A run passes
on its exit code, ``BENCH PASS`` as its last line and no error. The payload
rate must be 1280 Mb/s x 8.33 / 6.66 = 1601.0 Mb/s. One frame more or less
in the 40-period window moves it by 256 bits / (40 x 639.6 ns) = 10.0 Mb/s,
so the check takes 1596.0 to 1606.0 Mb/s, which is exactly 160 frames.
``make bench-150-bad`` runs two bad inputs, and the check refuses both:

* the testbench with its frame clock held at 800 ns
  (``tests/cases/bench_frame_800ns.sed``)::

     run workload: FAIL, exit 1, [59071.2 ns] ERROR lock and word alignment: STATUS still 00000004 after 6000 cycles
     out_mbps 1600.0 at 6.66 ns: PASS, expected 1596.0 to 1606.0
     bench at 6.66 ns: FAIL: workload

* the workload run at 8.33 ns and judged at 6.66 ns, which passes as a run::

     out_mbps 1280.0 at 6.66 ns: FAIL, expected 1596.0 to 1606.0
     bench at 6.66 ns: FAIL: out_mbps

CI runs both as the step ``bench-150`` (``make bench-150-test``). At
``df5a738`` it built the testbench twice in Verilator, about 80 s each on
four cores, and the runs took about 15 s more. From ``62e660c`` the target
builds it in the simulator's Verilator-compatible mode with the same
options. That build's thirteen runs print the same lines as the Verilator
build's (all thirteen logs compared line by line, the simulator's closing
report aside), both bad cases fail as above, and ``make bench-150-test``
takes 5 s.

At ``df5a738`` all thirteen runs pass at 6.66 ns. The frames and times
below are from the same build run one at a time; every run compares as many
frames as at 8.33 ns or more, because each SPI frame spans more core cycles.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - frames compared (8.33 ns / 6.66 ns)
     - time at 6.66 ns (s)
   * - ``workload``
     - ``FIGURE out_mbps 1601.0``, ``BENCH PASS``, 160 frames in 40 periods
     - 246 / 249
     - 0.40
   * - ``idle``
     - ``BENCH PASS``
     - 0 / 0
     - 1.30
   * - ``resets``
     - ``BENCH PASS``
     - 199 / 206
     - 0.57
   * - ``frame_strobe``
     - ``BENCH PASS``
     - 144 / 155
     - 0.18
   * - ``spi_abort``
     - ``BENCH PASS``
     - 176 / 204
     - 0.18
   * - ``delays``
     - ``BENCH PASS``
     - 238 / 256
     - 0.35
   * - ``channels``
     - ``BENCH PASS``
     - 340 / 393
     - 0.47
   * - ``drift``
     - ``BENCH PASS``
     - 407 / 415
     - 0.49
   * - ``frame_clock``
     - ``BENCH PASS``
     - 509 / 533
     - 0.31
   * - ``fullscale``
     - ``BENCH PASS``
     - 130 / 130
     - 0.16
   * - ``coherence``
     - ``BENCH PASS``
     - 311 / 329
     - 0.73
   * - ``lane_tracking``
     - ``BENCH PASS``
     - 80 / 85
     - 0.13
   * - ``scan``
     - ``BENCH PASS``
     - 0 / 0
     - 0.26

Bench time
----------

Sign-off's bench check adds up the times of the twelve runs, and release
2.0's took 32.1 s at a load of 2.4, against the 40 s that sign-off allows
(27 s in run r23, 46 s in run r21). ``idle`` alone took 7.3 s, almost all
of it in its 231 SPI transfers. A profile of that run showed that the
transfers were not the cost. Two things were:

* Each SPI transfer waited on ``spi_done > ticket``. The simulator inlines
  the task at every call and makes each wait a trigger of its own, 333 of
  them, and evaluates every one at every event of every run, SPI or not.
  In our own build the comparisons alone took 12.6% of the ``idle`` run and
  the trigger evaluation 15.9%. The wait now loops on a change of
  ``spi_done`` alone, which is one trigger (``67a6cd7``). Our build's
  ``idle`` went from 4.5 to 1.5 s, and sign-off's twelve runs took 22.2 s
  after it, ``idle`` 4.8 s (load 1.2 to 1.7).
* The receiver model worked out each of its 144 samples a cycle from
  scratch, with one or two jitter hashes (64-bit multiplies and a modulo)
  for every sample. In sign-off's build of ``67a6cd7`` that sampling was
  the largest single part of the ``idle`` profile. Each lane now walks its
  bits through the cycle and hashes each edge once (``df5a738``). A scratch
  bench, not kept, compared the new and the old sampling over 80,000
  cycles, at both periods, jitter of 30 and 50 ps, random skews and cycles
  of 1.5 periods, and found no bit different (with the old sampling moved
  by two phases it found every cycle different). Every run printed the same
  lines.

Together they take sign-off's twelve runs from 27.9 to 29.9 s to 8.1 to
10.5 s at a load of 3.3 to 5.3 (table above). Our own Verilator build, run
one after another at a load of 3.0 to 3.9, went from 16.7 and 15.7 s to
6.7 and 5.9 s.

No check was dropped or shortened, and no run lost an SPI transfer, so
nothing needed another run to stand in for it.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r23)
     - ``df5a738``
   * - mutants caught, all
     - 26 of 30
     - 26 of 30 (86.7%)
   * - mutants caught, control
     - 18 of 20
     - 18 of 20 (90.0%)
   * - coverage, lines / branches, bench alone
     - 99.3% / 98.5%
     - 99.3% / 98.5%

The six survivors are release 2.0's: a lane that never steps back (2), the
NCO phase valid at the first edge after its reset (5), filled flags ignored
(12) and a tracking window's count bit inverted (29) over all modules, and
the SRAM's output after a write (92) and a delay change held in a full skew
buffer (102) in control logic. Each but 92 has its unit bench case
(``make unit-test``). Sign-off's lines::

   PASS  mutants      2 of 2 items passed, 306 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  coverage     3 of 3 items passed, 60 s
           note: lines: 99.3% by the design's own bench alone, which is what binds at a release
           note: branches: 98.5% by the design's own bench alone, which is what binds at a release

With the test-mode run, branch coverage reads 98.8% (719 of 728).

Commands
--------

.. list-table::
   :header-rows: 1

   * - figure
     - command
     - commit
   * - sign-off's times and logs at 8.33 ns
     - ``signoff run signoff/caramel_rx.toml -j 4 --only lock,design,bench``,
       in a checkout of each commit, back to back, twice
     - ``374eff1``, ``df5a738``
   * - 6.66 ns before the change
     - the testbench built as ``make bench-150`` builds it, each run with
       ``+verilator+seed+1 +test=NAME +period_ns=6.66``
     - ``374eff1``
   * - 6.66 ns, the thirteen runs and the bad cases
     - ``make bench-150-test``
     - ``df5a738``
   * - our own times at 8.33 and 6.66 ns
     - ``build/ci/bench_150/good/Vcaramel_rx_tb +verilator+seed+1 +test=NAME
       +period_ns=P``, one run at a time, and the same build of ``374eff1``
     - ``df5a738``, ``374eff1``
   * - mutants, coverage
     - ``signoff run signoff/caramel_rx.toml -j 4 --only mutants`` and
       ``--only coverage``
     - ``df5a738``

``make latency``, ``make xcheck`` and ``make ports-test``, whose benches
take the receiver model, pass at ``df5a738`` with the counts of run r23
(44,198 reset checks, seed 1 of the two-chip bench 193,491 cycles and
209,000 comparisons).

Not run or not checked
----------------------

* Gate-level runs (sign-off's ``gatesim``) were not run, because this
  working folder holds no netlist. The testbench drives the same pins at the
  same times at 8.33 ns, so they should not change.
* ``make bench-150`` builds with its own models of the kit's pads and cells,
  not with sign-off's files. At 8.33 ns its runs print the same lines as
  sign-off's. Nothing
  runs the bench on a netlist at 6.66 ns, and timing at 6.66 ns is not part
  of this run.
* The rate figure alone cannot tell a locked loop from a free-running one:
  with the frame clock at 800 ns the workload still read 1600.0 Mb/s at
  6.66 ns. The bench fails on the lock, and ``make bench-150`` on the run.
* Writes aimed 250 cycles ahead leave 90 ns of margin at 6.66 ns, since an
  SPI frame needs 1575 ns before its 32nd edge. At a core period under about
  6.3 ns they would be asked for too late, which the bench reports as its
  own failure.
* The receiver model's walk through a cycle needs the jitter to stay under
  half a bit, as its sampling did before; nothing checks that bound.
