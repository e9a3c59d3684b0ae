Run r19: release 1.1
====================

Release 1.1 is release 1.0 with bond pads (run r17), spare cells (run r18)
and one RTL fix, all in one layout that signs off like 1.0.

The RTL fix
-----------

Release 1.0's bench held the one timing where the word aligner's held word
did not show (run r16). Run ``channels`` now turns every channel off and on
again three times, with both writes taking effect in slot 0, then slot 1,
then slot 2, and all eight channels at delays 0 to 56. The data lanes are
quiet from the disable until the lanes have acquired again, so the model
sees the zero samples that the interface note promises, and every frame is
compared. On release 1.0's RTL it fails with 55 wrong samples::

   frame from cycle 11518 differs: ... stream 2 expected 0 seen 272 ... stream 4 expected 0 seen 41
   frame from cycle 12838 differs: ... stream 0 expected 0 seen 423, stream 1 expected 0 seen 692

The aligner's clock is gated with the OR of the channel enables and has no
hold, and its rising-edge flops are not reset by a disable, so they keep a
pending delivery and a set ``word_valid`` while every channel is off. Only
the falling-edge enable flops see the disable. The fix
(``rtl/word_align.sv``) drops the delivery at the first edge after the
enable, which still sees ``any_seen`` low, and masks ``word_valid`` with
``any_seen`` for a flag that stopped high in a slot 0 cycle. The mask is a
half-cycle path from the falling-edge flop into the skew buffers. Sign-off
times it, and on sign-off's slow parasitics it has +0.96 ns of setup slack,
into the write data of SRAM 0. The plan's RTL freeze table
names the change and its reason.

With the fix, the first sample after the shared reset is always zero, so
mutant 4 (the NCO phase valid one cycle early after its reset) no longer
reaches any port, and it survives beside 24: 28 of 30 in the draw over all
modules (93.3%, bar 85%), 18 of 20 in control.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r16)
     - release 1.1 (this run)
   * - bond pads
     - none
     - 82, ``bondpad_70x70``, on their pads' nets
   * - spare cells
     - none
     - 53 sets, 583 cells, 7,885 um2
   * - cells from synthesis
     - 36,823
     - 36,766
   * - cell area
     - 859,443 um2
     - 867,978 um2
   * - placed setup estimate, slow (flow)
     - +0.457 ns
     - +0.406 ns
   * - setup, slow / typical / fast (sign-off)
     - +0.566 / +0.837 / +0.959 ns
     - +0.509 / +0.804 / +0.944 ns
   * - hold, slow / typical / fast (sign-off)
     - +0.356 / +0.202 / +0.118 ns
     - +0.390 / +0.223 / +0.132 ns
   * - power at full load
     - 147.7 mW
     - 148.6 mW
   * - clock insertion from ``CLK_OUT``, slow / typical / fast
     - 2.322 / 1.447 / 0.950 ns
     - 2.257 / 1.421 / 0.933 ns
   * - clock skew, slow / typical / fast
     - 0.197 / 0.124 / 0.089 ns
     - 0.132 / 0.096 / 0.074 ns
   * - hold buffers against cell area
     - 2.70%
     - 2.65%, 2,864 cells
   * - idle against full-load cell power
     - 13.5%
     - 13.3% (7.33 against 54.99 mW)
   * - bus edges, slow (early / late margin)
     - 0.740 / 0.803 ns
     - 0.724 / 0.823 ns
   * - frame-clock latency
     - 5.00 cycles
     - 5.00 cycles

Recorded run
------------

The figures moved by more than 2% (cell area, hold slack, excepted
endpoints), so ``signoff run --record`` on the layout of ``17016e6`` (24.2
min) renewed ``runs/signoff.csv`` (commit ``b0a1af8``)::

   SIGNOFF PASS caramel_rx: 29 passed; not applicable: lock, frozen, levels, faults, record

Extra DRC rules and the strict antenna reading
----------------------------------------------

``make drc-extra`` (the kit's extra rules, which a release of over 10,000
cells leaves out, and among them the Pad rules) passes on the GDS of this
layout in 65.1 min. The bond pads are the kit's cell, so their Pad.fR
markers, where each meets its pad cell, are noted and left out, as in the
main run::

   PASS  drc          3 of 3 items passed, 3899 s
           note: not counted: 1166 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

That GDS was built in the working folder, and the release run's from a clean
clone. The two stream files differ in their bytes, but a KLayout comparison
of every cell's shapes and instances finds all 253 cells equal.

