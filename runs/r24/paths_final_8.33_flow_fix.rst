.. Made by make stage-paths STAGE=final PATHS_DIR=build/paths/final_8.33_flowfix at commit 200bcf1 with local changes, from build/caramel_rx/final/caramel_rx.odb.

Timing of the final database at 8.33 ns, propagated clocks, each mode and corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - func
     - slow
     - setup
     - +0.634
     - 0.000
     - 0
   * - func
     - slow
     - hold
     - +0.351
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.965
     - 0.000
     - 0
   * - func
     - fast
     - hold
     - +0.115
     - 0.000
     - 0
   * - shift
     - slow
     - setup
     - +2.035
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.351
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +5.760
     - 0.000
     - 0
   * - shift
     - fast
     - hold
     - +0.115
     - 0.000
     - 0

Clock tree of ``core_clk``, as the clock check reads it.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion from CLK_OUT (ns)
     - skew (ns)
   * - slow
     - 2.529
     - 0.275
   * - fast
     - 1.024
     - 0.108

The 30 worst setup endpoints, func, slow corner.

.. list-table::
   :header-rows: 1

   * - rank
     - slack (ns)
     - unit
     - class
     - depth
     - skew (ns)
     - data path (ns)
     - cell
     - wire
     - wire load
     - hold buffers
     - startpoint
     - endpoint
   * - 1
     - +0.634
     - framer
     - output bus
     - 1
     - -
     - 5.20
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[22]``
     - ``out_data[22]``
   * - 2
     - +0.637
     - framer
     - output bus
     - 1
     - -
     - 5.20
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[21]``
     - ``out_data[21]``
   * - 3
     - +0.644
     - framer
     - output bus
     - 1
     - -
     - 5.19
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[23]``
     - ``out_data[23]``
   * - 4
     - +0.649
     - framer
     - output bus
     - 1
     - -
     - 5.19
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[20]``
     - ``out_data[20]``
   * - 5
     - +0.679
     - framer
     - output bus
     - 3
     - -
     - 5.20
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[0]``
     - ``out_data[0]``
   * - 6
     - +0.681
     - framer
     - output bus
     - 1
     - -
     - 5.16
     - 100%
     - 0%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[18]``
     - ``out_data[18]``
   * - 7
     - +0.681
     - framer
     - output bus
     - 3
     - -
     - 5.20
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[1]``
     - ``out_data[1]``
   * - 8
     - +0.681
     - framer
     - output bus
     - 1
     - -
     - 5.16
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[19]``
     - ``out_data[19]``
   * - 9
     - +0.683
     - framer
     - output bus
     - 3
     - -
     - 5.19
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[2]``
     - ``out_data[2]``
   * - 10
     - +0.690
     - framer
     - output bus
     - 3
     - -
     - 5.20
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[3]``
     - ``out_data[3]``
   * - 11
     - +0.716
     - framer
     - output bus
     - 1
     - -
     - 5.10
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[9]``
     - ``out_data[9]``
   * - 12
     - +0.726
     - framer
     - output bus
     - 1
     - -
     - 5.08
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[7]``
     - ``out_data[7]``
   * - 13
     - +0.727
     - framer
     - output bus
     - 1
     - -
     - 5.11
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[17]``
     - ``out_data[17]``
   * - 14
     - +0.728
     - framer
     - output bus
     - 1
     - -
     - 5.08
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[8]``
     - ``out_data[8]``
   * - 15
     - +0.729
     - framer
     - output bus
     - 1
     - -
     - 5.08
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[6]``
     - ``out_data[6]``
   * - 16
     - +0.737
     - framer
     - output bus
     - 1
     - -
     - 5.10
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[16]``
     - ``out_data[16]``
   * - 17
     - +0.759
     - framer
     - output bus
     - 1
     - -
     - 5.08
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[10]``
     - ``out_data[10]``
   * - 18
     - +0.759
     - framer
     - output bus
     - 1
     - -
     - 5.08
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[11]``
     - ``out_data[11]``
   * - 19
     - +0.760
     - framer
     - output bus
     - 1
     - -
     - 5.08
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_strobe``
     - ``out_strobe``
   * - 20
     - +0.814
     - framer
     - output bus
     - 1
     - -
     - 5.07
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[4]``
     - ``out_data[4]``
   * - 21
     - +0.814
     - framer
     - output bus
     - 1
     - -
     - 5.07
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[5]``
     - ``out_data[5]``
   * - 22
     - +0.819
     - framer
     - output bus
     - 1
     - -
     - 5.08
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[12]``
     - ``out_data[12]``
   * - 23
     - +0.820
     - framer
     - output bus
     - 1
     - -
     - 5.08
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[15]``
     - ``out_data[15]``
   * - 24
     - +0.820
     - framer
     - output bus
     - 1
     - -
     - 5.08
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[14]``
     - ``out_data[14]``
   * - 25
     - +0.820
     - framer
     - output bus
     - 1
     - -
     - 5.08
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[13]``
     - ``out_data[13]``
   * - 26
     - +0.846
     - CIC
     - adder or accumulator
     - 37
     - -0.130
     - 6.72
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_demod/u_cic/turn[2]``
     - ``u_demod/u_cic/history[10][0][18]``
   * - 27
     - +0.854
     - CIC
     - adder or accumulator
     - 37
     - -0.120
     - 6.72
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_demod/u_cic/turn[2]``
     - ``u_demod/u_cic/history[11][0][18]``
   * - 28
     - +0.863
     - CIC
     - adder or accumulator
     - 37
     - -0.112
     - 6.72
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_demod/u_cic/turn[2]``
     - ``u_demod/u_cic/history[9][0][18]``
   * - 29
     - +0.872
     - CIC
     - adder or accumulator
     - 37
     - -0.103
     - 6.72
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_demod/u_cic/turn[2]``
     - ``u_demod/u_cic/history[15][0][18]``
   * - 30
     - +0.885
     - skew buffers
     - SRAM read
     - 3
     - +0.060
     - 6.93
     - 100%
     - 0%
     - 57%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[2]``

