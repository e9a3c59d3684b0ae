Run r20: revision 2 as a metal-only change
==========================================

Revision 2 adds ``CTRL.FRAME_STROBE`` and reads revision 2 in ``INFO``
(Caramel-RX interface specification, section Revision 2). It is built on
release 1.1's final layout (commit ``041d588``, run r19) from spare cells
and new wiring, with every cell where it was. The method is in the plan
(Caramel-RX plan, section Metal-only revision). This record covers the
patch, its layout, the review and the recorded sign-off of the revision's
configuration.

Patch
-----

The RTL patch adds the register in ``spi_regs``, its read-back and the
framer's term. Synthesis of the patched RTL gives 36,831 cells (36,895 by
sign-off's count), against 36,766 for release 1.1. The new register keeps
its RTL name, ``u_regs/frame_strobe``, as the name of the spare flop's
output net.

The gate-level patch is four cones over release 1.1's final nets: the
register's next state (CTRL write or hold), CTRL's bit 1 and INFO's bits 8
and 9 in the read value ahead of ``rd_hold``, and the next state of
``bus_strobe``. Synthesis onto the spare types alone gives 12 gates::

   _08_  spare_24_a21oi_0   read value bit 9, INFO term added
   _09_  spare_24_inv_1
   _10_  spare_28_a21oi_0   read value bit 8, INFO term removed
   _11_  spare_28_inv_1
   _12_  spare_31_a21oi_0   bus_strobe next state, every loaded word
   _13_  spare_31_inv_0
   _14_  spare_28_nand2_0   read address equal to CTRL
   _15_  spare_28_nor2_0
   _16_  spare_24_nand2_0
   _17_  spare_24_mux2_0    read value bit 1, CTRL reads FRAME_STROBE
   _18_  spare_28_mux2_0    register input, CTRL write or hold
   frame_strobe$_DFFE_PN0P_  spare_24_dff_0

.. list-table::
   :header-rows: 1

   * - spare
     - set
     - place (um)
     - output wire, estimated / routed (um)
   * - ``spare_24_dff_0``
     - 24
     - 1431.6, 1083.0
     - 1,321 / 1,385
   * - ``spare_28_mux2_0``
     - 28
     - 1250.9, 1260.6
     - 860 / 882
   * - ``spare_28_a21oi_0``
     - 28
     - 1241.5, 1260.6
     - 738 / 584
   * - ``spare_28_nor2_0``
     - 28
     - 1262.4, 1256.9
     - 508 / 542
   * - ``spare_28_nand2_0``
     - 28
     - 1260.0, 1260.6
     - 433 / 447
   * - ``spare_24_mux2_0``
     - 24
     - 1429.4, 1079.2
     - 379 / 372
   * - ``spare_24_a21oi_0``
     - 24
     - 1418.6, 1075.4
     - 260 / 340
   * - ``spare_31_a21oi_0``
     - 31
     - 2310.5, 1260.6
     - 285 / 288
   * - ``spare_28_inv_1``
     - 28
     - 1248.0, 1249.3
     - 235 / 255
   * - ``spare_31_inv_0``
     - 31
     - 2314.6, 1253.1
     - 229 / 248
   * - ``spare_24_nand2_0``
     - 24
     - 1438.6, 1075.4
     - 140 / 133
   * - ``spare_24_inv_1``
     - 24
     - 1422.7, 1075.4
     - 42 / 44

The lengths are those of every net the gate touches, as the assignment
weighs them. The first cut of the framer term took over an input of a gate
that also feeds ``seq`` and ``pending``, and sign-off's ``equiv`` failed on
five registers. The term now joins ``bus_strobe``'s own next state. With
the register's input mux in set 24, beside the flop, the CTRL write strobe
missed hold by 18 ps in shift mode at the fast corner, so the mux stands in
set 28. No cell was added for either.

Layout
------

