.. Made by make stage-paths STAGE=final CORE_PERIOD_NS=6.66 at commit 02379f7, from build/caramel_rx/final/caramel_rx.odb.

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
     - -0.046
     - -0.141
     - 5
   * - func
     - slow
     - hold
     - +0.348
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.916
     - 0.000
     - 0
   * - func
     - fast
     - hold
     - +0.114
     - 0.000
     - 0
   * - shift
     - slow
     - setup
     - +0.902
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.348
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +0.534
     - 0.000
     - 0
   * - shift
     - fast
     - hold
     - +0.114
     - 0.000
     - 0

Clock tree of ``core_clk``, as the clock check reads it.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion from CLK_OUT (ns)
     - skew (ns)
   * - slow
     - 2.555
     - 0.225
   * - fast
     - 1.052
     - 0.117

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
     - -0.046
     - Farrow
     - adder or accumulator
     - 31
     - -0.106
     - 6.00
     - 100%
     - 0%
     - 42%
     - 0
     - ``u_resamp/u_farrow/stream[0]``
     - ``u_resamp/u_farrow/cubic_s[17]``
   * - 2
     - -0.038
     - Farrow
     - adder or accumulator
     - 27
     - -0.079
     - 6.02
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_resamp/u_farrow/stream[0]``
     - ``u_resamp/u_farrow/c2_s[16]``
   * - 3
     - -0.025
     - Farrow
     - adder or accumulator
     - 27
     - -0.079
     - 6.02
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_resamp/u_farrow/stream[0]``
     - ``u_resamp/u_farrow/c2_s[15]``
   * - 4
     - -0.019
     - Farrow
     - adder or accumulator
     - 33
     - -0.106
     - 5.97
     - 100%
     - 0%
     - 42%
     - 0
     - ``u_resamp/u_farrow/stream[0]``
     - ``u_resamp/u_farrow/cubic_s[16]``
   * - 5
     - -0.013
     - Farrow
     - adder or accumulator
     - 26
     - -0.082
     - 6.00
     - 100%
     - 0%
     - 36%
     - 0
     - ``u_resamp/u_farrow/stream[0]``
     - ``u_resamp/u_farrow/diff_s[15]``
   * - 6
     - +0.000
     - Farrow
     - adder or accumulator
     - 33
     - -0.106
     - 5.95
     - 100%
     - 0%
     - 42%
     - 0
     - ``u_resamp/u_farrow/stream[0]``
     - ``u_resamp/u_farrow/cubic_s[18]``
   * - 7
     - +0.001
     - Farrow
     - adder or accumulator
     - 33
     - -0.107
     - 5.95
     - 100%
     - 0%
     - 41%
     - 0
     - ``u_resamp/u_farrow/stream[0]``
     - ``u_resamp/u_farrow/cubic_s[15]``
   * - 8
     - +0.025
     - mixer
     - multiplier
     - 26
     - -0.122
     - 5.92
     - 100%
     - 0%
     - 51%
     - 0
     - ``u_demod/u_mixer/g_lane[2].operand[7]``
     - ``u_demod/u_mixer/mixed[83]``
   * - 9
     - +0.032
     - Farrow
     - multiplier
     - 29
     - -0.142
     - 5.89
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[9]``
   * - 10
     - +0.036
     - mixer
     - multiplier
     - 26
     - -0.124
     - 5.90
     - 100%
     - 0%
     - 51%
     - 0
     - ``u_demod/u_mixer/g_lane[2].operand[7]``
     - ``u_demod/u_mixer/mixed[81]``
   * - 11
     - +0.050
     - Farrow
     - adder or accumulator
     - 26
     - -0.083
     - 5.90
     - 100%
     - 0%
     - 36%
     - 0
     - ``u_resamp/u_farrow/stream[0]``
     - ``u_resamp/u_farrow/diff_s[16]``
   * - 12
     - +0.056
     - Farrow
     - multiplier
     - 29
     - -0.139
     - 5.87
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[4]``
   * - 13
     - +0.058
     - Farrow
     - multiplier
     - 29
     - -0.139
     - 5.87
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[7]``
   * - 14
     - +0.060
     - Farrow
     - multiplier
     - 29
     - -0.140
     - 5.85
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[16]``
   * - 15
     - +0.065
     - Farrow
     - multiplier
     - 29
     - -0.139
     - 5.86
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[3]``
   * - 16
     - +0.066
     - Farrow
     - multiplier
     - 29
     - -0.142
     - 5.86
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[10]``
   * - 17
     - +0.066
     - Farrow
     - multiplier
     - 29
     - -0.139
     - 5.86
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[5]``
   * - 18
     - +0.070
     - Farrow
     - multiplier
     - 29
     - -0.139
     - 5.86
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[0]``
   * - 19
     - +0.082
     - Farrow
     - multiplier
     - 29
     - -0.142
     - 5.83
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[12]``
   * - 20
     - +0.086
     - Farrow
     - multiplier
     - 29
     - -0.142
     - 5.83
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[15]``
   * - 21
     - +0.089
     - Farrow
     - multiplier
     - 29
     - -0.140
     - 5.83
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[13]``
   * - 22
     - +0.089
     - Farrow
     - multiplier
     - 29
     - -0.142
     - 5.83
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[11]``
   * - 23
     - +0.089
     - Farrow
     - multiplier
     - 29
     - -0.140
     - 5.83
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[14]``
   * - 24
     - +0.094
     - Farrow
     - multiplier
     - 29
     - -0.142
     - 5.82
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[8]``
   * - 25
     - +0.095
     - mixer
     - multiplier
     - 30
     - -0.122
     - 5.85
     - 100%
     - 0%
     - 41%
     - 0
     - ``u_demod/u_mixer/g_lane[1].operand[1]``
     - ``u_demod/u_mixer/mixed[40]``
   * - 26
     - +0.101
     - Farrow
     - adder or accumulator
     - 26
     - -0.082
     - 5.88
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_resamp/u_farrow/stream[0]``
     - ``u_resamp/u_farrow/c2_s[14]``
   * - 27
     - +0.112
     - Farrow
     - multiplier
     - 29
     - -0.139
     - 5.81
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_resamp/u_farrow/mu_2[2]``
     - ``u_resamp/u_farrow/h1[6]``
   * - 28
     - +0.119
     - CIC
     - adder or accumulator
     - 26
     - -0.079
     - 5.84
     - 100%
     - 0%
     - 44%
     - 0
     - ``u_demod/u_cic/turn[1]``
     - ``u_demod/u_cic/integrator[2][0][1][22]``
   * - 29
     - +0.130
     - mixer
     - multiplier
     - 25
     - -0.122
     - 5.81
     - 100%
     - 0%
     - 52%
     - 0
     - ``u_demod/u_mixer/g_lane[2].operand[7]``
     - ``u_demod/u_mixer/mixed[82]``
   * - 30
     - +0.137
     - lane receivers
     - control
     - 36
     - -0.085
     - 5.82
     - 100%
     - 0%
     - 35%
     - 0
     - ``u_rx/u_lane[7]/g_total[2].sum[1]``
     - ``u_rx/u_lane[7]/candidate[0]``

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
   * - Farrow
     - adder or accumulator
     - 9
     - -0.046
     - -0.141
     - 26 to 33 (27)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.106
   * - mixer
     - multiplier
     - 4
     - +0.025
     - 0.000
     - 25 to 30 (26)
     - 0
     - 100%
     - 0%
     - 49%
     - ``u_demod/u_mixer/mixed[83]``
     - -0.122
   * - Farrow
     - multiplier
     - 15
     - +0.032
     - 0.000
     - 29 to 29 (29)
     - 0
     - 100%
     - 0%
     - 34%
     - ``u_resamp/u_farrow/h1[9]``
     - -0.142
   * - CIC
     - adder or accumulator
     - 1
     - +0.119
     - 0.000
     - 26 to 26 (26)
     - 0
     - 100%
     - 0%
     - 44%
     - ``u_demod/u_cic/integrator[2][0][1][22]``
     - -0.079
   * - lane receivers
     - control
     - 1
     - +0.137
     - 0.000
     - 36 to 36 (36)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_rx/u_lane[7]/candidate[0]``
     - -0.085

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
   * - Farrow
     - adder or accumulator
     - 5
     - -0.046
     - -0.141
     - 26 to 33 (27)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.106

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
   * - adder or accumulator
     - 1395
     - -0.046
     - -0.141
     - 16 to 33 (22)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.106
   * - multiplier
     - 190
     - +0.025
     - 0.000
     - 15 to 34 (26)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_demod/u_mixer/mixed[83]``
     - -0.122
   * - control
     - 321
     - +0.137
     - 0.000
     - 0 to 36 (9)
     - 8
     - 99%
     - 1%
     - 48%
     - ``u_rx/u_lane[7]/candidate[0]``
     - -0.085
   * - SRAM read
     - 224
     - +0.147
     - 0.000
     - 0 to 2 (1)
     - 0
     - 100%
     - 0%
     - 48%
     - ``u_skew[4]/y[2]``
     - +0.851
   * - output bus
     - 25
     - +0.476
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 1%
     - ``out_data[23]``
     - -
   * - reset recovery
     - 328
     - +0.702
     - 0.000
     - 2 to 18 (13)
     - 0
     - 99%
     - 1%
     - 48%
     - ``u_rx/u_lane[7]/g_total[3].sum[2]``
     - -0.262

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
   * - Farrow
     - adder or accumulator
     - 37
     - -0.046
     - -0.141
     - 18 to 33 (23)
     - 0
     - 100%
     - 0%
     - 41%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.106
   * - mixer
     - multiplier
     - 84
     - +0.025
     - 0.000
     - 15 to 32 (24)
     - 0
     - 100%
     - 0%
     - 46%
     - ``u_demod/u_mixer/mixed[83]``
     - -0.122
   * - Farrow
     - multiplier
     - 81
     - +0.032
     - 0.000
     - 20 to 34 (29)
     - 0
     - 100%
     - 0%
     - 33%
     - ``u_resamp/u_farrow/h1[9]``
     - -0.142
   * - CIC
     - adder or accumulator
     - 1091
     - +0.119
     - 0.000
     - 16 to 28 (23)
     - 0
     - 100%
     - 0%
     - 41%
     - ``u_demod/u_cic/integrator[2][0][1][22]``
     - -0.079
   * - lane receivers
     - control
     - 67
     - +0.137
     - 0.000
     - 0 to 36 (16)
     - 0
     - 100%
     - 0%
     - 48%
     - ``u_rx/u_lane[7]/candidate[0]``
     - -0.085
   * - lane receivers
     - adder or accumulator
     - 213
     - +0.138
     - 0.000
     - 17 to 33 (21)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_rx/u_lane[8]/candidate[0]``
     - -0.088
   * - skew buffers
     - SRAM read
     - 224
     - +0.147
     - 0.000
     - 0 to 2 (1)
     - 0
     - 100%
     - 0%
     - 48%
     - ``u_skew[4]/y[2]``
     - +0.851
   * - DPLL
     - multiplier
     - 15
     - +0.161
     - 0.000
     - 19 to 29 (26)
     - 0
     - 100%
     - 0%
     - 24%
     - ``u_resamp/u_dpll/scaled[15]``
     - -0.077
   * - skew buffers
     - control
     - 145
     - +0.388
     - 0.000
     - 0 to 12 (8)
     - 0
     - 99%
     - 1%
     - 59%
     - ``u_skew[3]/u_sram/u_macro``
     - -1.029
   * - NCO
     - adder or accumulator
     - 20
     - +0.448
     - 0.000
     - 19 to 25 (21)
     - 0
     - 100%
     - 0%
     - 48%
     - ``u_demod/u_nco/cosine[4]``
     - -0.221
   * - framer
     - output bus
     - 25
     - +0.476
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 1%
     - ``out_data[23]``
     - -
   * - NCO
     - multiplier
     - 10
     - +0.476
     - 0.000
     - 21 to 25 (23)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_demod/u_nco/phase[9]``
     - -0.060
   * - DPLL
     - adder or accumulator
     - 23
     - +0.522
     - 0.000
     - 19 to 27 (23)
     - 0
     - 100%
     - 0%
     - 32%
     - ``u_resamp/u_dpll/triple[19]``
     - -0.083
   * - word align
     - control
     - 54
     - +0.675
     - 0.000
     - 0 to 21 (6)
     - 0
     - 100%
     - 0%
     - 37%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.575
   * - NCO
     - control
     - 5
     - +0.681
     - 0.000
     - 18 to 23 (21)
     - 0
     - 100%
     - 0%
     - 48%
     - ``u_demod/u_nco/sine_magnitude[3]``
     - -0.184
   * - lane receivers
     - reset recovery
     - 29
     - +0.702
     - 0.000
     - 14 to 18 (15)
     - 0
     - 99%
     - 1%
     - 43%
     - ``u_rx/u_lane[7]/g_total[3].sum[2]``
     - -0.262
   * - word align
     - adder or accumulator
     - 10
     - +0.885
     - 0.000
     - 17 to 23 (19.5)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_rx/u_align/count[1][3]``
     - -0.063
   * - rx front
     - reset recovery
     - 9
     - +0.886
     - 0.000
     - 2 to 4 (3)
     - 0
     - 99%
     - 1%
     - 65%
     - ``u_rx/u_capture_rst[7]/u_release``
     - -0.287
   * - DPLL
     - control
     - 10
     - +0.902
     - 0.000
     - 1 to 20 (16.5)
     - 0
     - 100%
     - 0%
     - 10%
     - ``pll_lock``
     - -
   * - Farrow
     - reset recovery
     - 185
     - +0.928
     - 0.000
     - 12 to 17 (14)
     - 0
     - 99%
     - 1%
     - 47%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.204
   * - framer
     - reset recovery
     - 29
     - +0.929
     - 0.000
     - 13 to 17 (14)
     - 0
     - 99%
     - 1%
     - 46%
     - ``u_resamp/u_framer/overrun``
     - -0.198
   * - CIC
     - control
     - 27
     - +1.112
     - 0.000
     - 0 to 22 (15)
     - 0
     - 100%
     - 0%
     - 48%
     - ``u_demod/u_cic/line[12][5]``
     - -0.206
   * - framer
     - control
     - 6
     - +1.231
     - 0.000
     - 14 to 15 (14.5)
     - 0
     - 100%
     - 0%
     - 63%
     - ``u_resamp/u_framer/bus_data[22]``
     - -0.020
   * - DPLL
     - reset recovery
     - 13
     - +1.248
     - 0.000
     - 11 to 17 (16)
     - 0
     - 99%
     - 1%
     - 47%
     - ``u_resamp/u_dpll/error[23]``
     - -0.169
   * - CIC
     - reset recovery
     - 19
     - +1.460
     - 0.000
     - 13 to 16 (14)
     - 0
     - 99%
     - 1%
     - 55%
     - ``u_demod/u_cic/history[12][0][21]``
     - -0.220
   * - skew buffers
     - reset recovery
     - 32
     - +1.467
     - 0.000
     - 11 to 12 (11)
     - 0
     - 100%
     - 0%
     - 49%
     - ``u_skew[4]/read_address[0]``
     - -0.193
   * - SPI and registers
     - control
     - 7
     - +1.504
     - 0.000
     - 9 to 17 (9)
     - 8
     - 99%
     - 1%
     - 74%
     - ``u_regs/sram_rdata[11]``
     - -0.084
   * - mixer
     - reset recovery
     - 11
     - +1.541
     - 0.000
     - 13 to 13 (13)
     - 0
     - 99%
     - 1%
     - 61%
     - ``u_demod/u_mixer/mixed[31]``
     - -0.263
   * - slot counter
     - adder or accumulator
     - 1
     - +1.645
     - 0.000
     - 19 to 19 (19)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_slots/phase24[3]``
     - -0.124
   * - word align
     - reset recovery
     - 1
     - +1.647
     - 0.000
     - 14 to 14 (14)
     - 0
     - 99%
     - 1%
     - 46%
     - ``u_rx/u_align/shift[7][1]``
     - -0.166