The 30 worst setup endpoints by unit and class.

.. list-table::
   :header-rows: 1

   * - unit
     - class
     - endpoints
     - worst slack (ns)
     - TNS (ns)
     - depth, median
     - hold buffers, most
     - cell
     - wire
     - wire load
     - worst endpoint
     - its skew (ns)
   * - framer
     - output bus
     - 25
     - +0.634
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[22]``
     - -
   * - CIC
     - adder or accumulator
     - 4
     - +0.846
     - 0.000
     - 37 to 37 (37)
     - 0
     - 100%
     - 0%
     - 37%
     - ``u_demod/u_cic/history[10][0][18]``
     - -0.130
   * - skew buffers
     - SRAM read
     - 1
     - +0.885
     - 0.000
     - 3 to 3 (3)
     - 0
     - 100%
     - 0%
     - 57%
     - ``u_skew[4]/y[2]``
     - +0.060

Setup endpoints under 1.67 ns of slack by class, func, slow corner.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst slack (ns)
     - TNS (ns)
     - depth, median
     - hold buffers, most
     - cell
     - wire
     - wire load
     - worst endpoint
     - its skew (ns)
   * - output bus
     - 25
     - +0.634
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[22]``
     - -
   * - adder or accumulator
     - 436
     - +0.846
     - 0.000
     - 22 to 48 (36)
     - 1
     - 100%
     - 0%
     - 34%
     - ``u_demod/u_cic/history[10][0][18]``
     - -0.130
   * - SRAM read
     - 224
     - +0.885
     - 0.000
     - 0 to 3 (1)
     - 0
     - 100%
     - 0%
     - 62%
     - ``u_skew[4]/y[2]``
     - +0.060
   * - multiplier
     - 89
     - +0.946
     - 0.000
     - 26 to 37 (31)
     - 0
     - 100%
     - 0%
     - 28%
     - ``u_demod/u_mixer/mixed[69]``
     - -0.039
   * - control
     - 102
     - +1.061
     - 0.000
     - 3 to 36 (13)
     - 8
     - 99%
     - 1%
     - 56%
     - ``u_skew[7]/u_sram/u_macro``
     - -0.299
   * - SPI crossing
     - 2
     - +1.456
     - 0.000
     - 39 to 41 (40)
     - 30
     - 100%
     - 0%
     - 55%
     - ``u_regs/rd_hold[3]``
     - -

