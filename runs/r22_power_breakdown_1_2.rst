Run r22: power breakdown of release 1.2
=======================================

Release 2.0 must draw at most 44.0 mW of standard-cell power at full load,
against release 1.2's 55.0 mW, and keep idle power at most 15% of that. This
run splits release 1.2's power by unit and by class, so that the savings can
be aimed.

What was run
------------

Release 1.2's layout was built again from commit ``997e082`` (release 1.2's
function at ``afaf85c`` with its records) on a new clone, with
``make gds PNR_THREADS=4`` and then ``make power-ratio``. With the default
configuration these build and measure the release 1.1 layout, which
revision 2 changes in 30 rerouted nets only. Run r21 read the same power on
both layouts. The breakdown was then taken with ``make power-breakdown`` at
``7dcfe10``, reading those two power runs.

The rebuild matches run r21 to the last recorded digit::

   idle standard-cell power 7.333 mW over 396427.04 ns
   full-load standard-cell power 54.992 mW over 76838.93 ns
   power-ratio: PASS, idle is 13.3% of full load (limit 15%)

.. list-table::
   :header-rows: 1

   * - figure
     - run r21
     - this run
   * - chip power, full load
     - 148.6 mW
     - 148.55 mW
   * - standard cells, full load
     - 55.0 mW
     - 54.99 mW
   * - standard cells, idle
     - 7.33 mW
     - 7.33 mW
   * - idle against full load
     - 13.3%
     - 13.3%

How the figures are obtained
----------------------------

Unit, cell count and the internal, switching and leakage columns are sums of
the power run's instance table (``power/instances.tsv``), with instances
mapped to units by their hierarchical names. Cells outside every unit that
drive a clock net form the clock tree. These are the tree buffers, and the
top-level clock gates, muxes and inverters. The rest is every other
standard cell: the repair and hold buffers that the layout adds at the top,
the slot counter, the reset logic, spares, fill, decap and tap cells. The
script checks that the table adds up to the report's chip, leakage, pad and
macro figures.

Sign-off's own ``clock_power_mw`` (0.018 mW) counts only the 31 cells
above the clock gates whose outputs the timer sees carrying a clock, so it
is no measure of the clock network. The classes come from one more timer
session on the run's own libraries, layout, parasitics and activity
(``scripts/power_classes.tcl``). It sums every instance again, and the
script refuses a class file whose sum differs from the instance table.

* Clock network. The standard cells on the nets from the receiver's
  ``CLK_OUT`` and the SPI and scan clock pads down to the register pins
  (1,501 cells), less the part of their switching power that charges the
  register clock pins. Their switching is split by the registers' Liberty
  pin capacitance against the net's total capacitance.
* Register clock pins. The internal power of every register with its data,
  scan, reset and output pins held still at their own duty, plus that
  share of the clock cells' switching.
* Register internal and switching. What remains of the registers' power.
* Combinational internal and switching. Every other standard cell.
* Leakage. The leakage column over all standard cells.

The 53 registers off the clock network are the spare flops, whose clocks
are tied low.

Standard cells by unit
----------------------

"Clock pins" is the internal power that the unit's registers draw at their
clock pins. It is part of the unit's internal power.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock pins (mW)
     - full load (mW)
     - share
     - idle (mW)
     - share
   * - lane receivers 0 to 7, each
     - 629 to 642
     - 117
     - 0.42
     - 0.61 to 0.63
     - 1.1%
     - 0.020
     - 0.3%
   * - frame lane
     - 636
     - 117
     - 0.42
     - 0.648
     - 1.2%
     - 0.026
     - 0.4%
   * - word aligner
     - 2,617
     - 494
     - 1.59
     - 2.849
     - 5.2%
     - 0.001
     - 0.0%
   * - skew buffers (SRAMs aside)
     - 3,467
     - 568
     - 1.98
     - 2.643
     - 4.8%
     - 0.167
     - 2.3%
   * - NCO and mixer
     - 5,452
     - 211
     - 0.67
     - 2.970
     - 5.4%
     - 0.350
     - 4.8%
   * - CIC
     - 5,815
     - 2,988
     - 9.86
     - 18.562
     - 33.8%
     - 0.006
     - 0.1%
   * - DPLL
     - 2,230
     - 348
     - 1.56
     - 2.280
     - 4.1%
     - 2.384
     - 32.5%
   * - framer
     - 1,239
     - 303
     - 0.95
     - 1.174
     - 2.1%
     - 0.001
     - 0.0%
   * - Farrow and history
     - 7,409
     - 1,601
     - 1.18
     - 3.542
     - 6.4%
     - 0.003
     - 0.0%
   * - registers (SPI)
     - 1,383
     - 316
     - 1.28
     - 1.291
     - 2.3%
     - 1.189
     - 16.2%
   * - clock tree
     - 1,499
     - 0
     -
     - 11.139
     - 20.3%
     - 1.609
     - 21.9%
   * - rest
     - 107,351
     - 153
     - 0.36
     - 2.957
     - 5.4%
     - 1.440
     - 19.6%
   * - standard cells
     - 144,185
     - 8,035
     - 23.21
     - 54.992
     -
     - 7.333
     -

Of the rest, the repair buffers draw 1.47 mW at full load and 0.73 mW idle,
the fan-out buffers 0.43 and 0.13 mW, and the 2,864 hold buffers 0.35 and
0.07 mW.

