.. Made by make stage-paths STAGE=groute CORE_PERIOD_NS=6.66 at commit bc2e7ff, from build/caramel_rx/groute/caramel_rx.odb.

Timing of the groute database at 6.66 ns, propagated clocks, each mode and corner in a session of its own.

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
     - -3.660
     - -235.629
     - 322
   * - func
     - slow
     - hold
     - +0.284
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.886
     - 0.000
     - 0
   * - func
     - fast
     - hold
     - +0.097
     - 0.000
     - 0
   * - shift
     - slow
     - setup
     - +0.813
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.284
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +4.166
     - 0.000
     - 0
   * - shift
     - fast
     - hold
     - +0.097
     - 0.000
     - 0

Clock tree of ``core_clk``, as the clock check reads it.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion from CLK_OUT (ns)
     - skew (ns)
   * - slow
     - 2.716
     - 0.361
   * - fast
     - 1.154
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
     - -3.660
     - SPI and registers
     - SPI crossing
     - 77
     - -
     - 9.93
     - 100%
     - 0%
     - 50%
     - 69
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[5].value[3]``
   * - 2
     - -3.657
     - SPI and registers
     - SPI crossing
     - 77
     - -
     - 9.93
     - 100%
     - 0%
     - 50%
     - 69
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[7].value[3]``
   * - 3
     - -3.652
     - SPI and registers
     - SPI crossing
     - 77
     - -
     - 9.92
     - 100%
     - 0%
     - 50%
     - 69
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[4].value[3]``
   * - 4
     - -3.652
     - SPI and registers
     - SPI crossing
     - 77
     - -
     - 9.93
     - 100%
     - 0%
     - 50%
     - 69
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[6].value[3]``
   * - 5
     - -3.331
     - SPI and registers
     - SPI crossing
     - 76
     - -
     - 9.66
     - 100%
     - 0%
     - 50%
     - 68
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[0].value[3]``
   * - 6
     - -3.329
     - SPI and registers
     - SPI crossing
     - 76
     - -
     - 9.66
     - 100%
     - 0%
     - 50%
     - 68
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[1].value[3]``
   * - 7
     - -3.317
     - SPI and registers
     - SPI crossing
     - 76
     - -
     - 9.65
     - 100%
     - 0%
     - 49%
     - 68
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[3].value[3]``
   * - 8
     - -3.313
     - SPI and registers
     - SPI crossing
     - 76
     - -
     - 9.65
     - 100%
     - 0%
     - 49%
     - 68
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[2].value[3]``
   * - 9
     - -3.292
     - skew buffers
     - scan input
     - 70
     - -
     - 9.62
     - 98%
     - 2%
     - 31%
     - 69
     - ``scan_in[3]``
     - ``u_skew[4]/y[10]``
   * - 10
     - -3.008
     - skew buffers
     - scan input
     - 70
     - -
     - 9.33
     - 100%
     - 0%
     - 25%
     - 69
     - ``scan_in[1]``
     - ``u_skew[2]/y[2]``
   * - 11
     - -2.985
     - skew buffers
     - scan input
     - 70
     - -
     - 9.31
     - 99%
     - 1%
     - 27%
     - 69
     - ``scan_in[0]``
     - ``u_skew[0]/y[0]``
   * - 12
     - -2.905
     - CIC
     - scan input
     - 66
     - -
     - 9.23
     - 99%
     - 1%
     - 29%
     - 65
     - ``scan_in[2]``
     - ``u_demod/u_cic/integrator[2][1][0][1]``
   * - 13
     - -2.192
     - SPI and registers
     - SPI crossing
     - 63
     - -
     - 8.52
     - 100%
     - 0%
     - 65%
     - 60
     - ``u_regs/wr_data[2]``
     - ``u_regs/kp[2]``
   * - 14
     - -2.100
     - SPI and registers
     - SPI crossing
     - 63
     - -
     - 8.41
     - 100%
     - 0%
     - 64%
     - 59
     - ``u_regs/wr_data[2]``
     - ``u_regs/cic_shift[2]$_DFFE_PN1P_``
   * - 15
     - -1.611
     - SPI and registers
     - SPI crossing
     - 60
     - -
     - 7.93
     - 100%
     - 0%
     - 58%
     - 50
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[5]``
   * - 16
     - -1.597
     - SPI and registers
     - SPI crossing
     - 60
     - -
     - 7.92
     - 100%
     - 0%
     - 58%
     - 50
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[4]``
   * - 17
     - -1.594
     - SPI and registers
     - SPI crossing
     - 60
     - -
     - 7.92
     - 100%
     - 0%
     - 58%
     - 50
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[7]``
   * - 18
     - -1.583
     - SPI and registers
     - SPI crossing
     - 60
     - -
     - 7.91
     - 100%
     - 0%
     - 58%
     - 50
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[6]``
   * - 19
     - -1.581
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 7.89
     - 100%
     - 0%
     - 58%
     - 49
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[0]``
   * - 20
     - -1.570
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 7.88
     - 100%
     - 0%
     - 58%
     - 49
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[2]``
   * - 21
     - -1.550
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 7.87
     - 100%
     - 0%
     - 58%
     - 49
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[3]``
   * - 22
     - -1.544
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 7.87
     - 100%
     - 0%
     - 58%
     - 49
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[1]``
   * - 23
     - -1.474
     - SPI and registers
     - SPI crossing
     - 56
     - -
     - 7.74
     - 100%
     - 0%
     - 52%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[5].value[5]``
   * - 24
     - -1.469
     - SPI and registers
     - SPI crossing
     - 56
     - -
     - 7.74
     - 100%
     - 0%
     - 52%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[7].value[5]``
   * - 25
     - -1.461
     - SPI and registers
     - SPI crossing
     - 56
     - -
     - 7.74
     - 100%
     - 0%
     - 52%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[4].value[5]``
   * - 26
     - -1.458
     - SPI and registers
     - SPI crossing
     - 56
     - -
     - 7.74
     - 100%
     - 0%
     - 52%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[6].value[5]``
   * - 27
     - -1.452
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 7.76
     - 99%
     - 1%
     - 49%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[5].value[4]``
   * - 28
     - -1.449
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 7.76
     - 99%
     - 1%
     - 49%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[7].value[4]``
   * - 29
     - -1.444
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 7.76
     - 99%
     - 1%
     - 49%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[6].value[4]``
   * - 30
     - -1.443
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 7.76
     - 99%
     - 1%
     - 49%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[4].value[4]``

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
   * - SPI and registers
     - SPI crossing
     - 26
     - -3.660
     - -56.483
     - 56 to 77 (60)
     - 69
     - 100%
     - 0%
     - 53%
     - ``u_regs/g_delay[5].value[3]``
     - -
   * - skew buffers
     - scan input
     - 3
     - -3.292
     - -9.286
     - 70 to 70 (70)
     - 69
     - 99%
     - 1%
     - 28%
     - ``u_skew[4]/y[10]``
     - -
   * - CIC
     - scan input
     - 1
     - -2.905
     - -2.905
     - 66 to 66 (66)
     - 65
     - 99%
     - 1%
     - 29%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
     - -

