Run r36: first release run of release 4.0
==========================================

Run r36 is the first release run of release 4.0, at commit ``bc0c6fe``
(the release itself is ``10b66a6``, run r37): the base product, whose layout is
release 3.0's, and the deep-buffer derivative of run r35, each laid out at
6.66 ns and signed off at 6.66 ns and 8.33 ns. The release run is ``make
signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` on a clean clone
in the project's workspace, with an empty build folder, at eight router
threads.

A first release run at ``d4b88bc`` was stopped after the base product's
two sign-off runs: both failed ``record`` alone (16 of 17 items), because
``runs/signoff.csv`` had no ``bench_delay_max_samples`` for the base
product, whose bench prints it since release 4.0. That run measured 480 at
both grades, which ``b704c52`` records; every other figure matched.

Release run
-----------

The chain started at 15:11:43 UTC and ended at 16:57:37 (1 h 46 min, 46
steps, none failed); ``make handoff`` followed and passed at 17:00:08, with
each configuration's SDC, timing views, parasitics, flat timing and power
reports in its own folder and the pinout check against both products'
chip abstracts (``runs/r36/handoff_excerpt.txt``). Beside it, in the same clone
and on the release GDS files themselves, ran the derivative's early GDS
build (``make PRODUCT=deep gds``, 290 s, later taken up by the chain
unchanged), the kit's extra DRC rules and the strict antenna reading of
both products, and for 19 minutes a CI run. The verdicts::

   SIGNOFF PASS caramel_rx_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS caramel_rx: 31 passed; not applicable: frozen, levels, faults
   signoff: base: 23 passed, 0 failed
   SIGNOFF PASS caramel_rx_deep_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS caramel_rx_deep: 31 passed; not applicable: frozen, levels, faults
   signoff: deep: 23 passed, 0 failed
   signoff: PASS, products base deep

Every ``record`` item passed (18 of 18 in each configuration). The figures
are those of runs r32 (base) and r35 (derivative) to the last digit::

   caramel_rx_150:      bench_out_mbps=1601 bench_delay_max_samples=480 power_mw=157.54 setup_slack_ns=0.039137 hold_slack_ns=0.11147
   caramel_rx:          bench_out_mbps=1280 bench_delay_max_samples=480 power_mw=132.1 setup_slack_ns=0.45443 hold_slack_ns=0.11147
   caramel_rx_deep_150: bench_out_mbps=1601 bench_delay_max_samples=960 power_mw=159.69 setup_slack_ns=0.10775 hold_slack_ns=0.11462
   caramel_rx_deep:     bench_out_mbps=1280 bench_delay_max_samples=960 power_mw=134.01 setup_slack_ns=0.25131 hold_slack_ns=0.11462

The base product's final DEF is release 3.0's byte for byte (MD5
``6c3c1be5...``), and the derivative's is run r35's (MD5 ``fb296e8f...``).
Both layout pictures equal the committed ones. The GDS files read by the
extra checks have SHA-256 ``56e29721...`` (base) and ``73b6214b...``
(derivative). An excerpt of the chain's log is in
``runs/r36/signoff_excerpt.txt``.

Extra checks on the release GDS files
-------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base product
     - derivative
   * - kit's extra DRC rules (``make drc-extra``)
     - PASS, 3 of 3 items, no marker outside the kit's cells, 38.4 min
     - **FAIL**, 3 of 5 items: 2 markers, ``M2Fil.a1`` (fill width 1 um)
       and ``M2Fil.b`` (fill space 0.42 um), both at (1524.24, 760.78) um,
       45.6 min (``runs/r36/drc_extra_deep.txt``)
   * - strict antenna reading, ratio 200 / 20 (``make antenna-strict``)
     - PASS: worst 199.7 metal, 1.40 via on other nets, 188.8 on SRAM
       inputs, 50.4 on the receiver's configuration nets, none over;
       14.3 min
     - PASS: worst 198.4 metal, 1.60 via on other nets, 178.8 on SRAM
       inputs, 66.1 on the receiver's configuration nets, none over;
       17.1 min

Older releases
--------------

Releases 1.0 to 3.0 were built again in this session on clean clones of
their own commits with empty build folders (``make gds``, eight router
threads). Each final database has its release's cell count and cell area:
1.0 (``0add8cd``, 95 s) 46,483 cells and 859,443 um2; 1.1 (``041d588``,
110 s) and the layout under 1.2 (``afaf85c``, 112 s) 47,207 and
867,978 um2; 2.0 (``9c63320``, 115 s) 49,707 and 890,391 um2 with 2,937 hold
buffers; 3.0 (``fe94bd4``, 118 s) 50,317 and 924,890 um2, with the final
DEF byte for byte r32's. Their sign-off runs were not repeated, and release
1.2's metal change (``make eco-gds``) was not built.

CI
--

``.ci/run`` on a clean clone of ``bc0c6fe`` with an empty home folder,
beside the release run at a lower priority: 25 of 25 steps passed in
19 min 4 s, among them the lock, design and bench checks of all four
configurations, mutants and coverage on the derivative's 150 MHz bench, the
base bench against release 3.0's logs at both grades, and the derivative's
flow through placement with its equivalence and early checks.

The derivative's extra-DRC miss
-------------------------------

Diagnosis: at (1524.24, 760.78) um, above the receiver's clock pin, two
pieces of the window refill, 1.31 x 3.24 um and 3.53 x 1.77 um, meet at one
corner and were written as one Metal2 fill polygon that touches itself
there. The refill's own width and spacing checks take touching shapes as
one and passed it; the kit's fill rules, which run only with the extra
rules, read a width and a space of zero. Sign-off's ``drc`` without the
extra rules does not run the fill rules and passed.

Fix (``10b66a6``): every refill piece is grown by 0.21 um, half the fill
spacing, and pieces whose grown shapes meet are dropped, with any piece
that meets itself at a vertex. On r35's layout this drops 7 Metal2 and 2
Metal3 pieces and leaves the window densities at 28.6, 26.9 and 32.0%. It
changes the derivative's GDS alone (the base product's fill takes no
refill), so the release run is repeated at ``10b66a6`` as run r37, with the
extra rules and the strict antenna reading on its release GDS files.
