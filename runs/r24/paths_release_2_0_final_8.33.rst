.. Made by make stage-paths STAGE=final BUILD=/var/cache/caramel_rx/rel20_build/caramel_rx PATHS_DIR=build/paths/rel20_final_8.33 at commit bc2e7ff, from /var/cache/caramel_rx/rel20_build/caramel_rx/final/caramel_rx.odb.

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
     - +0.622
     - 0.000
     - 0
   * - func
     - slow
     - hold
     - +0.352
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.962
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
     - +2.137
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.352
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +5.789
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
     - 2.544
     - 0.305
   * - fast
     - 1.023
     - 0.113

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
     - +0.622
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
   * - 2
     - +0.622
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
   * - 3
     - +0.632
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
     - +0.640
     - framer
     - output bus
     - 1
     - -
     - 5.18
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[20]``
     - ``out_data[20]``
   * - 5
     - +0.652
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
     - +0.655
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
   * - 7
     - +0.656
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
   * - 8
     - +0.663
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
   * - 9
     - +0.664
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
   * - 10
     - +0.670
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
   * - 11
     - +0.714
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
   * - 12
     - +0.717
     - framer
     - output bus
     - 1
     - -
     - 5.09
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[9]``
     - ``out_data[9]``
   * - 13
     - +0.726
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
   * - 14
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
     - ``u_resamp/u_framer/bus_data[7]``
     - ``out_data[7]``
   * - 15
     - +0.730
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
   * - 16
     - +0.732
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
     - +0.787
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
     - +0.787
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
     - +0.792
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
     - +0.792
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
     - +0.792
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
     - +0.792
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
     - +0.882
     - skew buffers
     - SRAM read
     - 3
     - +0.060
     - 6.93
     - 100%
     - 0%
     - 58%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[2]``
   * - 27
     - +0.927
     - skew buffers
     - SRAM read
     - 3
     - +0.060
     - 6.89
     - 100%
     - 0%
     - 51%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[0]``
   * - 28
     - +0.930
     - Farrow
     - adder or accumulator
     - 36
     - -0.090
     - 6.72
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_resamp/u_farrow/stream[0]``
     - ``u_resamp/u_farrow/cubic_s[17]``
   * - 29
     - +0.931
     - skew buffers
     - SRAM read
     - 1
     - -0.055
     - 6.77
     - 100%
     - 0%
     - 53%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y[5]``
   * - 30
     - +0.933
     - skew buffers
     - SRAM read
     - 1
     - -0.057
     - 6.77
     - 100%
     - 0%
     - 48%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y[2]``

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
     - +0.622
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[21]``
     - -
   * - skew buffers
     - SRAM read
     - 4
     - +0.882
     - 0.000
     - 1 to 3 (2)
     - 0
     - 100%
     - 0%
     - 54%
     - ``u_skew[4]/y[2]``
     - +0.060
   * - Farrow
     - adder or accumulator
     - 1
     - +0.930
     - 0.000
     - 36 to 36 (36)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.090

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
     - +0.622
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[21]``
     - -
   * - SRAM read
     - 224
     - +0.882
     - 0.000
     - 0 to 3 (1)
     - 0
     - 100%
     - 0%
     - 63%
     - ``u_skew[4]/y[2]``
     - +0.060
   * - adder or accumulator
     - 365
     - +0.930
     - 0.000
     - 17 to 46 (36)
     - 1
     - 100%
     - 0%
     - 35%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.090
   * - multiplier
     - 91
     - +0.995
     - 0.000
     - 26 to 36 (32)
     - 0
     - 100%
     - 0%
     - 27%
     - ``u_demod/u_mixer/mixed[13]``
     - -0.054
   * - control
     - 97
     - +1.107
     - 0.000
     - 3 to 36 (13)
     - 7
     - 99%
     - 1%
     - 55%
     - ``u_skew[7]/u_sram/u_macro``
     - -0.299
   * - SPI crossing
     - 5
     - +1.340
     - 0.000
     - 45 to 45 (45)
     - 39
     - 100%
     - 0%
     - 58%
     - ``u_regs/g_delay[4].value[2]``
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
     - +0.622
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[21]``
     - -
   * - skew buffers
     - SRAM read
     - 224
     - +0.882
     - 0.000
     - 0 to 3 (1)
     - 0
     - 100%
     - 0%
     - 63%
     - ``u_skew[4]/y[2]``
     - +0.060
   * - Farrow
     - adder or accumulator
     - 16
     - +0.930
     - 0.000
     - 25 to 36 (32)
     - 0
     - 100%
     - 0%
     - 42%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.090
   * - mixer
     - multiplier
     - 27
     - +0.995
     - 0.000
     - 28 to 36 (31)
     - 0
     - 100%
     - 0%
     - 28%
     - ``u_demod/u_mixer/mixed[13]``
     - -0.054
   * - CIC
     - adder or accumulator
     - 318
     - +1.049
     - 0.000
     - 27 to 46 (37)
     - 0
     - 100%
     - 0%
     - 34%
     - ``u_demod/u_cic/integrator[2][3][1][22]``
     - -0.129
   * - Farrow
     - multiplier
     - 53
     - +1.069
     - 0.000
     - 26 to 34 (33)
     - 0
     - 100%
     - 0%
     - 28%
     - ``u_resamp/u_farrow/h2[17]``
     - -0.100
   * - skew buffers
     - control
     - 87
     - +1.107
     - 0.000
     - 8 to 17 (13)
     - 7
     - 99%
     - 1%
     - 57%
     - ``u_skew[7]/u_sram/u_macro``
     - -0.299
   * - lane receivers
     - control
     - 6
     - +1.123
     - 0.000
     - 34 to 36 (35)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_rx/u_lane[2]/candidate[0]``
     - -0.104
   * - NCO
     - multiplier
     - 4
     - +1.125
     - 0.000
     - 31 to 34 (32.5)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_demod/u_nco/phase[9]``
     - -0.026
   * - lane receivers
     - adder or accumulator
     - 10
     - +1.179
     - 0.000
     - 34 to 38 (36)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_rx/u_lane[8]/candidate[0]``
     - -0.083
   * - DPLL
     - multiplier
     - 7
     - +1.207
     - 0.000
     - 31 to 33 (32)
     - 0
     - 100%
     - 0%
     - 21%
     - ``u_resamp/u_dpll/scaled[15]``
     - -0.123
   * - NCO
     - adder or accumulator
     - 15
     - +1.273
     - 0.000
     - 17 to 27 (24)
     - 0
     - 100%
     - 0%
     - 41%
     - ``u_demod/u_nco/cosine[5]``
     - -0.291
   * - DPLL
     - adder or accumulator
     - 6
     - +1.339
     - 0.000
     - 35 to 37 (36)
     - 1
     - 100%
     - 0%
     - 22%
     - ``u_resamp/u_dpll/theta[31]``
     - -0.261
   * - SPI and registers
     - SPI crossing
     - 5
     - +1.340
     - 0.000
     - 45 to 45 (45)
     - 39
     - 100%
     - 0%
     - 58%
     - ``u_regs/g_delay[4].value[2]``
     - -
   * - NCO
     - control
     - 2
     - +1.506
     - 0.000
     - 24 to 24 (24)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_demod/u_nco/sine_magnitude[1]``
     - -0.291
   * - word align
     - control
     - 2
     - +1.510
     - 0.000
     - 3 to 8 (5.5)
     - 0
     - 100%
     - 0%
     - 49%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.602
