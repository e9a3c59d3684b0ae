Run r02: first routed layout
============================

The flow ran from the scan netlist to the final database with the clock
tree, global and detailed routing, a hold ECO on the routed database and
fill cells. Figures come from ``make finish timing``, which times each corner
in a session of its own on extracted wires, as sign-off does. Parasitics use
the kit's nominal extraction rules with the capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one.

Timing without wires
--------------------

The routed stages had been timed after ``extract_parasitics`` alone. The
extraction reaches the timer only through a SPEF file, so those figures had no
wire load at all: insertion fell from 2.07 ns at the tree to 1.36 ns after
routing, setup read -1.0 ns and hold -0.35 ns. Timed again with SPEF, the
same database had setup -0.18 ns at the slow corner (the output bus only) and
hold +0.16 ns slow, +0.04 ns fast. The SRAM hold misses and most of the bus
setup miss were artefacts of this. Every routed stage now writes and reads a
SPEF for each corner.

Output bus
----------

The bus was padded for hold by 16 buffers a bit (2 ns). Two causes met:

* The divider's output drove the framer's logic and reached its pad through
  two inverters that placement had added on that shared net, so out_clk came
  1.3 ns after the data at the slow corner. Hold repair then delayed every
  data bit to match.
* With both corners in one session, the generated clock's latency mixes the
  corners (10.6 ns for hold where one corner gives 7.9 ns), so the repair saw
  misses that do not exist at either corner.

The out_clk definition in the constraints is correct: the clock is generated
on the port from the divider's clock pin, and the path from the divider to the
pad holds no gate or enable, so no constraint was changed. The window of
+/-1.5 ns is written as ``-max -1.5`` and ``-min 1.5`` on purpose, which the
timer notes as a minimum above the maximum.

At the clock tree, each of the 26 pads (24 data bits, strobe, out_clk) now
gets one ``sg13g2_buf_8`` straight from its register. The other loads of each
register move behind a buffer of their own, and the register, the test-mode
mux of the four low bits and the driver stand in a row at the core's edge,
level with the pad. The nets from register to pad are dont_touch.

A single cluster at the out_clk pad was tried first. The pads span 2.3 mm of
the east edge, so the farthest bits ran 1.2 mm of wire into their pads. The
estimated pad delay rose from 4.6 ns to 5.5 ns and setup missed by 0.11 ns at
the tree. With each register at its own pad, the 26 registers sit on nine
leaves of the framer's tree, and the window holds with margin:

.. list-table::
   :header-rows: 1

   * - bus slack (ns)
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - before, final, with SPEF
     - -0.18
     - 0.81
     - 0.61
     - 1.18
   * - after, clock tree
     - 0.24
     - 0.57
     - 0.59
     - 0.83
   * - after, final
     - 0.60
     - 0.62
     - 0.96
     - 0.88

Reset nets
----------

Timing-driven placement had strung the resets behind the four test-mode
muxes into chains, up to 27 buffers on the datapath reset, which took 2.5 ns
of the half-cycle recovery check into the falling-edge capture flops (slack
0.29 ns). The clock tree stage takes the 1,159 buffers off these nets and
``repair_design`` builds trees within the fanout limit. The worst recovery
slack is now 1.24 ns at the slow corner.

Hold ECO and shift mode
-----------------------

The new ``eco`` stage, between detailed routing and finishing, reads the
routed database, extracts both corners, repairs hold with the 0.10 ns margin,
destroys the wires of every net whose pins changed or moved, and routes them
again. From the tree on, hold is repaired in the shift mode too. The sign-off
shift constraints are read into scenes of their own beside the functional
corners, so both modes are repaired in one session. The ECO added 1,275 hold
buffers and touched 2,016 nets. Routing stayed clean.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow / fast (ns)
     - hold WNS slow / fast (ns)
     - hold cells
     - cell area (um2)
   * - cts
     - 0.242 / 0.592
     - 0.201 / 0.100
     - 1,350 (1.4%)
     - 840,795
   * - groute
     - 0.592 / 0.915
     - 0.230 / 0.099
     - 1,500 (1.6%)
     - 850,063
   * - droute
     - 0.052 / 0.960
     - 0.223 / 0.033
     - 1,500 (1.6%)
     - 850,063
   * - eco and final
     - 0.049 / 0.960
     - 0.369 / 0.122
     - 2,775 (2.6%)
     - 859,340

TNS is zero in every row. Global routing had no overflow, detailed routing
and the ECO route left no router violation and no antenna net. The final
database has 46,889 cells at 55.4% utilization. The insertion delay from
CLK_OUT is 2.02 to 2.20 ns at the slow corner (0.18 ns skew) and 0.82 to
0.90 ns at the fast one.

Sign-off timing
---------------

The timing checks of sign-off ran on the final database. ``parasitics``
(3 of 3), ``corners`` (12 of 12), ``electrical`` (19 of 19), ``clocks``
(13 of 13), ``exceptions`` (3 of 3), ``constrained`` (19 of 19) and ``sdc``
(22 of 22) passed. A first run had failed ``parasitics`` on the 26 bus tap
nets, whose names equalled their buffers' names, and they were renamed.
Sign-off reads hold at +0.126 ns in the worst mode and corner. ``slack``
passed every functional item and failed in the shift mode only:

.. code-block:: text

   fail output_setup/shift/slow_1p08V_125C: -7.6822 ns, u_regs/spi_miso$_DFF_PN0_/Q to spi_miso
   fail output_setup/shift/typ_1p20V_25C: -4.8227 ns, u_regs/spi_miso$_DFF_PN0_/Q to spi_miso
   fail output_setup/shift/fast_1p32V_m40C: -3.3869 ns, u_regs/spi_miso$_DFF_PN0_/Q to spi_miso
   fail setup/shift/typ_1p20V_25C: -0.024832 ns, scan_in[0] to u_regs/spi_miso$_DFF_PN0_/SCD
   fail setup/shift/fast_1p32V_m40C: -0.090253 ns, scan_in[0] to u_regs/spi_miso$_DFF_PN0_/SCD

* ``spi_miso`` is launched on the falling edge of the SPI clock, which is
  scan_clk in shift mode, and the shift constraints ask for it at half the
  scan period.
* ``scan_in[0]`` feeds the head of chain 0, ``u_regs/spi_miso``, a
  falling-edge flop. The input arrives at half the period and the capture is
  on the falling edge, which leaves only the clock insertion for the pad and
  the wire.

Both are set by the shift constraints and the chain order, not by the
layout, and are still open.

Not done
--------

* Metal fill. The previous fill script stopped with a type error before it
  drew anything. A tiled version took 10 minutes and filled only a small part
  of the free area, so it was not committed. The GDS, and with it drc, lvs and
  density, were therefore not checked.
* The full sign-off run was not started in this run.
* The scan shift simulation and the equivalence check were not run on the
  routed netlist.