The metal stage routes the 30 changed nets on Metal1 to Metal3 and holds
every other net. It ends::

   STAGE final: 43 pins connected, 12 new nets, 30 nets changed
   STAGE final: 0 nets break the antenna rules
   STAGE final: 0 router violations on the whole database
   STAGE final: 144446 cells, none added, removed, moved or resized

.. image:: ../doc/eco_wires.png
   :width: 480

The picture shows the core with the macros in grey, the changed wires by
layer (Metal1 blue, Metal2 green, Metal3 orange), the spares used (red, by
set) and the cells they meet (black). The longest wire is the register's
own output, 1.3 mm from set 24 to the framer's set 31 at the east edge.

``make mask-diff`` compares release 1.1's GDS with the revision's, layer by
layer with an XOR, and fails on any held layer that differs (seen to fail on
a copy with one Metal5 shape moved)::

   Metal1.drawing   2624527  2624560   50    21.626 differs
   Metal2.drawing   1354566  1355104  205   567.014 differs
   Via2.drawing     1050989  1051204  305    11.010 differs
   Metal3.drawing    613735   614132  142   596.729 differs
   Via3.drawing      774033   774033    0     0.000
   Metal4.filler     256126   256126    0     0.000

Metal1, Via1, Metal2, Via2 and Metal3 differ, with their fill. Every other
layer, fill included, is equal.

Timing
------

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - release 1.1
     - revision 2
   * - setup, func, slow / typical / fast (sign-off)
     - +0.509 / +0.804 / +0.944
     - +0.509 / +0.804 / +0.944
   * - hold, func, slow / typical / fast (sign-off)
     - +0.390 / +0.223 / +0.132
     - +0.390 / +0.223 / +0.132
   * - hold, shift, fast (sign-off)
     - +0.132
     - +0.090, ``wr_addr[3]`` into ``spare_24_dff_0``
   * - setup / hold, flow, slow
     - +0.573 / +0.380
     - +0.573 / +0.380
   * - setup / hold, flow, fast
     - +0.956 / +0.125
     - +0.956 / +0.125 (func), +0.092 (shift hold)

Release 1.1's column is run r19. The new paths have slack to spare except
the one hold path in shift mode. The flop adds a sink to the core clock's
leaf ``clknet_leaf_39__1156_`` (now 8 sinks), where it is reached
2.250 / 1.387 / 0.903 ns after ``CLK_OUT``. Insertion and skew of the tree
are unchanged: 2.257 / 1.421 / 0.933 ns and 0.132 / 0.096 / 0.074 ns.

Review
------

A review read the revision before its release route, with the interface
note's revision 2 section, the gate-level patch, its bindings and spare
table, and the frozen configuration (findings 21 to 30 in Caramel-RX design
review). A trial route had been made first to see that the patch fits. The
reviewer traced every tapped net in release 1.1's final netlist and
compared the next state of the changed registers and all 16 read-back bits
at all 128 addresses with the patched RTL, and found no fault in the
patch. What it did find, and what was done:

* With FRAME_STROBE set, frames that follow with no idle word keep the
  strobe high across them (205 of 551 frames at 8% fast). The interface
  note now says so, and the ``frame_clock`` run is checked with the bit
  set and fails unless such frames occur (206 of 550 on the patched RTL).
* The advice to change the bit between frames could not be followed. The
  note now asks for the change with the framer in reset, and gives the
  window in which a write during a frame lands.
* The patch that had passed ``equiv`` was not yet committed, the frozen
  configuration excepted every spare, and the revision's chain check read
  release 1.1's placed netlist. All three are fixed.
* The new flop is off the chains and can hold shifted data after a scan
  test. The note requires a chip reset after test mode, and the ``scan``
  run checks that CTRL reads 0 after it.

Bench
-----

