.. Made by make stage-paths STAGE=cts CORE_PERIOD_NS=6.66 at commit 8ea28e7, from build/caramel_rx/cts/caramel_rx.odb.

Timing of the cts database at 6.66 ns, propagated clocks, each mode and corner in a session of its own.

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
     - -0.599
     - -96.906
     - 225
   * - func
     - slow
     - hold
     - +0.165
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.564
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
     - +0.287
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.136
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +3.840
     - 0.000
     - 0
   * - shift
     - fast
     - hold
     - +0.009
     - 0.000
     - 0

Clock tree of ``core_clk``, as the clock check reads it.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion from CLK_OUT (ns)
     - skew (ns)
   * - slow
     - 2.706
     - 0.225
   * - fast
     - 1.200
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
     - -0.599
     - skew buffers
     - SRAM read
     - 1
     - +0.050
     - 6.74
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[8]``
   * - 2
     - -0.599
     - skew buffers
     - SRAM read
     - 1
     - +0.050
     - 6.74
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[10]``
   * - 3
     - -0.598
     - skew buffers
     - SRAM read
     - 1
     - +0.048
     - 6.74
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[4]``
   * - 4
     - -0.598
     - skew buffers
     - SRAM read
     - 1
     - +0.050
     - 6.74
     - 100%
     - 0%
     - 36%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[9]``
   * - 5
     - -0.597
     - skew buffers
     - SRAM read
     - 1
     - +0.046
     - 6.74
     - 100%
     - 0%
     - 30%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[3]``
   * - 6
     - -0.597
     - skew buffers
     - SRAM read
     - 1
     - +0.046
     - 6.74
     - 100%
     - 0%
     - 29%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[2]``
   * - 7
     - -0.597
     - skew buffers
     - SRAM read
     - 1
     - +0.047
     - 6.74
     - 100%
     - 0%
     - 31%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[6]``
   * - 8
     - -0.596
     - skew buffers
     - SRAM read
     - 1
     - +0.046
     - 6.74
     - 100%
     - 0%
     - 30%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[0]``
   * - 9
     - -0.596
     - skew buffers
     - SRAM read
     - 1
     - +0.046
     - 6.74
     - 100%
     - 0%
     - 29%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[1]``
   * - 10
     - -0.595
     - skew buffers
     - SRAM read
     - 1
     - +0.047
     - 6.74
     - 100%
     - 0%
     - 29%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[5]``
   * - 11
     - -0.594
     - skew buffers
     - SRAM read
     - 1
     - +0.047
     - 6.74
     - 100%
     - 0%
     - 30%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[7]``
   * - 12
     - -0.592
     - skew buffers
     - SRAM read
     - 1
     - +0.050
     - 6.74
     - 100%
     - 0%
     - 31%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[11]``
   * - 13
     - -0.591
     - skew buffers
     - SRAM read
     - 1
     - +0.082
     - 6.76
     - 100%
     - 0%
     - 45%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[5]``
   * - 14
     - -0.588
     - skew buffers
     - SRAM read
     - 1
     - +0.082
     - 6.76
     - 100%
     - 0%
     - 42%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[4]``
   * - 15
     - -0.587
     - skew buffers
     - SRAM read
     - 1
     - +0.085
     - 6.76
     - 100%
     - 0%
     - 45%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[11]``
   * - 16
     - -0.584
     - skew buffers
     - SRAM read
     - 1
     - +0.082
     - 6.76
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[2]``
   * - 17
     - -0.583
     - skew buffers
     - SRAM read
     - 1
     - +0.085
     - 6.75
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[9]``
   * - 18
     - -0.583
     - skew buffers
     - SRAM read
     - 1
     - +0.085
     - 6.75
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[10]``
   * - 19
     - -0.583
     - skew buffers
     - SRAM read
     - 1
     - +0.082
     - 6.75
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[1]``
   * - 20
     - -0.583
     - skew buffers
     - SRAM read
     - 1
     - +0.082
     - 6.75
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[0]``
   * - 21
     - -0.580
     - skew buffers
     - SRAM read
     - 1
     - +0.082
     - 6.75
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[7]``
   * - 22
     - -0.577
     - skew buffers
     - SRAM read
     - 1
     - +0.082
     - 6.75
     - 100%
     - 0%
     - 35%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[3]``
   * - 23
     - -0.573
     - skew buffers
     - SRAM read
     - 1
     - +0.085
     - 6.74
     - 100%
     - 0%
     - 31%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[8]``
   * - 24
     - -0.572
     - skew buffers
     - SRAM read
     - 1
     - +0.082
     - 6.75
     - 100%
     - 0%
     - 28%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[6]``
   * - 25
     - -0.562
     - skew buffers
     - SRAM read
     - 1
     - +0.115
     - 6.77
     - 100%
     - 0%
     - 50%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[7]``
   * - 26
     - -0.560
     - skew buffers
     - SRAM read
     - 1
     - +0.115
     - 6.77
     - 100%
     - 0%
     - 48%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[6]``
   * - 27
     - -0.558
     - skew buffers
     - SRAM read
     - 1
     - +0.064
     - 6.72
     - 100%
     - 0%
     - 32%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/acc_rdata[8]``
   * - 28
     - -0.553
     - skew buffers
     - SRAM read
     - 1
     - +0.113
     - 6.76
     - 100%
     - 0%
     - 45%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[11]``
   * - 29
     - -0.552
     - skew buffers
     - SRAM read
     - 1
     - +0.111
     - 6.75
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[1]``
   * - 30
     - -0.549
     - skew buffers
     - SRAM read
     - 1
     - +0.113
     - 6.76
     - 100%
     - 0%
     - 41%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[10]``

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
   * - skew buffers
     - SRAM read
     - 30
     - -0.599
     - -17.474
     - 1 to 1 (1)
     - 0
     - 100%
     - 0%
     - 37%
     - ``u_skew[7]/y[8]``
     - +0.050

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
   * - skew buffers
     - SRAM read
     - 224
     - -0.599
     - -96.839
     - 0 to 2 (1)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[7]/y[8]``
     - +0.050
   * - skew buffers
     - scan input
     - 1
     - -0.067
     - -0.067
     - 45 to 45 (45)
     - 44
     - 99%
     - 1%
     - 27%
     - ``u_skew[0]/y[0]``
     - -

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
   * - SRAM read
     - 224
     - -0.599
     - -96.839
     - 0 to 2 (1)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[7]/y[8]``
     - +0.050
   * - scan input
     - 4
     - -0.067
     - -0.067
     - 37 to 45 (39.5)
     - 44
     - 97%
     - 3%
     - 34%
     - ``u_skew[0]/y[0]``
     - -
   * - SPI crossing
     - 120
     - +0.078
     - 0.000
     - 23 to 47 (31)
     - 43
     - 100%
     - 0%
     - 62%
     - ``u_regs/nco_mult[2]$_DFFE_PN1P_``
     - -
   * - multiplier
     - 190
     - +0.135
     - 0.000
     - 0 to 32 (27)
     - 0
     - 100%
     - 0%
     - 33%
     - ``u_resamp/u_farrow/h1[15]``
     - -0.090
   * - adder or accumulator
     - 1569
     - +0.140
     - 0.000
     - 12 to 33 (21)
     - 0
     - 99%
     - 1%
     - 46%
     - ``u_resamp/u_farrow/diff_s[16]``
     - -0.089
   * - control
     - 563
     - +0.191
     - 0.000
     - 0 to 35 (11)
     - 22
     - 98%
     - 2%
     - 59%
     - ``u_rx/u_lane[5]/candidate[0]``
     - -0.118
   * - output bus
     - 25
     - +0.191
     - 0.000
     - 1 to 3 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - reset recovery
     - 1325
     - +0.306
     - 0.000
     - 3 to 20 (16)
     - 0
     - 98%
     - 2%
     - 59%
     - ``u_resamp/u_framer/bus_data[0]``
     - -0.308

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
   * - skew buffers
     - SRAM read
     - 224
     - -0.599
     - -96.839
     - 0 to 2 (1)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[7]/y[8]``
     - +0.050
   * - skew buffers
     - scan input
     - 3
     - -0.067
     - -0.067
     - 37 to 45 (41)
     - 44
     - 97%
     - 3%
     - 33%
     - ``u_skew[0]/y[0]``
     - -
   * - SPI and registers
     - SPI crossing
     - 120
     - +0.078
     - 0.000
     - 23 to 47 (31)
     - 43
     - 100%
     - 0%
     - 62%
     - ``u_regs/nco_mult[2]$_DFFE_PN1P_``
     - -
   * - Farrow
     - multiplier
     - 82
     - +0.135
     - 0.000
     - 0 to 32 (29)
     - 0
     - 100%
     - 0%
     - 31%
     - ``u_resamp/u_farrow/h1[15]``
     - -0.090
   * - Farrow
     - adder or accumulator
     - 35
     - +0.140
     - 0.000
     - 19 to 30 (25)
     - 0
     - 99%
     - 1%
     - 45%
     - ``u_resamp/u_farrow/diff_s[16]``
     - -0.089
   * - CIC
     - adder or accumulator
     - 1243
     - +0.149
     - 0.000
     - 15 to 33 (21)
     - 0
     - 99%
     - 1%
     - 48%
     - ``u_demod/u_cic/history_term[22]``
     - -0.038
   * - lane receivers
     - adder or accumulator
     - 232
     - +0.161
     - 0.000
     - 12 to 33 (21)
     - 0
     - 100%
     - 0%
     - 32%
     - ``u_rx/u_lane[2]/candidate[0]``
     - -0.076
   * - mixer
     - multiplier
     - 83
     - +0.170
     - 0.000
     - 0 to 31 (25)
     - 0
     - 100%
     - 0%
     - 37%
     - ``u_demod/u_mixer/mixed[79]``
     - -0.052
   * - lane receivers
     - control
     - 152
     - +0.191
     - 0.000
     - 0 to 35 (12)
     - 0
     - 98%
     - 2%
     - 63%
     - ``u_rx/u_lane[5]/candidate[0]``
     - -0.118
   * - framer
     - output bus
     - 25
     - +0.191
     - 0.000
     - 1 to 3 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - DPLL
     - multiplier
     - 15
     - +0.195
     - 0.000
     - 20 to 30 (27)
     - 0
     - 100%
     - 0%
     - 20%
     - ``u_resamp/u_dpll/scaled[15]``
     - -0.083
   * - CIC
     - scan input
     - 1
     - +0.253
     - 0.000
     - 38 to 38 (38)
     - 37
     - 95%
     - 5%
     - 37%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
     - -
   * - DPLL
     - control
     - 9
     - +0.287
     - 0.000
     - 0 to 25 (22)
     - 0
     - 99%
     - 1%
     - 8%
     - ``pll_lock``
     - -
   * - framer
     - reset recovery
     - 76
     - +0.306
     - 0.000
     - 14 to 20 (16)
     - 0
     - 97%
     - 3%
     - 59%
     - ``u_resamp/u_framer/bus_data[0]``
     - -0.308
   * - DPLL
     - adder or accumulator
     - 21
     - +0.316
     - 0.000
     - 20 to 28 (23)
     - 0
     - 100%
     - 0%
     - 32%
     - ``u_resamp/u_dpll/triple[19]``
     - -0.112
   * - Farrow
     - reset recovery
     - 385
     - +0.345
     - 0.000
     - 14 to 18 (16)
     - 0
     - 97%
     - 3%
     - 54%
     - ``u_resamp/u_farrow/history[15][18]``
     - -0.259
   * - NCO
     - adder or accumulator
     - 18
     - +0.351
     - 0.000
     - 17 to 22 (19)
     - 0
     - 100%
     - 0%
     - 41%
     - ``u_demod/u_nco/cosine[8]``
     - -0.224
   * - SPI and registers
     - control
     - 27
     - +0.400
     - 0.000
     - 6 to 28 (21)
     - 22
     - 97%
     - 3%
     - 78%
     - ``u_regs/rd_hold[1]``
     - -0.230
   * - word align
     - adder or accumulator
     - 20
     - +0.405
     - 0.000
     - 15 to 22 (20)
     - 0
     - 100%
     - 0%
     - 50%
     - ``u_rx/u_align/count[1][2]``
     - -0.089
   * - CIC
     - control
     - 100
     - +0.419
     - 0.000
     - 0 to 19 (16)
     - 0
     - 98%
     - 2%
     - 55%
     - ``u_demod/u_cic/history[5][0][19]``
     - -0.088
   * - slot counter
     - control
     - 6
     - +0.445
     - 0.000
     - 12 to 18 (15.5)
     - 0
     - 99%
     - 1%
     - 64%
     - ``u_slots/phase24[3]``
     - -0.159
   * - skew buffers
     - control
     - 156
     - +0.452
     - 0.000
     - 0 to 13 (8)
     - 4
     - 96%
     - 4%
     - 67%
     - ``u_skew[5]/u_sram/u_macro``
     - -0.465
   * - NCO
     - control
     - 9
     - +0.486
     - 0.000
     - 0 to 22 (19)
     - 0
     - 99%
     - 1%
     - 43%
     - ``u_demod/u_nco/sine_magnitude[8]``
     - -0.210
   * - NCO
     - multiplier
     - 10
     - +0.500
     - 0.000
     - 21 to 26 (23.5)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_demod/u_nco/phase[9]``
     - -0.001
   * - word align
     - control
     - 74
     - +0.525
     - 0.000
     - 1 to 20 (7)
     - 0
     - 99%
     - 1%
     - 51%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.616
   * - rx front
     - reset recovery
     - 9
     - +0.548
     - 0.000
     - 3 to 5 (4)
     - 0
     - 95%
     - 5%
     - 68%
     - ``u_rx/u_capture_rst[7]/u_release``
     - -0.365
   * - framer
     - control
     - 23
     - +0.592
     - 0.000
     - 0 to 16 (14)
     - 0
     - 98%
     - 2%
     - 67%
     - ``u_resamp/u_framer/bus_data[1]``
     - -0.120
   * - CIC
     - reset recovery
     - 727
     - +0.834
     - 0.000
     - 13 to 18 (16)
     - 0
     - 98%
     - 2%
     - 62%
     - ``u_demod/u_cic/integrator[0][5][0][10]``
     - -0.283
   * - mixer
     - reset recovery
     - 76
     - +0.904
     - 0.000
     - 14 to 18 (16)
     - 0
     - 98%
     - 2%
     - 62%
     - ``u_demod/u_mixer/mixed[66]``
     - -0.216
   * - NCO
     - reset recovery
     - 29
     - +1.008
     - 0.000
     - 13 to 15 (15)
     - 0
     - 98%
     - 2%
     - 63%
     - ``u_demod/u_nco/cosine[0]``
     - -0.268
   * - lane receivers
     - reset recovery
     - 5
     - +1.338
     - 0.000
     - 13 to 13 (13)
     - 0
     - 98%
     - 2%
     - 48%
     - ``u_rx/u_lane[0]/g_total[2].sum[8]``
     - -0.225
   * - mixer
     - control
     - 6
     - +1.347
     - 0.000
     - 12 to 12 (12)
     - 0
     - 98%
     - 2%
     - 58%
     - ``u_demod/u_mixer/g_lane[2].operand[11]``
     - -0.194
   * - skew buffers
     - reset recovery
     - 18
     - +1.385
     - 0.000
     - 10 to 11 (10.5)
     - 0
     - 97%
     - 3%
     - 57%
     - ``u_skew[0]/acc_rdata[0]``
     - -0.261
   * - Farrow
     - control
     - 1
     - +1.659
     - 0.000
     - 0 to 0 (0)
     - 0
     - 95%
     - 5%
     - 96%
     - ``u_resamp/u_farrow/staged[134]``
     - -0.173