Standard cells by class
-----------------------

.. list-table::
   :header-rows: 1

   * - class
     - full load (mW)
     - share
     - idle (mW)
     - share
   * - clock network
     - 7.205
     - 13.1%
     - 1.103
     - 15.0%
   * - register clock pins
     - 27.149
     - 49.4%
     - 3.614
     - 49.3%
   * - register internal and switching
     - 12.442
     - 22.6%
     - 0.656
     - 8.9%
   * - combinational internal and switching
     - 8.185
     - 14.9%
     - 1.949
     - 26.6%
   * - leakage
     - 0.011
     - 0.0%
     - 0.011
     - 0.1%
   * - standard cells
     - 54.992
     -
     - 7.333
     -

Pad ring and macros
-------------------

.. list-table::
   :header-rows: 1

   * - group
     - full load (mW)
     - idle (mW)
   * - analog pads (22, of which the two ``adc_dco`` pads draw all)
     - 39.674
     - 39.676
   * - output pads (28, ``sg13g2_IOPadOut16mA``)
     - 39.478
     - 0.050
   * - input pads (12)
     - 0.002
     - 0.003
   * - pad ring
     - 79.154
     - 39.730
   * - macros (receiver and eight SRAMs)
     - 14.408
     - 9.758
   * - chip
     - 148.554
     - 56.821

Idle pad power is the two ``adc_dco`` pads, 19.85 and 19.83 mW, all of it
switching. The ADC's clock still runs at 120 MHz when every channel is off,
because it is the core clock and the DPLL keeps tracking. The kit's Liberty
gives the analog pad's ``padres`` pin 15 pF on the 3.3 V I/O supply, and
0.5 x 15 pF x (3.3 V)^2 x 240 M transitions/s is 19.6 mW per pad. The
charge is drawn by the ADC's LVDS driver, at its own swing, rather than from
the chip's supplies, so we read this figure as a property of the pad model.
It is outside the standard-cell targets in any case. The output pads drive
the 10.2 pF board load at 3.3 V and are quiet in idle apart from
``spi_miso`` (0.05 mW). The macros' idle 9.76 mW is the receiver's 9.6 mW
bias, which its Liberty states as leakage.

Observations
------------

* Register clock pins are half of the standard-cell power, at full load and
  in idle (27.1 mW and 3.6 mW). Every register is clocked at 120 MHz
  whether it loads or not. The clock network adds 7.2 mW, so the clock
  accounts for 62% of the total. Logic that switches draws 20.6 mW.
* The CIC draws 18.6 mW, a third of the total, and 9.9 mW of it is the
  clock pins of its 2,988 registers. Registers that load only on the
  decimated rate or on a slot can take a clock gate in place of their
  enable mux. That cut is the largest in reach, and it also shrinks the
  tree below the demodulator's gate.
* The clock tree draws 11.1 mW at full load, with 3.9 mW of it charging
  register pins. Fewer gated registers per leaf mean fewer leaf buffers.
* Leakage is 0.011 mW at the typical corner, so removing cells saves
  nothing through leakage. Only less toggling counts.
* Idle is the DPLL (2.38 mW), the clock tree (1.61 mW), the rest (1.44 mW,
  mostly repair buffers on always-clocked paths) and the SPI register file
  (1.19 mW). The register file's 316 flops are ungated and load only on a
  write, so a gate on them saves about 1.2 mW at full load and in idle
  alike. That matters because a saving only at full load raises the idle
  ratio. At 44.0 mW full load, the idle limit is 6.6 mW, 0.7 mW below
  today's idle.

Current ``main``
----------------

The same target ran on the build cache of ``main`` (read only), whose
power runs were made at ``5f68b34`` (their RTL hashes equal that commit's).
There the CIC and the receive side already carry the first savings:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (this run)
     - ``main`` at ``5f68b34``
   * - standard cells, full load
     - 54.99 mW
     - 42.34 mW
   * - standard cells, idle
     - 7.33 mW
     - 7.28 mW
   * - idle against full load
     - 13.3%
     - 17.2%
   * - CIC
     - 18.56 mW
     - 7.79 mW
   * - clock tree
     - 11.14 mW
     - 8.52 mW
   * - register clock pins
     - 27.15 mW
     - 17.83 mW
   * - SPI register file, idle
     - 1.19 mW
     - 1.20 mW

``main`` meets the 44.0 mW bound but breaks the idle limit (17.2% against
15%), because the savings so far touch full load alone. About 0.9 mW must
come off idle at that full load, and the DPLL, the register file and the
always-clocked repair buffers are where it lies.

Not checked and weaknesses
--------------------------

* The clock-pin split depends on the state in which the other pins are held.
  With every other pin held at 0 instead of at its own duty, the register
  clock pins read 30.8 mW instead of 27.1 mW, because the clock pin's
  Liberty tables depend on D and Q. The class totals are therefore good to
  a few milliwatts, while the unit totals are exact sums of sign-off's
  table.
* Glitches are not counted, as in sign-off's power run, and the CIC's
  combinational power is likely higher in silicon.
* The receiver macro's power is only what its Liberty states.
* The small test case (``tests/cases/power_breakdown_good``) takes its rows
  from this run, and its two bad copies lack the pad rows and the leakage
  column. A report folder built by hand in another way is not covered.
