.. Made by make stage-paths STAGE=groute at commit 8ea28e7, from build/caramel_rx/groute/caramel_rx.odb.

Timing of the groute database at 8.33 ns, propagated clocks, each mode and corner in a session of its own.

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
     - +0.555
     - 0.000
     - 0
   * - func
     - slow
     - hold
     - +0.230
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.879
     - 0.000
     - 0
   * - func
     - fast
     - hold
     - +0.099
     - 0.000
     - 0
   * - shift
     - slow
     - setup
     - +2.323
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.230
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +5.739
     - 0.000
     - 0
   * - shift
     - fast
     - hold
     - +0.099
     - 0.000
     - 0

Clock tree of ``core_clk``, as the clock check reads it.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion from CLK_OUT (ns)
     - skew (ns)
   * - slow
     - 2.486
     - 0.233
   * - fast
     - 1.084
     - 0.106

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
     - +0.555
     - framer
     - output bus
     - 1
     - -
     - 5.26
     - 98%
     - 2%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[22]``
     - ``out_data[22]``
   * - 2
     - +0.577
     - framer
     - output bus
     - 1
     - -
     - 5.24
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[23]``
     - ``out_data[23]``
   * - 3
     - +0.613
     - framer
     - output bus
     - 1
     - -
     - 5.21
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[21]``
     - ``out_data[21]``
   * - 4
     - +0.629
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
     - +0.647
     - framer
     - output bus
     - 3
     - -
     - 5.19
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[3]``
     - ``out_data[3]``
   * - 6
     - +0.650
     - framer
     - output bus
     - 1
     - -
     - 5.17
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[19]``
     - ``out_data[19]``
   * - 7
     - +0.655
     - framer
     - output bus
     - 3
     - -
     - 5.19
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[1]``
     - ``out_data[1]``
   * - 8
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
     - ``u_resamp/u_framer/bus_data[0]``
     - ``out_data[0]``
   * - 9
     - +0.657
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
     - +0.658
     - framer
     - output bus
     - 1
     - -
     - 5.16
     - 99%
     - 1%
     - 1%
     - 0
     - ``u_resamp/u_framer/bus_data[18]``
     - ``out_data[18]``
   * - 11
     - +0.715
     - framer
     - output bus
     - 1
     - -
     - 5.10
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[17]``
     - ``out_data[17]``
   * - 12
     - +0.726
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
     - +0.730
     - framer
     - output bus
     - 1
     - -
     - 5.09
     - 100%
     - 0%
     - 0%
     - 0
     - ``u_resamp/u_framer/bus_data[16]``
     - ``out_data[16]``
   * - 14
     - +0.737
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
   * - 15
     - +0.737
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
     - +0.738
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
   * - 17
     - +0.767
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
   * - 18
     - +0.767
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
   * - 19
     - +0.768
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
   * - 20
     - +0.768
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
   * - 21
     - +0.770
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
   * - 22
     - +0.786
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
   * - 23
     - +0.786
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
   * - 24
     - +0.788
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
   * - 25
     - +0.788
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
   * - 26
     - +0.855
     - skew buffers
     - SRAM read
     - 3
     - +0.043
     - 6.94
     - 100%
     - 0%
     - 61%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[2]``
   * - 27
     - +0.908
     - skew buffers
     - SRAM read
     - 3
     - +0.043
     - 6.89
     - 100%
     - 0%
     - 52%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[0]``
   * - 28
     - +0.909
     - skew buffers
     - SRAM read
     - 3
     - +0.043
     - 6.89
     - 100%
     - 0%
     - 52%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[1]``
   * - 29
     - +0.915
     - skew buffers
     - SRAM read
     - 1
     - -0.083
     - 6.76
     - 100%
     - 0%
     - 42%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[3]``
   * - 30
     - +0.917
     - skew buffers
     - SRAM read
     - 1
     - -0.083
     - 6.76
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[2]``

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
     - +0.555
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[22]``
     - -
   * - skew buffers
     - SRAM read
     - 5
     - +0.855
     - 0.000
     - 1 to 3 (3)
     - 0
     - 100%
     - 0%
     - 55%
     - ``u_skew[4]/y[2]``
     - +0.043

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
     - +0.555
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[22]``
     - -
   * - SRAM read
     - 224
     - +0.855
     - 0.000
     - 0 to 3 (1)
     - 0
     - 100%
     - 0%
     - 60%
     - ``u_skew[4]/y[2]``
     - +0.043
   * - adder or accumulator
     - 352
     - +0.960
     - 0.000
     - 23 to 48 (36)
     - 0
     - 100%
     - 0%
     - 32%
     - ``u_demod/u_cic/history[10][0][18]``
     - -0.112
   * - multiplier
     - 84
     - +1.034
     - 0.000
     - 28 to 37 (33)
     - 0
     - 100%
     - 0%
     - 27%
     - ``u_demod/u_mixer/mixed[13]``
     - -0.088
   * - control
     - 41
     - +1.122
     - 0.000
     - 7 to 36 (12)
     - 6
     - 99%
     - 1%
     - 53%
     - ``u_rx/u_lane[2]/candidate[0]``
     - -0.107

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
     - +0.555
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[22]``
     - -
   * - skew buffers
     - SRAM read
     - 224
     - +0.855
     - 0.000
     - 0 to 3 (1)
     - 0
     - 100%
     - 0%
     - 60%
     - ``u_skew[4]/y[2]``
     - +0.043
   * - CIC
     - adder or accumulator
     - 315
     - +0.960
     - 0.000
     - 27 to 48 (37)
     - 0
     - 100%
     - 0%
     - 32%
     - ``u_demod/u_cic/history[10][0][18]``
     - -0.112
   * - mixer
     - multiplier
     - 23
     - +1.034
     - 0.000
     - 28 to 36 (31)
     - 0
     - 100%
     - 0%
     - 29%
     - ``u_demod/u_mixer/mixed[13]``
     - -0.088
   * - lane receivers
     - adder or accumulator
     - 10
     - +1.100
     - 0.000
     - 34 to 38 (36)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_rx/u_lane[0]/candidate[0]``
     - -0.165
   * - lane receivers
     - control
     - 3
     - +1.122
     - 0.000
     - 34 to 36 (36)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_rx/u_lane[2]/candidate[0]``
     - -0.107
   * - Farrow
     - multiplier
     - 52
     - +1.169
     - 0.000
     - 29 to 34 (33)
     - 0
     - 100%
     - 0%
     - 27%
     - ``u_resamp/u_farrow/h2[17]``
     - -0.093
   * - Farrow
     - adder or accumulator
     - 13
     - +1.171
     - 0.000
     - 28 to 34 (31)
     - 0
     - 100%
     - 0%
     - 33%
     - ``u_resamp/u_farrow/cubic_s[18]``
     - -0.112
   * - DPLL
     - multiplier
     - 7
     - +1.248
     - 0.000
     - 29 to 31 (30)
     - 0
     - 100%
     - 0%
     - 19%
     - ``u_resamp/u_dpll/scaled[15]``
     - -0.139
   * - NCO
     - multiplier
     - 2
     - +1.345
     - 0.000
     - 36 to 37 (36.5)
     - 0
     - 100%
     - 0%
     - 28%
     - ``u_demod/u_nco/phase[9]``
     - -0.025
   * - DPLL
     - adder or accumulator
     - 4
     - +1.361
     - 0.000
     - 36 to 37 (36.5)
     - 0
     - 100%
     - 0%
     - 21%
     - ``u_resamp/u_dpll/theta[31]``
     - -0.269
   * - skew buffers
     - control
     - 37
     - +1.426
     - 0.000
     - 7 to 15 (12)
     - 6
     - 98%
     - 2%
     - 55%
     - ``u_skew[6]/u_sram/u_macro``
     - -0.265
   * - NCO
     - adder or accumulator
     - 10
     - +1.534
     - 0.000
     - 23 to 27 (24)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_demod/u_nco/cosine[5]``
     - -0.247
   * - word align
     - control
     - 1
     - +1.564
     - 0.000
     - 8 to 8 (8)
     - 0
     - 100%
     - 0%
     - 24%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.602