``make antenna-strict`` (23.4 min) finds no gate over the limit::

   antenna-nets: SRAM inputs: 442 markers, worst metal ratio 152.3 (limit 200), worst via ratio 0.90 (limit 20), 0 over
   antenna-nets: receiver configuration nets: 26 markers, worst metal ratio 76.7 (limit 200), worst via ratio 0.60 (limit 20), 0 over
   antenna-nets: other nets: 7391 markers, worst metal ratio 199.6 (limit 200), worst via ratio 1.04 (limit 20), 0 over
   antenna-nets: PASS, no gate outside the kit's macros is over the limit under the strict reading

Two own checks failed on the first full run of this layout and were mended
before the release run: the swapped-view timing read no LEF for the bond
pad, and the scan chain check counted the spare flops as flops off the
chains. The chain check now takes a name pattern for the spares and still
fails on any other flop off a chain.

Release run
-----------

The first release run, on a clean clone of ``b0a1af8``, ended
``SIGNOFF PASS caramel_rx: 30 passed; not applicable: lock, frozen, levels,
faults`` with the project's own eleven checks passing (33.2 min), and the
hand-off views were built (``handoff-check: PASS, 58 files``), but
``make handoff`` failed at its last step: ``doc/pinout.rst`` had not been
generated again since the bond pads came in. Commit ``06e2847`` adds the
generated pinout and changes nothing else. CI on the commits after it then
failed the floorplan check: the setup repair at placement puts inverter
pairs on some scan links, and the check's chain tracer followed buffers
only, so it lost chain 2 after 229 flops while the scan shift simulation of
the same netlist passed. Commit ``041d588`` makes the tracer follow
inverters, fails where a link inverts (seen on a copy of the placed DEF with
one such inverter made a buffer), and changes nothing of the layout. The
release run of ``06e2847`` was stopped, and the release run was repeated on
a clean clone of ``041d588``.

On the clean clone of ``041d588`` with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` took 35.8 min and ``make handoff``
1.0 min::

   SIGNOFF PASS caramel_rx: 30 passed; not applicable: lock, frozen, levels, faults
   signoff: 11 passed, 0 failed
   handoff-check: PASS, 58 files in build/handoff, none empty
   pinout: PASS, doc/pinout.rst is current and the four bad inputs fail

Every sign-off figure and own-check figure equals those of the recorded
run and of the first release run (the table above), and the GDS holds the
same 253 cells as the one that the extra rules read. At the release bars
only the chip bench's own runs count: mutants 93.3% (28 of 30, survivors 4
and 24) and 90.0% in control logic (18 of 20, survivors 92 and 98), lines
98.9% and branches 98.4%; gatesim 24 of 24, LVS 23 of 23, DRC with no
marker outside the kit's cells, record 17 of 17.

The hand-off folder (352 MB) holds every view that the README lists. The
abstract has 66 ports with 82 pin shapes, one over the opening of each bond
pad. From ``timing_summary.txt``::

   func slow_1p08V_125C: setup WNS 0.569 TNS 0.000, hold WNS 0.377 TNS 0.000, recovery WNS 1.911 TNS 0.000,
     removal WNS 0.698 TNS 0.000 ns (sign-off setup 0.509 hold 0.390); CLK_OUT insertion 2.292 skew 0.127 ns;
     bus margin 0.727 early 0.819 late ns
   func fast_1p32V_m40C: setup WNS 0.953 TNS 0.000, hold WNS 0.125 TNS 0.000, recovery WNS 3.163 TNS 0.000,
     removal WNS 0.244 TNS 0.000 ns (sign-off setup 0.944 hold 0.132)

From ``power.rpt`` (typical corner, ``func``, sign-off's power runs)::

   group                    instances  full load mW   idle mW  idle/load
   standard cells              144267        54.992     7.333      13.3%
   SRAMs                            8         4.740     0.090       1.9%
   pad ring                       170        79.154    39.730      50.2%
   receiver macro (estimate)         1         9.668     9.668     100.0%
   total                                    148.554    56.821      38.2%

CI (``.ci/run`` with an empty HOME) on a clean clone of ``041d588``: 15
passed, 0 failed, in 16 minutes 8 seconds.

Not covered: the inside of the kit's pads, bond pads and SRAMs and of the
receiver macro (black boxes to DRC and LVS), bond-wire geometry, for want of
a package drawing, and the receiver's timing and power views, which are our
assumptions.
