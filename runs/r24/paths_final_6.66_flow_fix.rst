.. Made by make stage-paths STAGE=final CORE_PERIOD_NS=6.66 PATHS_DIR=build/paths/final_6.66_flowfix at commit 200bcf1 with local changes, from build/caramel_rx/final/caramel_rx.odb.

Timing of the final database at 6.66 ns, propagated clocks, each mode and corner in a session of its own.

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
     - -0.611
     - -99.339
     - 257
   * - func
     - slow
     - hold
     - +0.352
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.950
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
     - +0.815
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
     - +4.233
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
     - 2.711
     - 0.380
   * - fast
     - 1.077
     - 0.123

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
     - -0.611
     - skew buffers
     - SRAM read
     - 1
     - +0.046
     - 6.75
     - 100%
     - 0%
     - 42%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[7]``
   * - 2
     - -0.608
     - skew buffers
     - SRAM read
     - 1
     - +0.045
     - 6.75
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[0]``
   * - 3
     - -0.608
     - skew buffers
     - SRAM read
     - 1
     - +0.045
     - 6.75
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[3]``
   * - 4
     - -0.607
     - skew buffers
     - SRAM read
     - 1
     - +0.046
     - 6.75
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[4]``
   * - 5
     - -0.606
     - skew buffers
     - SRAM read
     - 1
     - +0.046
     - 6.75
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[6]``
   * - 6
     - -0.605
     - skew buffers
     - SRAM read
     - 1
     - +0.046
     - 6.75
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[5]``
   * - 7
     - -0.603
     - skew buffers
     - SRAM read
     - 1
     - +0.045
     - 6.74
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[2]``
   * - 8
     - -0.601
     - skew buffers
     - SRAM read
     - 1
     - +0.048
     - 6.74
     - 100%
     - 0%
     - 35%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[10]``
   * - 9
     - -0.601
     - skew buffers
     - SRAM read
     - 2
     - +0.048
     - 6.75
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[9]``
   * - 10
     - -0.600
     - skew buffers
     - SRAM read
     - 1
     - +0.048
     - 6.74
     - 100%
     - 0%
     - 35%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[11]``
   * - 11
     - -0.597
     - skew buffers
     - SRAM read
     - 1
     - +0.080
     - 6.76
     - 100%
     - 0%
     - 50%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[11]``
   * - 12
     - -0.594
     - skew buffers
     - SRAM read
     - 2
     - +0.045
     - 6.74
     - 100%
     - 0%
     - 22%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[1]``
   * - 13
     - -0.593
     - skew buffers
     - SRAM read
     - 1
     - +0.080
     - 6.76
     - 100%
     - 0%
     - 44%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[10]``
   * - 14
     - -0.592
     - skew buffers
     - SRAM read
     - 2
     - +0.048
     - 6.74
     - 100%
     - 0%
     - 24%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[8]``
   * - 15
     - -0.591
     - skew buffers
     - SRAM read
     - 2
     - +0.078
     - 6.76
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[4]``
   * - 16
     - -0.589
     - skew buffers
     - SRAM read
     - 1
     - +0.077
     - 6.75
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[1]``
   * - 17
     - -0.588
     - skew buffers
     - SRAM read
     - 1
     - +0.077
     - 6.75
     - 100%
     - 0%
     - 41%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[2]``
   * - 18
     - -0.588
     - skew buffers
     - SRAM read
     - 1
     - +0.080
     - 6.75
     - 100%
     - 0%
     - 41%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[9]``
   * - 19
     - -0.587
     - skew buffers
     - SRAM read
     - 1
     - +0.080
     - 6.75
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[8]``
   * - 20
     - -0.585
     - skew buffers
     - SRAM read
     - 1
     - +0.077
     - 6.75
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[3]``
   * - 21
     - -0.584
     - skew buffers
     - SRAM read
     - 1
     - +0.078
     - 6.75
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[7]``
   * - 22
     - -0.584
     - skew buffers
     - SRAM read
     - 2
     - +0.078
     - 6.75
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[5]``
   * - 23
     - -0.581
     - skew buffers
     - SRAM read
     - 1
     - +0.077
     - 6.75
     - 100%
     - 0%
     - 35%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[0]``
   * - 24
     - -0.577
     - skew buffers
     - SRAM read
     - 1
     - +0.078
     - 6.74
     - 100%
     - 0%
     - 29%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[6]``
   * - 25
     - -0.544
     - skew buffers
     - SRAM read
     - 1
     - +0.109
     - 6.74
     - 100%
     - 0%
     - 35%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/acc_rdata[6]``
   * - 26
     - -0.537
     - skew buffers
     - SRAM read
     - 1
     - +0.109
     - 6.73
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/acc_rdata[7]``
   * - 27
     - -0.535
     - skew buffers
     - SRAM read
     - 1
     - +0.110
     - 6.73
     - 100%
     - 0%
     - 28%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/acc_rdata[2]``
   * - 28
     - -0.532
     - skew buffers
     - SRAM read
     - 1
     - +0.109
     - 6.73
     - 100%
     - 0%
     - 28%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/acc_rdata[5]``
   * - 29
     - -0.530
     - skew buffers
     - SRAM read
     - 1
     - +0.109
     - 6.73
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/acc_rdata[10]``
   * - 30
     - -0.526
     - skew buffers
     - SRAM read
     - 1
     - +0.109
     - 6.72
     - 100%
     - 0%
     - 42%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/acc_rdata[11]``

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
     - -0.611
     - -17.484
     - 1 to 2 (1)
     - 0
     - 100%
     - 0%
     - 36%
     - ``u_skew[7]/y[7]``
     - +0.046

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
     - -0.611
     - -94.563
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[7]/y[7]``
     - +0.046
   * - SPI and registers
     - SPI crossing
     - 10
     - -0.356
     - -2.097
     - 36 to 42 (40)
     - 35
     - 100%
     - 0%
     - 64%
     - ``u_regs/acc_req[4]``
     - -
   * - CIC
     - adder or accumulator
     - 7
     - -0.349
     - -1.020
     - 25 to 31 (30)
     - 0
     - 100%
     - 0%
     - 45%
     - ``u_demod/u_cic/history_term[22]``
     - -0.037
   * - Farrow
     - adder or accumulator
     - 7
     - -0.348
     - -0.872
     - 26 to 28 (28)
     - 0
     - 100%
     - 0%
     - 46%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.085
   * - mixer
     - multiplier
     - 5
     - -0.200
     - -0.408
     - 26 to 30 (27)
     - 0
     - 100%
     - 0%
     - 46%
     - ``u_demod/u_mixer/mixed[55]``
     - -0.090
   * - skew buffers
     - scan input
     - 2
     - -0.189
     - -0.322
     - 39 to 44 (41.5)
     - 43
     - 100%
     - 0%
     - 31%
     - ``u_skew[4]/y[10]``
     - -
   * - lane receivers
     - control
     - 1
     - -0.038
     - -0.038
     - 35 to 35 (35)
     - 0
     - 100%
     - 0%
     - 44%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.111
   * - CIC
     - scan input
     - 1
     - -0.020
     - -0.020
     - 43 to 43 (43)
     - 42
     - 100%
     - 0%
     - 26%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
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
     - -0.611
     - -94.563
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[7]/y[7]``
     - +0.046
   * - SPI crossing
     - 133
     - -0.356
     - -2.097
     - 20 to 45 (31)
     - 43
     - 100%
     - 0%
     - 63%
     - ``u_regs/acc_req[4]``
     - -
   * - adder or accumulator
     - 1529
     - -0.349
     - -1.891
     - 13 to 34 (22)
     - 1
     - 100%
     - 0%
     - 44%
     - ``u_demod/u_cic/history_term[22]``
     - -0.037
   * - multiplier
     - 188
     - -0.200
     - -0.408
     - 16 to 33 (26)
     - 0
     - 100%
     - 0%
     - 36%
     - ``u_demod/u_mixer/mixed[55]``
     - -0.090
   * - scan input
     - 4
     - -0.189
     - -0.342
     - 39 to 44 (43)
     - 43
     - 100%
     - 0%
     - 28%
     - ``u_skew[4]/y[10]``
     - -
   * - control
     - 534
     - -0.038
     - -0.038
     - 0 to 35 (15)
     - 20
     - 100%
     - 0%
     - 49%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.111
   * - reset recovery
     - 1398
     - +0.399
     - 0.000
     - 3 to 18 (14)
     - 0
     - 99%
     - 1%
     - 57%
     - ``u_resamp/u_framer/overrun``
     - -0.338
   * - output bus
     - 25
     - +0.587
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 1%
     - ``out_data[21]``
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
   * - skew buffers
     - SRAM read
     - 224
     - -0.611
     - -94.563
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[7]/y[7]``
     - +0.046
   * - SPI and registers
     - SPI crossing
     - 133
     - -0.356
     - -2.097
     - 20 to 45 (31)
     - 43
     - 100%
     - 0%
     - 63%
     - ``u_regs/acc_req[4]``
     - -
   * - CIC
     - adder or accumulator
     - 1192
     - -0.349
     - -1.020
     - 15 to 31 (22)
     - 0
     - 100%
     - 0%
     - 46%
     - ``u_demod/u_cic/history_term[22]``
     - -0.037
   * - Farrow
     - adder or accumulator
     - 38
     - -0.348
     - -0.872
     - 18 to 28 (25)
     - 0
     - 100%
     - 0%
     - 46%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.085
   * - mixer
     - multiplier
     - 82
     - -0.200
     - -0.408
     - 16 to 30 (25)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_demod/u_mixer/mixed[55]``
     - -0.090
   * - skew buffers
     - scan input
     - 3
     - -0.189
     - -0.322
     - 39 to 44 (43)
     - 43
     - 100%
     - 0%
     - 28%
     - ``u_skew[4]/y[10]``
     - -
   * - lane receivers
     - control
     - 97
     - -0.038
     - -0.038
     - 1 to 35 (13)
     - 0
     - 100%
     - 0%
     - 57%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.111
   * - CIC
     - scan input
     - 1
     - -0.020
     - -0.020
     - 43 to 43 (43)
     - 42
     - 100%
     - 0%
     - 26%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
     - -
   * - Farrow
     - multiplier
     - 81
     - +0.079
     - 0.000
     - 21 to 33 (31)
     - 0
     - 100%
     - 0%
     - 29%
     - ``u_resamp/u_farrow/h1[15]``
     - -0.094
   * - skew buffers
     - control
     - 149
     - +0.159
     - 0.000
     - 0 to 16 (11)
     - 7
     - 99%
     - 1%
     - 56%
     - ``u_skew[0]/u_sram/u_macro``
     - -0.349
   * - DPLL
     - multiplier
     - 15
     - +0.166
     - 0.000
     - 21 to 30 (27)
     - 0
     - 100%
     - 0%
     - 19%
     - ``u_resamp/u_dpll/scaled[13]``
     - -0.088
   * - lane receivers
     - adder or accumulator
     - 240
     - +0.180
     - 0.000
     - 13 to 34 (21)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_rx/u_lane[2]/candidate[0]``
     - -0.071
   * - DPLL
     - adder or accumulator
     - 22
     - +0.291
     - 0.000
     - 14 to 28 (22.5)
     - 1
     - 100%
     - 0%
     - 32%
     - ``u_resamp/u_dpll/triple[19]``
     - -0.136
   * - framer
     - reset recovery
     - 97
     - +0.399
     - 0.000
     - 12 to 18 (14)
     - 0
     - 99%
     - 1%
     - 58%
     - ``u_resamp/u_framer/overrun``
     - -0.338
   * - Farrow
     - reset recovery
     - 511
     - +0.400
     - 0.000
     - 12 to 17 (14)
     - 0
     - 99%
     - 1%
     - 53%
     - ``u_resamp/u_farrow/cubic_p[27]``
     - -0.339
   * - NCO
     - adder or accumulator
     - 17
     - +0.415
     - 0.000
     - 19 to 24 (21)
     - 0
     - 100%
     - 0%
     - 42%
     - ``u_demod/u_nco/cosine[3]``
     - -0.178
   * - word align
     - adder or accumulator
     - 20
     - +0.475
     - 0.000
     - 17 to 24 (22)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_rx/u_align/count[1][2]``
     - -0.126
   * - NCO
     - control
     - 9
     - +0.480
     - 0.000
     - 18 to 22 (20)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_demod/u_nco/cosine[5]``
     - -0.136
   * - NCO
     - multiplier
     - 10
     - +0.497
     - 0.000
     - 19 to 25 (23)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_demod/u_nco/phase[9]``
     - -0.000
   * - framer
     - output bus
     - 25
     - +0.587
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 1%
     - ``out_data[21]``
     - -
   * - CIC
     - control
     - 158
     - +0.605
     - 0.000
     - 0 to 25 (22)
     - 0
     - 100%
     - 0%
     - 44%
     - ``u_demod/u_cic/line[14][8]``
     - -0.260
   * - SPI and registers
     - control
     - 18
     - +0.644
     - 0.000
     - 9 to 23 (22)
     - 20
     - 100%
     - 0%
     - 73%
     - ``u_regs/g_delay[6].u_delay_gate/u_icg``
     - -0.629
   * - word align
     - control
     - 60
     - +0.645
     - 0.000
     - 1 to 22 (4)
     - 0
     - 100%
     - 0%
     - 41%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.612
   * - slot counter
     - control
     - 5
     - +0.714
     - 0.000
     - 12 to 20 (19)
     - 0
     - 100%
     - 0%
     - 51%
     - ``u_slots/phase24[3]``
     - -0.183
   * - DPLL
     - control
     - 17
     - +0.799
     - 0.000
     - 0 to 25 (15)
     - 0
     - 100%
     - 0%
     - 12%
     - ``u_resamp/u_dpll/span[20]``
     - -0.079
   * - rx front
     - reset recovery
     - 9
     - +0.861
     - 0.000
     - 3 to 4 (4)
     - 0
     - 98%
     - 2%
     - 70%
     - ``u_rx/u_capture_rst[5]/u_release``
     - -0.438
   * - lane receivers
     - reset recovery
     - 21
     - +0.920
     - 0.000
     - 14 to 17 (15)
     - 0
     - 100%
     - 0%
     - 48%
     - ``u_rx/u_lane[0]/g_total[2].sum[8]``
     - -0.310
   * - CIC
     - reset recovery
     - 633
     - +0.976
     - 0.000
     - 12 to 16 (14)
     - 0
     - 99%
     - 1%
     - 61%
     - ``u_demod/u_cic/integrator[0][5][0][10]``
     - -0.333
   * - mixer
     - reset recovery
     - 78
     - +1.029
     - 0.000
     - 12 to 16 (14)
     - 0
     - 99%
     - 1%
     - 61%
     - ``u_demod/u_mixer/mixed[66]``
     - -0.283
   * - NCO
     - reset recovery
     - 27
     - +1.041
     - 0.000
     - 12 to 14 (13)
     - 0
     - 99%
     - 1%
     - 62%
     - ``u_demod/u_nco/minus_sine[2]``
     - -0.318
   * - framer
     - control
     - 21
     - +1.042
     - 0.000
     - 13 to 17 (15)
     - 0
     - 100%
     - 0%
     - 63%
     - ``u_resamp/u_framer/bus_data[15]``
     - -0.111
   * - skew buffers
     - reset recovery
     - 22
     - +1.361
     - 0.000
     - 10 to 14 (11)
     - 0
     - 99%
     - 1%
     - 55%
     - ``u_skew[0]/acc_rdata[0]``
     - -0.349
