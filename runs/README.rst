Runs
====

Each run has a record in this folder. Timing is at the slow and the fast
corner, each timed alone on extracted wires. Hold counts both modes from r02
on.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS slow / fast (ns)
     - setup TNS (ns)
     - hold WNS slow / fast (ns)
     - overflow
     - router violations / kit DRC markers
     - cell area (um2)
     - commit
   * - r01
     - synthesis
     -
     -
     -
     -
     -
     -
     - ``a4f834c``
   * - r02
     - final
     - 0.049 / 0.960
     - 0
     - 0.369 / 0.122
     - 0
     - 0 / not run
     - 859,340
     - ``862e21a``
   * - r03
     - final
     - 0.536 / 0.928
     - 0
     - 0.366 / 0.121
     - 0
     - 0 / not run
     - 859,496
     - ``25478ab``
   * - r04
     - final
     - 0.518 / 0.921
     - 0
     - 0.362 / 0.119
     - 0
     - 0 / not run
     - 859,603
     - ``2372239``
   * - r05 (full sign-off)
     - final, GDS
     - 0.533 / 0.927
     - 0
     - 0.364 / 0.121
     - 0
     - 0 / 4 density windows
     - 859,603
     - ``fc2ba4a``
   * - r06 (full sign-off)
     - final, GDS
     - 0.493 / 0.933
     - 0
     - 0.386 / 0.128
     - 0
     - 0 / 0
     - 857,429
     - ``b2ddcb9``
   * - r08 (reverted)
     - final
     - -0.493 / 0.953
     - -1.896
     - 0.378 / 0.124
     - 0
     - 0 / not run
     - 870,393
     - change to ``flow/place.tcl`` on ``cad2753``, reverted

   * - r09 (reset release)
     - final
     - 0.561 / 0.953
     - 0
     - 0.354 / 0.117
     - 0
     - 0 / not run
     - 859,365
     - ``ce875f9``
   * - r10 (bond pads in the database, not kept)
     - final
     - -1.679 / 0.915
     - -7.018
     - 0.370 / 0.109
     - 0
     - 0 / not run
     - 854,470
     - scratch change on ``7d14b8e``
   * - r13 (closing, stopped)
     - final, GDS
     - 0.553 / 0.950 (flow)
     - 0
     - 0.354 / 0.117 (flow)
     - 0
     - 0 / 1,166 Pad.fR (bond pads)
     - 859,443
     - ``1bce3e0``
   * - r14 (closing, recorded)
     - final, GDS
     - 0.566 / 0.959
     - 0
     - 0.356 / 0.118
     - 0
     - 0 / 0
     - 859,443
     - ``1ca1ec2``
   * - r15 (release 1.0)
     - final, GDS
     - 0.566 / 0.959
     - 0
     - 0.356 / 0.118
     - 0
     - 0 / 0
     - 859,443
     - ``9a414b8``
   * - r16 (release 1.0, passed)
     - final, GDS
     - 0.566 / 0.959
     - 0
     - 0.356 / 0.118
     - 0
     - 0 / 0
     - 859,443
     - ``0add8cd``
   * - r17 (bond pads)
     - final, GDS
     - 0.598 / 0.957 (flow)
     - 0
     - 0.380 / 0.127 (flow)
     - 0
     - 0 / 0, Pad.fR inside the bond pads not counted
     - 859,440
     - ``fe8064e``
   * - r18 (spare cells)
     - final, GDS
     - 0.573 / 0.956 (flow)
     - 0
     - 0.380 / 0.125 (flow)
     - 0
     - 0 / not run
     - 867,978
     - ``476379b``
   * - r19 (release 1.1)
     - final, GDS
     - 0.509 / 0.944
     - 0
     - 0.390 / 0.132
     - 0
     - 0 / 0, Pad.fR inside the bond pads not counted
     - 867,978
     - ``041d588``
   * - r20 (revision 2, metal-only)
     - final, GDS
     - 0.509 / 0.944
     - 0
     - 0.390 / 0.090 (shift)
     - 0
     - 0 / 0, Pad.fR inside the bond pads not counted
     - 867,978
     - ``168bd4c``
   * - r21 (release 1.2)
     - final, GDS, both configurations
     - 0.509 / 0.944
     - 0
     - 0.390 / 0.090 (shift)
     - 0
     - 0 / 0, Pad.fR inside the bond pads not counted
     - 867,978
     - ``afaf85c``
   * - r22 (release 1.2 rebuilt, power breakdown)
     - final, GDS, power runs
     - 0.573 / 0.956 (flow)
     - 0
     - 0.380 / 0.125 (flow)
     - 0
     - 0 / not run
     - 867,978
     - ``997e082``, breakdown at ``7dcfe10``
   * - r23 (release 2.0)
     - final, GDS
     - 0.633 / 0.955
     - 0
     - 0.355 / 0.117
     - 0
     - 0 / 0
     - 890,391
     - ``9c63320``
   * - r24 (150 MHz trial, 6.66 ns, func)
     - final, no GDS
     - -4.218 / +0.946 (flow's extraction)
     - -266.062
     - +0.351 / +0.114
     - 0
     - 0 / not run
     - 901,788
     - layout at ``374eff1``, analysis at ``bc2e7ff``
   * - r25 (testbench time base and bench time)
     - RTL bench, mutants and coverage
     -
     -
     -
     -
     -
     -
     - ``df5a738``
   * - r26 (main after release 2.0)
     - final, GDS
     - 0.633 / 0.955
     - 0
     - 0.355 / 0.117
     - 0
     - 0 / 0
     - 890,391
     - ``67d3374``
   * - r27 (flow fix, release 2.0's RTL, 6.66 ns)
     - global route
     - -0.615 / +0.800 (flow)
     - -94.701
     - +0.290 / +0.096 (flow)
     - 0
     - not run
     -
     - ``8ea28e7``
   * - r27 (flow fix, release 2.0's RTL, 8.33 ns)
     - global route
     - +0.555 / +0.879 (flow)
     - 0
     - +0.230 / +0.099 (flow)
     - 0
     - not run
     -
     - ``8ea28e7``
   * - r28 (the grade's tree, 6.66 ns)
     - final, no GDS
     - -0.046 / +0.916 (flow); sign-off's slack check +0.180
     - -0.141 (flow)
     - +0.348 / +0.114 (flow)
     - 0
     - not run
     -
     - ``02379f7``
   * - r29 (the grade's layout, 6.66 ns; 120 MHz figures in its record)
     - final, GDS, both sign-off runs
     - +0.185 / +0.937
     - 0
     - +0.357 / +0.116
     - 0
     - 0 / 0
     - 924,890
     - layout at ``2596d67``, sign-off at ``433bed5``
   * - r30 (first release run of 3.0, platform's cell Liberty, 6.66 ns)
     - final, GDS, both sign-off runs
     - +0.185 / +0.937 (120 MHz: +0.503 / +0.937)
     - 0
     - +0.357 / +0.116
     - 0
     - 0 / 0
     - 924,890
     - ``d8b8d6e``
   * - r31 (sign-off on the kit's cell Liberty, r30's layout, 6.66 ns)
     - timing, power and drop checks
     - +0.039 / +0.904 (120 MHz: +0.454 / +0.904)
     - 0
     - +0.351 / +0.111
     - 0
     - not run
     - 924,890
     - ``241c21b``, record at ``fe94bd4``
   * - r32 (release 3.0, 6.66 ns)
     - final, GDS, both sign-off runs
     - +0.039 / +0.904 (120 MHz: +0.454 / +0.904)
     - 0
     - +0.351 / +0.111
     - 0
     - 0 / 0
     - 924,890
     - ``fe94bd4``
   * - r33 (the derivative's first layout, 6.66 ns)
     - final, GDS; sign-off slack and a drc trial
     - +0.018 (flow) / +0.823 (flow); sign-off +0.108
     - 0
     - +0.357 / +0.115 (flow)
     - 0
     - 0 / density under 25% in one window on Metal2 to Metal4
     - 930,998
     - ``df006a4``
   * - r34 (the derivative placed with a 1.6 ns SRAM lead, 6.66 ns)
     - final, GDS; sign-off slack
     - -0.001 (flow) / +0.824 (flow); sign-off +0.075
     - 0.001 (flow)
     - +0.360 / +0.116 (flow)
     - 0
     - 0 / not run
     - 936,258
     - ``3d98933`` with the changes in its record
   * - r35 (the derivative's layout with the window refill, 6.66 ns)
     - final, GDS, both sign-off runs
     - +0.108 / +0.799 (120 MHz: +0.251 / +0.799)
     - 0
     - +0.355 / +0.115
     - 0
     - 0 / 0
     - 930,998
     - layout at ``43d550c``, sign-off at ``867813d``
   * - r36 (first release run of 4.0, both products, 6.66 ns)
     - final, GDS, all four sign-off runs
     - base as r32; derivative as r35
     - 0
     - base as r32; derivative as r35
     - 0
     - 0 / 0 (the kit's extra rules: 2 on the derivative's GDS)
     - 924,890 and 930,998
     - ``bc0c6fe``
   * - r37 (release 4.0, both products, 6.66 ns)
     - final, GDS, all four sign-off runs
     - base as r32; derivative as r35
     - 0
     - base as r32; derivative as r35
     - 0
     - 0 / 0 (the kit's extra rules: 0 on both GDS files)
     - 924,890 and 930,998
     - ``10b66a6``

``signoff.csv`` holds the main figures of release 3.0's layout at both
grades (``caramel_rx_150`` and ``caramel_rx``), recorded in run r29, with the
slack and power figures recorded again in run r31 on the kit's cell Liberty,
before the release run r32 (earlier releases' stay in their commits), and
from release 4.0 the derivative's at both grades (``caramel_rx_deep_150``
and ``caramel_rx_deep``), recorded in run r35, with the base product's
``bench_delay_max_samples`` (480), which its bench prints since release 4.0
and a first release run at ``d4b88bc`` measured. It is
written by ``signoff run signoff/<configuration>.toml --record``, and later
full runs are compared with it.

r24 lays release 2.0's RTL out at the 150 MHz grade's 6.66 ns and signs
off nothing. Its figures are func mode's at that period, and its record
sorts the failing paths by unit and class.

r07 changed the bench alone and ran the function checks on the netlists of
r06, so it has no row of its own in the table above. r11 (the kit's extra
DRC rules) and r12 (the stricter antenna reading) are checks of a GDS and
have no timing of their own. r22 rebuilt release 1.2's layout for its two
power runs and splits their power by unit and class; it signs off nothing.
r25 changed the testbench alone and ran the function checks on the RTL, so
its row has no layout figures.
r26 is a release run of main after release 2.0, with release 2.0's layout
(the same DEF) and no new release.

r27 and r28 read the flow's own timing (``make stage-paths``) and ran no
sign-off check but r28's slack check; their cell areas were not read. From
r29 on the table gives the 150 MHz grade's figures; the 120 MHz grade's, on
the same layout, are in each run's record. r29 and r30 were signed off with
the flow platform's cell Liberty (revision 0.1.3), as were all runs before
them; r31 and r32 with the kit's (revision 0.1.4), which the flow reads.

r33 has no record file of its own: its build was not kept, and r35 built
the same layout again from the same flow, with the window refill added
after it, and records it. r34's record also gives a trial with a placement
density of 0.50 that has no row here.