Failing setup endpoints by unit and class, func, slow corner.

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
   * - SPI and registers
     - SPI crossing
     - 90
     - -3.660
     - -128.596
     - 50 to 77 (56)
     - 69
     - 100%
     - 0%
     - 51%
     - ``u_regs/g_delay[5].value[3]``
     - -
   * - skew buffers
     - scan input
     - 3
     - -3.292
     - -9.286
     - 70 to 70 (70)
     - 69
     - 99%
     - 1%
     - 28%
     - ``u_skew[4]/y[10]``
     - -
   * - CIC
     - scan input
     - 1
     - -2.905
     - -2.905
     - 66 to 66 (66)
     - 65
     - 99%
     - 1%
     - 29%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
     - -
   * - skew buffers
     - SRAM read
     - 224
     - -0.614
     - -94.482
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 36%
     - ``u_skew[7]/y[9]``
     - +0.040
   * - CIC
     - adder or accumulator
     - 2
     - -0.145
     - -0.177
     - 32 to 32 (32)
     - 0
     - 99%
     - 0%
     - 47%
     - ``u_demod/u_cic/history_term[22]``
     - -0.047
   * - Farrow
     - adder or accumulator
     - 2
     - -0.123
     - -0.183
     - 29 to 29 (29)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.110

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
   * - SPI crossing
     - 140
     - -3.660
     - -128.596
     - 24 to 77 (55)
     - 69
     - 100%
     - 0%
     - 53%
     - ``u_regs/g_delay[5].value[3]``
     - -
   * - scan input
     - 4
     - -3.292
     - -12.191
     - 66 to 70 (70)
     - 69
     - 99%
     - 1%
     - 28%
     - ``u_skew[4]/y[10]``
     - -
   * - SRAM read
     - 224
     - -0.614
     - -94.482
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 36%
     - ``u_skew[7]/y[9]``
     - +0.040
   * - adder or accumulator
     - 1591
     - -0.145
     - -0.360
     - 13 to 34 (22)
     - 0
     - 99%
     - 1%
     - 40%
     - ``u_demod/u_cic/history_term[22]``
     - -0.047
   * - multiplier
     - 186
     - +0.120
     - 0.000
     - 19 to 32 (27)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_resamp/u_farrow/h1[8]``
     - -0.102
   * - control
     - 362
     - +0.210
     - 0.000
     - 0 to 35 (12)
     - 22
     - 99%
     - 1%
     - 49%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.108
   * - output bus
     - 25
     - +0.559
     - 0.000
     - 1 to 3 (1)
     - 0
     - 99%
     - 1%
     - 0%
     - ``out_data[23]``
     - -
   * - reset recovery
     - 900
     - +0.796
     - 0.000
     - 4 to 20 (17)
     - 0
     - 99%
     - 1%
     - 52%
     - ``u_rx/u_capture_rst[5]/u_release``
     - -0.452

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
   * - SPI and registers
     - SPI crossing
     - 140
     - -3.660
     - -128.596
     - 24 to 77 (55)
     - 69
     - 100%
     - 0%
     - 53%
     - ``u_regs/g_delay[5].value[3]``
     - -
   * - skew buffers
     - scan input
     - 3
     - -3.292
     - -9.286
     - 70 to 70 (70)
     - 69
     - 99%
     - 1%
     - 28%
     - ``u_skew[4]/y[10]``
     - -
   * - CIC
     - scan input
     - 1
     - -2.905
     - -2.905
     - 66 to 66 (66)
     - 65
     - 99%
     - 1%
     - 29%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
     - -
   * - skew buffers
     - SRAM read
     - 224
     - -0.614
     - -94.482
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 36%
     - ``u_skew[7]/y[9]``
     - +0.040
   * - CIC
     - adder or accumulator
     - 1275
     - -0.145
     - -0.177
     - 16 to 32 (22)
     - 0
     - 99%
     - 1%
     - 42%
     - ``u_demod/u_cic/history_term[22]``
     - -0.047
   * - Farrow
     - adder or accumulator
     - 37
     - -0.123
     - -0.183
     - 18 to 29 (24)
     - 0
     - 100%
     - 0%
     - 42%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.110
   * - Farrow
     - multiplier
     - 81
     - +0.120
     - 0.000
     - 22 to 32 (28)
     - 0
     - 100%
     - 0%
     - 27%
     - ``u_resamp/u_farrow/h1[8]``
     - -0.102
   * - mixer
     - multiplier
     - 80
     - +0.133
     - 0.000
     - 21 to 32 (26)
     - 0
     - 100%
     - 0%
     - 34%
     - ``u_demod/u_mixer/mixed[55]``
     - -0.043
   * - lane receivers
     - control
     - 72
     - +0.210
     - 0.000
     - 1 to 35 (15)
     - 0
     - 99%
     - 1%
     - 52%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.108
   * - DPLL
     - multiplier
     - 15
     - +0.273
     - 0.000
     - 21 to 30 (27)
     - 0
     - 100%
     - 0%
     - 18%
     - ``u_resamp/u_dpll/scaled[15]``
     - -0.085
   * - lane receivers
     - adder or accumulator
     - 220
     - +0.399
     - 0.000
     - 13 to 34 (21)
     - 0
     - 100%
     - 0%
     - 28%
     - ``u_rx/u_lane[4]/candidate[0]``
     - -0.081
   * - skew buffers
     - control
     - 134
     - +0.455
     - 0.000
     - 1 to 13 (8)
     - 5
     - 98%
     - 2%
     - 57%
     - ``u_skew[0]/u_sram/u_macro``
     - -0.336
   * - SPI and registers
     - control
     - 9
     - +0.498
     - 0.000
     - 21 to 28 (23)
     - 22
     - 100%
     - 0%
     - 64%
     - ``u_regs/rd_hold[1]``
     - -0.125
   * - framer
     - output bus
     - 25
     - +0.559
     - 0.000
     - 1 to 3 (1)
     - 0
     - 99%
     - 1%
     - 0%
     - ``out_data[23]``
     - -
   * - DPLL
     - adder or accumulator
     - 20
     - +0.586
     - 0.000
     - 20 to 28 (23)
     - 0
     - 100%
     - 0%
     - 29%
     - ``u_resamp/u_dpll/triple[19]``
     - -0.115
   * - NCO
     - multiplier
     - 10
     - +0.618
     - 0.000
     - 19 to 25 (22)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_demod/u_nco/phase[9]``
     - -0.002
   * - NCO
     - adder or accumulator
     - 17
     - +0.718
     - 0.000
     - 17 to 23 (21)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_demod/u_nco/cosine[3]``
     - -0.173
   * - word align
     - control
     - 48
     - +0.721
     - 0.000
     - 1 to 22 (5)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.609
   * - framer
     - control
     - 22
     - +0.754
     - 0.000
     - 0 to 17 (15.5)
     - 0
     - 99%
     - 1%
     - 65%
     - ``u_resamp/u_framer/bus_data[15]``
     - -0.077
   * - rx front
     - reset recovery
     - 9
     - +0.796
     - 0.000
     - 4 to 7 (6)
     - 0
     - 98%
     - 2%
     - 63%
     - ``u_rx/u_capture_rst[5]/u_release``
     - -0.452
   * - CIC
     - control
     - 56
     - +0.799
     - 0.000
     - 1 to 23 (21)
     - 0
     - 99%
     - 1%
     - 52%
     - ``u_demod/u_cic/history[5][0][17]``
     - -0.172
   * - framer
     - reset recovery
     - 55
     - +0.804
     - 0.000
     - 15 to 20 (16)
     - 0
     - 99%
     - 1%
     - 52%
     - ``u_resamp/u_framer/bus_data[0]``
     - -0.368
   * - Farrow
     - reset recovery
     - 318
     - +0.810
     - 0.000
     - 15 to 19 (17)
     - 0
     - 99%
     - 1%
     - 47%
     - ``u_resamp/u_farrow/history[3][62]``
     - -0.353
   * - DPLL
     - control
     - 9
     - +0.813
     - 0.000
     - 0 to 25 (22)
     - 0
     - 100%
     - 0%
     - 6%
     - ``pll_lock``
     - -
   * - NCO
     - control
     - 9
     - +0.814
     - 0.000
     - 16 to 25 (22)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_demod/u_nco/cosine[7]``
     - -0.156
   * - word align
     - adder or accumulator
     - 22
     - +0.946
     - 0.000
     - 19 to 24 (22)
     - 0
     - 100%
     - 0%
     - 32%
     - ``u_rx/u_align/count[6][3]``
     - -0.059
   * - CIC
     - reset recovery
     - 411
     - +1.039
     - 0.000
     - 15 to 18 (17)
     - 0
     - 99%
     - 1%
     - 55%
     - ``u_demod/u_cic/integrator[0][5][0][10]``
     - -0.393
   * - mixer
     - reset recovery
     - 51
     - +1.106
     - 0.000
     - 15 to 18 (16)
     - 0
     - 99%
     - 1%
     - 56%
     - ``u_demod/u_mixer/g_lane[2].operand[10]``
     - -0.369
   * - skew buffers
     - reset recovery
     - 34
     - +1.166
     - 0.000
     - 10 to 14 (11)
     - 0
     - 99%
     - 1%
     - 57%
     - ``u_skew[7]/acc_rdata[8]``
     - -0.333
   * - lane receivers
     - reset recovery
     - 9
     - +1.256
     - 0.000
     - 14 to 15 (15)
     - 0
     - 99%
     - 1%
     - 46%
     - ``u_rx/u_lane[0]/g_total[2].sum[8]``
     - -0.312
   * - NCO
     - reset recovery
     - 13
     - +1.343
     - 0.000
     - 15 to 16 (15)
     - 0
     - 99%
     - 1%
     - 57%
     - ``u_demod/u_nco/minus_sine[2]``
     - -0.350
   * - slot counter
     - control
     - 3
     - +1.427
     - 0.000
     - 14 to 20 (19)
     - 0
     - 100%
     - 0%
     - 48%
     - ``u_slots/phase24[3]``
     - -0.163