The revision's bench (``eco/tb.patch``, ``eco/model.patch``) checks the
strobe of every word against FRAME_STROBE, INFO 0x0283 and CTRL's read-back.
Run ``frame_strobe`` writes the bit during frames four times, at both ends
of the window, and with every channel off. Run ``resets`` (the former
``chip_reset`` and ``soft_reset``) sets the bit, then checks that a chip
reset in mid-traffic clears it and a soft reset written as 0x0003 keeps it.
On release 1.1's RTL no run passes::

   ERROR INFO reads 00000183: CIC order outside 3 to 5 or wrong channels and revision
   ERROR out_strobe 0 on word 4 of the frame from cycle 3642, loaded in cycle 3650, against FRAME_STROBE 1
   ERROR CTRL.FRAME_STROBE alone: register 00000002 reads 00000000, expected 00000002

On the patched RTL, its synthesized netlist and the revision's final
netlist, every run passes (sign-off ``bench`` and ``gatesim``, 24 of 24 on
both netlists from four start states). The twelve runs took 33.1 s
together in the recorded run, against 40 s, but 39.0 s on a loaded machine
and 46 s in the release run r21.

Mutants of the patched design: 29 of 30 caught in the draw over all
modules (96.7%, bar 85%) and 18 of 20 in control logic (90.0%, bar 70%).
The mutant drawn in the new logic (the CTRL decode into ``frame_strobe``)
is caught by ``frame_strobe``. Survivors 4, 92 and 98 behave as the design
at the ports: 4 as in run r19, 92 shows the written word on the SRAM output
only in a cycle that no register samples, and 98 differs only while an
SRAM access is pending, about 200 core cycles before the next write of
SRAM_ADDR can arrive. Coverage by the bench alone: 98.9% of lines, 98.4% of
branches.

Sign-off
--------

The revision's configuration was run with ``--record`` on this layout, at
commit ``168bd4c`` (commit ``48dd963`` holds its figures)::

   PASS  frozen       16 of 16 items passed
   PASS  equiv         6 of 6 items passed
   PASS  lvs          23 of 23 items passed
   PASS  drc           3 of 3 items passed
   PASS  mutants       2 of 2 items passed
   SIGNOFF PASS caramel_rx_eco1: 31 passed; not applicable: levels, faults, record

``frozen`` keeps ports, pins, pin order, outline, placement, base layers,
the clock tree and every layer from Via3 up, and gives cells added,
removed, moved and resized 0 and nets rerouted 30. Its one exception is
``spare_24_dff_0``, the new sink on the core clock. Power at full load is
148.6 mW, as for release 1.1. The project's own checks ran on the
revision's layout: clock insertion and skew as above, with the new sink
among them, hold buffers 2.65%, bus edges with the new flop's output held
at 0 and at 1, the chain check naming ``spare_24_dff_0`` as the one
functional flop off the chains, the four-state reset check watching
FRAME_STROBE, latency 5.00 cycles, swapped receiver views, the bond pad
load and the pinout. The stricter antenna reading finds the figures of
release 1.1 (worst 152.3 into the SRAMs, 76.7 into ``CFG``, 199.6
anywhere). The kit's extra DRC rules (``make drc-extra
CONFIG=caramel_rx_eco1``, 66.8 min) find no marker on the revision's GDS
outside the kit's cells, where the bond pads' 1,166 Pad.fR markers stand
as in release 1.1::

   PASS  drc          3 of 3 items passed, 4005 s
           note: not counted: 1166 markers inside black boxes, where a bond pad meets its I/O cell

Open
----

* The new flop is outside scan, so its gates are hardly testable by scan
  patterns, and pattern generation must treat it as a non-scan cell.
* The ``scan`` run's new check has run on the RTL only, since sign-off's
  gate-level runs leave the test-mode run out.
* Hold into the new flop in shift mode is +0.090 ns at the fast corner,
  the chip's thinnest, and its 1.3 mm output net is driven by the spare
  flop itself.
* The bench's twelve runs take 33 to 46 s, over the 40 s budget at times
  (run r21).
