.. Made by make stage-paths STAGE=cts at commit 8ea28e7, from build/caramel_rx/cts/caramel_rx.odb.

Timing of the cts database at 8.33 ns, propagated clocks, each mode and corner in a session of its own.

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
     - +0.216
     - 0.000
     - 0
   * - func
     - slow
     - hold
     - +0.235
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.571
     - 0.000
     - 0
   * - func
     - fast
     - hold
     - +0.100
     - 0.000
     - 0
   * - shift
     - slow
     - setup
     - +1.437
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.235
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +5.162
     - 0.000
     - 0
   * - shift
     - fast
     - hold
     - +0.100
     - 0.000
     - 0

Clock tree of ``core_clk``, as the clock check reads it.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion from CLK_OUT (ns)
     - skew (ns)
   * - slow
     - 2.507
     - 0.185
   * - fast
     - 1.117
     - 0.099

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
     - +0.216
     - framer
     - output bus
     - 1
     - -
     - 5.68
     - 95%
     - 5%
     - 2%
     - 0
     - ``u_resamp/u_framer/bus_data[23]``
     - ``out_data[23]``
   * - 2
     - +0.277
     - framer
     - output bus
     - 1
     - -
     - 5.62
     - 96%
     - 4%
     - 2%
     - 0
     - ``u_resamp/u_framer/bus_data[22]``
     - ``out_data[22]``
   * - 3
     - +0.327
     - framer
     - output bus
     - 1
     - -
     - 5.57
     - 96%
     - 4%
     - 2%
     - 0
     - ``u_resamp/u_framer/bus_data[21]``
     - ``out_data[21]``
   * - 4
     - +0.379
     - framer
     - output bus
     - 1
     - -
     - 5.52
     - 97%
     - 3%
     - 2%
     - 0
     - ``u_resamp/u_framer/bus_data[20]``
     - ``out_data[20]``
   * - 5
     - +0.465
     - framer
     - output bus
     - 1
     - -
     - 5.43
     - 97%
     - 3%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[19]``
     - ``out_data[19]``
   * - 6
     - +0.509
     - framer
     - output bus
     - 1
     - -
     - 5.39
     - 97%
     - 3%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[18]``
     - ``out_data[18]``
   * - 7
     - +0.643
     - framer
     - output bus
     - 3
     - -
     - 5.29
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[0]``
     - ``out_data[0]``
   * - 8
     - +0.646
     - framer
     - output bus
     - 3
     - -
     - 5.29
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[3]``
     - ``out_data[3]``
   * - 9
     - +0.647
     - framer
     - output bus
     - 3
     - -
     - 5.29
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[1]``
     - ``out_data[1]``
   * - 10
     - +0.648
     - framer
     - output bus
     - 3
     - -
     - 5.28
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[2]``
     - ``out_data[2]``
   * - 11
     - +0.669
     - framer
     - output bus
     - 1
     - -
     - 5.23
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[17]``
     - ``out_data[17]``
   * - 12
     - +0.707
     - framer
     - output bus
     - 1
     - -
     - 5.19
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[16]``
     - ``out_data[16]``
   * - 13
     - +0.733
     - framer
     - output bus
     - 1
     - -
     - 5.18
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[9]``
     - ``out_data[9]``
   * - 14
     - +0.742
     - framer
     - output bus
     - 1
     - -
     - 5.17
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[7]``
     - ``out_data[7]``
   * - 15
     - +0.742
     - framer
     - output bus
     - 1
     - -
     - 5.17
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[6]``
     - ``out_data[6]``
   * - 16
     - +0.743
     - framer
     - output bus
     - 1
     - -
     - 5.17
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[8]``
     - ``out_data[8]``
   * - 17
     - +0.759
     - framer
     - output bus
     - 1
     - -
     - 5.17
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_strobe``
     - ``out_strobe``
   * - 18
     - +0.761
     - framer
     - output bus
     - 1
     - -
     - 5.18
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[11]``
     - ``out_data[11]``
   * - 19
     - +0.763
     - framer
     - output bus
     - 1
     - -
     - 5.17
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[10]``
     - ``out_data[10]``
   * - 20
     - +0.768
     - framer
     - output bus
     - 1
     - -
     - 5.17
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[5]``
     - ``out_data[5]``
   * - 21
     - +0.769
     - framer
     - output bus
     - 1
     - -
     - 5.17
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[12]``
     - ``out_data[12]``
   * - 22
     - +0.770
     - framer
     - output bus
     - 1
     - -
     - 5.17
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[15]``
     - ``out_data[15]``
   * - 23
     - +0.770
     - framer
     - output bus
     - 1
     - -
     - 5.16
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[4]``
     - ``out_data[4]``
   * - 24
     - +0.771
     - framer
     - output bus
     - 1
     - -
     - 5.17
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[13]``
     - ``out_data[13]``
   * - 25
     - +0.772
     - framer
     - output bus
     - 1
     - -
     - 5.17
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[14]``
     - ``out_data[14]``
   * - 26
     - +0.835
     - skew buffers
     - SRAM read
     - 3
     - +0.048
     - 6.96
     - 100%
     - 0%
     - 64%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[2]``
   * - 27
     - +0.892
     - skew buffers
     - SRAM read
     - 1
     - -0.082
     - 6.78
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y[2]``
   * - 28
     - +0.895
     - skew buffers
     - SRAM read
     - 1
     - -0.081
     - 6.78
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y[5]``
   * - 29
     - +0.896
     - skew buffers
     - SRAM read
     - 1
     - -0.080
     - 6.78
     - 100%
     - 0%
     - 43%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y[9]``
   * - 30
     - +0.896
     - skew buffers
     - SRAM read
     - 1
     - -0.080
     - 6.78
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y[8]``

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
     - +0.216
     - 0.000
     - 1 to 3 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - skew buffers
     - SRAM read
     - 5
     - +0.835
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 59%
     - ``u_skew[4]/y[2]``
     - +0.048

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
     - +0.216
     - 0.000
     - 1 to 3 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - SRAM read
     - 224
     - +0.835
     - 0.000
     - 0 to 3 (1)
     - 0
     - 100%
     - 0%
     - 64%
     - ``u_skew[4]/y[2]``
     - +0.048
   * - adder or accumulator
     - 305
     - +1.115
     - 0.000
     - 25 to 48 (36)
     - 0
     - 99%
     - 1%
     - 34%
     - ``u_resamp/u_farrow/cubic_s[18]``
     - -0.092
   * - control
     - 60
     - +1.177
     - 0.000
     - 2 to 36 (10)
     - 5
     - 97%
     - 3%
     - 39%
     - ``u_skew[7]/u_sram/u_macro``
     - -0.232
   * - multiplier
     - 81
     - +1.180
     - 0.000
     - 28 to 35 (33)
     - 0
     - 100%
     - 0%
     - 27%
     - ``u_demod/u_mixer/mixed[13]``
     - -0.080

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
     - +0.216
     - 0.000
     - 1 to 3 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - skew buffers
     - SRAM read
     - 224
     - +0.835
     - 0.000
     - 0 to 3 (1)
     - 0
     - 100%
     - 0%
     - 64%
     - ``u_skew[4]/y[2]``
     - +0.048
   * - Farrow
     - adder or accumulator
     - 15
     - +1.115
     - 0.000
     - 25 to 33 (32)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_resamp/u_farrow/cubic_s[18]``
     - -0.092
   * - CIC
     - adder or accumulator
     - 276
     - +1.117
     - 0.000
     - 29 to 48 (36)
     - 0
     - 99%
     - 1%
     - 34%
     - ``u_demod/u_cic/comb_out[22]``
     - -0.104
   * - skew buffers
     - control
     - 53
     - +1.177
     - 0.000
     - 7 to 14 (10)
     - 5
     - 96%
     - 4%
     - 61%
     - ``u_skew[7]/u_sram/u_macro``
     - -0.232
   * - mixer
     - multiplier
     - 21
     - +1.180
     - 0.000
     - 28 to 34 (31)
     - 0
     - 100%
     - 0%
     - 28%
     - ``u_demod/u_mixer/mixed[13]``
     - -0.080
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
     - -0.141
   * - Farrow
     - multiplier
     - 50
     - +1.285
     - 0.000
     - 28 to 34 (33)
     - 0
     - 100%
     - 0%
     - 27%
     - ``u_resamp/u_farrow/h2[17]``
     - -0.060
   * - lane receivers
     - control
     - 5
     - +1.287
     - 0.000
     - 34 to 36 (35)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_rx/u_lane[2]/candidate[0]``
     - -0.114
   * - NCO
     - multiplier
     - 3
     - +1.317
     - 0.000
     - 33 to 35 (34)
     - 0
     - 100%
     - 0%
     - 29%
     - ``u_demod/u_nco/phase[9]``
     - -0.026
   * - lane receivers
     - adder or accumulator
     - 10
     - +1.320
     - 0.000
     - 34 to 38 (36)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.119
   * - DPLL
     - control
     - 1
     - +1.436
     - 0.000
     - 2 to 2 (2)
     - 0
     - 95%
     - 5%
     - 4%
     - ``pll_lock``
     - -
   * - DPLL
     - adder or accumulator
     - 4
     - +1.443
     - 0.000
     - 34 to 37 (36.5)
     - 0
     - 100%
     - 0%
     - 22%
     - ``u_resamp/u_dpll/theta[31]``
     - -0.177
   * - word align
     - control
     - 1
     - +1.518
     - 0.000
     - 8 to 8 (8)
     - 0
     - 99%
     - 1%
     - 26%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.620