Setup endpoints under 1.67 ns of slack by unit and class, func, slow corner.

.. list-table::
   :header-rows: 1

   * - unit
     - class
     - endpoints
     - worst slack (ns)
     - TNS (ns)
     - depth, median
     - hold buffers, most
     - cell
     - wire
     - wire load
     - worst endpoint
     - its skew (ns)
   * - framer
     - output bus
     - 25
     - +0.634
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[22]``
     - -
   * - CIC
     - adder or accumulator
     - 391
     - +0.846
     - 0.000
     - 27 to 48 (36)
     - 0
     - 100%
     - 0%
     - 34%
     - ``u_demod/u_cic/history[10][0][18]``
     - -0.130
   * - skew buffers
     - SRAM read
     - 224
     - +0.885
     - 0.000
     - 0 to 3 (1)
     - 0
     - 100%
     - 0%
     - 62%
     - ``u_skew[4]/y[2]``
     - +0.060
   * - mixer
     - multiplier
     - 26
     - +0.946
     - 0.000
     - 28 to 36 (31)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_demod/u_mixer/mixed[69]``
     - -0.039
   * - skew buffers
     - control
     - 93
     - +1.061
     - 0.000
     - 8 to 17 (13)
     - 8
     - 99%
     - 1%
     - 58%
     - ``u_skew[7]/u_sram/u_macro``
     - -0.299
   * - lane receivers
     - adder or accumulator
     - 11
     - +1.083
     - 0.000
     - 23 to 38 (36)
     - 0
     - 100%
     - 0%
     - 37%
     - ``u_rx/u_lane[8]/candidate[0]``
     - -0.082
   * - lane receivers
     - control
     - 6
     - +1.101
     - 0.000
     - 34 to 36 (35)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_rx/u_lane[2]/candidate[0]``
     - -0.103
   * - Farrow
     - multiplier
     - 52
     - +1.113
     - 0.000
     - 26 to 34 (31)
     - 0
     - 100%
     - 0%
     - 27%
     - ``u_resamp/u_farrow/h2[17]``
     - -0.098
   * - Farrow
     - adder or accumulator
     - 13
     - +1.155
     - 0.000
     - 28 to 36 (32)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_resamp/u_farrow/cubic_s[18]``
     - -0.080
   * - NCO
     - adder or accumulator
     - 15
     - +1.186
     - 0.000
     - 22 to 25 (24)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_demod/u_nco/cosine[5]``
     - -0.282
   * - NCO
     - multiplier
     - 4
     - +1.208
     - 0.000
     - 34 to 37 (35.5)
     - 0
     - 100%
     - 0%
     - 31%
     - ``u_demod/u_nco/phase[9]``
     - -0.025
   * - DPLL
     - multiplier
     - 7
     - +1.217
     - 0.000
     - 31 to 33 (32)
     - 0
     - 100%
     - 0%
     - 21%
     - ``u_resamp/u_dpll/scaled[15]``
     - -0.127
   * - DPLL
     - adder or accumulator
     - 6
     - +1.341
     - 0.000
     - 35 to 37 (36)
     - 1
     - 100%
     - 0%
     - 22%
     - ``u_resamp/u_dpll/theta[31]``
     - -0.251
   * - SPI and registers
     - SPI crossing
     - 2
     - +1.456
     - 0.000
     - 39 to 41 (40)
     - 30
     - 100%
     - 0%
     - 55%
     - ``u_regs/rd_hold[3]``
     - -
   * - word align
     - control
     - 2
     - +1.508
     - 0.000
     - 3 to 8 (5.5)
     - 0
     - 100%
     - 0%
     - 49%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.602
   * - NCO
     - control
     - 1
     - +1.539
     - 0.000
     - 24 to 24 (24)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_demod/u_nco/sine_magnitude[1]``
     - -0.282
