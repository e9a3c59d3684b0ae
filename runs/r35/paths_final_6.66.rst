.. Made by make stage-paths STAGE=final CORE_PERIOD_NS=6.66 PRODUCT=deep at commit 3d98933 with local changes, from build/caramel_rx_deep/final/caramel_rx.odb.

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
     - +0.018
     - 0.000
     - 0
   * - func
     - slow
     - hold
     - +0.357
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.823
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
     - +1.135
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.357
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +4.337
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
     - 2.658
     - 0.349
   * - fast
     - 1.092
     - 0.183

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
     - +0.018
     - Farrow
     - multiplier
     - 28
     - -0.068
     - 5.99
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_resamp/u_farrow/mu_3[2]``
     - ``u_resamp/u_farrow/y[11]``
   * - 2
     - +0.030
     - Farrow
     - multiplier
     - 28
     - -0.068
     - 5.96
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_resamp/u_farrow/mu_3[2]``
     - ``u_resamp/u_farrow/y[7]``
   * - 3
     - +0.106
     - skew buffers
     - SRAM read
     - 0
     - +1.544
     - 7.52
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y_word[0]``
   * - 4
     - +0.107
     - skew buffers
     - SRAM read
     - 0
     - +1.550
     - 7.52
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y_word[6]``
   * - 5
     - +0.107
     - skew buffers
     - SRAM read
     - 0
     - +1.549
     - 7.52
     - 100%
     - 0%
     - 45%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y_word[2]``
   * - 6
     - +0.107
     - Farrow
     - multiplier
     - 31
     - -0.067
     - 5.88
     - 100%
     - 0%
     - 35%
     - 0
     - ``u_resamp/u_farrow/mu_3[2]``
     - ``u_resamp/u_farrow/y[0]``
   * - 7
     - +0.108
     - skew buffers
     - SRAM read
     - 0
     - +1.549
     - 7.52
     - 100%
     - 0%
     - 44%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y_word[1]``
   * - 8
     - +0.109
     - skew buffers
     - SRAM read
     - 0
     - +1.551
     - 7.52
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y_word[3]``
   * - 9
     - +0.110
     - skew buffers
     - SRAM read
     - 0
     - +1.550
     - 7.52
     - 100%
     - 0%
     - 41%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y_word[5]``
   * - 10
     - +0.112
     - skew buffers
     - SRAM read
     - 0
     - +1.551
     - 7.52
     - 100%
     - 0%
     - 42%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y_word[4]``
   * - 11
     - +0.112
     - skew buffers
     - SRAM read
     - 0
     - +1.571
     - 7.54
     - 100%
     - 0%
     - 65%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y_word[1]``
   * - 12
     - +0.116
     - skew buffers
     - SRAM read
     - 0
     - +1.564
     - 7.53
     - 100%
     - 0%
     - 52%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y_word[3]``
   * - 13
     - +0.120
     - skew buffers
     - SRAM read
     - 0
     - +1.570
     - 7.53
     - 100%
     - 0%
     - 57%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y_word[6]``
   * - 14
     - +0.120
     - skew buffers
     - SRAM read
     - 0
     - +1.565
     - 7.53
     - 100%
     - 0%
     - 49%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y_word[10]``
   * - 15
     - +0.122
     - skew buffers
     - SRAM read
     - 0
     - +1.564
     - 7.52
     - 100%
     - 0%
     - 45%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y_word[8]``
   * - 16
     - +0.125
     - skew buffers
     - SRAM read
     - 0
     - +1.564
     - 7.52
     - 100%
     - 0%
     - 43%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y_word[10]``
   * - 17
     - +0.125
     - skew buffers
     - SRAM read
     - 0
     - +1.565
     - 7.52
     - 100%
     - 0%
     - 41%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y_word[11]``
   * - 18
     - +0.125
     - skew buffers
     - SRAM read
     - 0
     - +1.573
     - 7.53
     - 100%
     - 0%
     - 54%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y_word[0]``
   * - 19
     - +0.126
     - skew buffers
     - SRAM read
     - 0
     - +1.560
     - 7.52
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y_word[8]``
   * - 20
     - +0.127
     - skew buffers
     - SRAM read
     - 0
     - +1.560
     - 7.52
     - 100%
     - 0%
     - 32%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y_word[7]``
   * - 21
     - +0.127
     - skew buffers
     - SRAM read
     - 0
     - +1.570
     - 7.52
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y_word[7]``
   * - 22
     - +0.128
     - skew buffers
     - SRAM read
     - 0
     - +1.570
     - 7.52
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y_word[5]``
   * - 23
     - +0.129
     - skew buffers
     - SRAM read
     - 0
     - +1.564
     - 7.52
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y_word[11]``
   * - 24
     - +0.129
     - Farrow
     - multiplier
     - 31
     - -0.067
     - 5.86
     - 100%
     - 0%
     - 35%
     - 0
     - ``u_resamp/u_farrow/mu_3[2]``
     - ``u_resamp/u_farrow/y[14]``
   * - 25
     - +0.129
     - skew buffers
     - SRAM read
     - 0
     - +1.564
     - 7.52
     - 100%
     - 0%
     - 36%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y_word[9]``
   * - 26
     - +0.129
     - skew buffers
     - SRAM read
     - 0
     - +1.564
     - 7.52
     - 100%
     - 0%
     - 31%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y_word[9]``
   * - 27
     - +0.130
     - skew buffers
     - SRAM read
     - 0
     - +1.570
     - 7.52
     - 100%
     - 0%
     - 44%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y_word[2]``
   * - 28
     - +0.132
     - skew buffers
     - SRAM read
     - 0
     - +1.572
     - 7.52
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/acc_rdata[2]``
   * - 29
     - +0.133
     - skew buffers
     - SRAM read
     - 0
     - +1.572
     - 7.52
     - 100%
     - 0%
     - 44%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/acc_rdata[3]``
   * - 30
     - +0.133
     - Farrow
     - multiplier
     - 31
     - -0.067
     - 5.86
     - 100%
     - 0%
     - 35%
     - 0
     - ``u_resamp/u_farrow/mu_3[2]``
     - ``u_resamp/u_farrow/y[12]``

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
     - multiplier
     - 5
     - +0.018
     - 0.000
     - 28 to 31 (31)
     - 0
     - 100%
     - 0%
     - 37%
     - ``u_resamp/u_farrow/y[11]``
     - -0.068
   * - skew buffers
     - SRAM read
     - 25
     - +0.106
     - 0.000
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 45%
     - ``u_skew[6]/y_word[0]``
     - +1.544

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
   * - multiplier
     - 192
     - +0.018
     - 0.000
     - 12 to 33 (25)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_resamp/u_farrow/y[11]``
     - -0.068
   * - SRAM read
     - 224
     - +0.106
     - 0.000
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 44%
     - ``u_skew[6]/y_word[0]``
     - +1.544
   * - adder or accumulator
     - 1484
     - +0.134
     - 0.000
     - 14 to 38 (22)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.136
   * - output bus
     - 25
     - +0.313
     - 0.000
     - 1 to 6 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[1]``
     - -
   * - control
     - 340
     - +0.387
     - 0.000
     - 0 to 35 (15)
     - 0
     - 99%
     - 1%
     - 56%
     - ``u_rx/u_lane[5]/candidate[0]``
     - -0.114
   * - reset recovery
     - 71
     - +0.668
     - 0.000
     - 5 to 29 (18)
     - 0
     - 100%
     - 0%
     - 56%
     - ``u_resamp/u_framer/bus_data[1]``
     - -0.096
   * - SPI crossing
     - 1
     - +1.450
     - 0.000
     - 13 to 13 (13)
     - 0
     - 100%
     - 0%
     - 64%
     - ``u_skew[6]/ram_en``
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
   * - Farrow
     - multiplier
     - 91
     - +0.018
     - 0.000
     - 12 to 33 (27)
     - 0
     - 100%
     - 0%
     - 34%
     - ``u_resamp/u_farrow/y[11]``
     - -0.068
   * - skew buffers
     - SRAM read
     - 224
     - +0.106
     - 0.000
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 44%
     - ``u_skew[6]/y_word[0]``
     - +1.544
   * - lane receivers
     - adder or accumulator
     - 255
     - +0.134
     - 0.000
     - 16 to 34 (21)
     - 0
     - 100%
     - 0%
     - 34%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.136
   * - mixer
     - multiplier
     - 76
     - +0.209
     - 0.000
     - 19 to 32 (25)
     - 0
     - 100%
     - 0%
     - 36%
     - ``u_demod/u_mixer/mixed[68]``
     - -0.099
   * - CIC
     - adder or accumulator
     - 1135
     - +0.250
     - 0.000
     - 16 to 38 (23)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_demod/u_cic/integrator[1][3][1][22]``
     - -0.172
   * - framer
     - output bus
     - 25
     - +0.313
     - 0.000
     - 1 to 6 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[1]``
     - -
   * - lane receivers
     - control
     - 40
     - +0.387
     - 0.000
     - 0 to 35 (13)
     - 0
     - 99%
     - 1%
     - 61%
     - ``u_rx/u_lane[5]/candidate[0]``
     - -0.114
   * - DPLL
     - multiplier
     - 15
     - +0.401
     - 0.000
     - 17 to 23 (22)
     - 0
     - 100%
     - 0%
     - 27%
     - ``u_resamp/u_dpll/scaled[15]``
     - -0.081
   * - word align
     - adder or accumulator
     - 24
     - +0.472
     - 0.000
     - 17 to 22 (20)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_rx/u_align/count[7][3]``
     - -0.123
   * - DPLL
     - adder or accumulator
     - 18
     - +0.557
     - 0.000
     - 20 to 30 (23.5)
     - 0
     - 100%
     - 0%
     - 29%
     - ``u_resamp/u_dpll/triple[19]``
     - -0.093
   * - NCO
     - adder or accumulator
     - 20
     - +0.605
     - 0.000
     - 16 to 23 (19)
     - 0
     - 100%
     - 0%
     - 46%
     - ``u_demod/u_nco/cosine[1]``
     - -0.174
   * - Farrow
     - adder or accumulator
     - 18
     - +0.614
     - 0.000
     - 14 to 29 (21.5)
     - 0
     - 100%
     - 0%
     - 45%
     - ``u_resamp/u_farrow/c2_p[16]``
     - -0.083
   * - framer
     - reset recovery
     - 25
     - +0.668
     - 0.000
     - 18 to 29 (19)
     - 0
     - 100%
     - 0%
     - 62%
     - ``u_resamp/u_framer/bus_data[1]``
     - -0.096
   * - SPI and registers
     - control
     - 16
     - +0.703
     - 0.000
     - 6 to 10 (7.5)
     - 0
     - 99%
     - 1%
     - 78%
     - ``u_regs/sram_rdata[15]``
     - -0.124
   * - skew buffers
     - adder or accumulator
     - 12
     - +0.703
     - 0.000
     - 14 to 18 (17)
     - 0
     - 100%
     - 0%
     - 53%
     - ``u_skew[2]/u_input_gate/u_icg``
     - -0.786
   * - word align
     - control
     - 45
     - +0.727
     - 0.000
     - 1 to 20 (3)
     - 0
     - 100%
     - 0%
     - 50%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.597
   * - NCO
     - multiplier
     - 10
     - +0.773
     - 0.000
     - 17 to 21 (19)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_demod/u_nco/phase[9]``
     - -0.000
   * - skew buffers
     - control
     - 153
     - +0.789
     - 0.000
     - 0 to 17 (15)
     - 0
     - 100%
     - 0%
     - 59%
     - ``u_skew[6]/ram_addr[4]``
     - -0.297
   * - NCO
     - control
     - 5
     - +0.832
     - 0.000
     - 18 to 19 (19)
     - 0
     - 100%
     - 0%
     - 47%
     - ``u_demod/u_nco/cosine[6]``
     - -0.188
   * - mixer
     - control
     - 14
     - +1.007
     - 0.000
     - 8 to 11 (9)
     - 0
     - 99%
     - 1%
     - 80%
     - ``u_demod/u_mixer/g_lane[2].operand[4]``
     - -0.219
   * - Farrow
     - control
     - 23
     - +1.121
     - 0.000
     - 12 to 17 (14)
     - 0
     - 100%
     - 0%
     - 59%
     - ``u_resamp/u_farrow/tap_0_s[5]``
     - -0.159
   * - DPLL
     - control
     - 6
     - +1.135
     - 0.000
     - 2 to 22 (20)
     - 0
     - 100%
     - 0%
     - 4%
     - ``pll_lock``
     - -
   * - CIC
     - control
     - 25
     - +1.174
     - 0.000
     - 0 to 22 (18)
     - 0
     - 100%
     - 0%
     - 50%
     - ``u_demod/u_cic/history_sum_high[6]``
     - -0.115
   * - rx front
     - reset recovery
     - 9
     - +1.195
     - 0.000
     - 5 to 5 (5)
     - 0
     - 98%
     - 2%
     - 68%
     - ``u_rx/u_capture_rst[3]/u_release``
     - -0.140
   * - framer
     - control
     - 13
     - +1.261
     - 0.000
     - 0 to 15 (13)
     - 0
     - 99%
     - 1%
     - 66%
     - ``u_resamp/u_framer/bus_data[17]``
     - -0.061
   * - lane receivers
     - reset recovery
     - 12
     - +1.303
     - 0.000
     - 20 to 20 (20)
     - 0
     - 99%
     - 1%
     - 52%
     - ``u_rx/u_lane[0]/g_total[0].sum[3]``
     - -0.046
   * - CIC
     - reset recovery
     - 14
     - +1.445
     - 0.000
     - 17 to 20 (17)
     - 0
     - 100%
     - 0%
     - 50%
     - ``u_demod/u_cic/integrator[2][2][0][5]``
     - -0.095
   * - skew buffers
     - SPI crossing
     - 1
     - +1.450
     - 0.000
     - 13 to 13 (13)
     - 0
     - 100%
     - 0%
     - 64%
     - ``u_skew[6]/ram_en``
     - -
   * - slot counter
     - adder or accumulator
     - 2
     - +1.511
     - 0.000
     - 18 to 18 (18)
     - 0
     - 100%
     - 0%
     - 50%
     - ``u_slots/phase24[4]``
     - -0.290
   * - mixer
     - reset recovery
     - 7
     - +1.607
     - 0.000
     - 17 to 17 (17)
     - 0
     - 100%
     - 0%
     - 51%
     - ``u_demod/u_mixer/mixed[8]``
     - -0.026
   * - Farrow
     - reset recovery
     - 4
     - +1.662
     - 0.000
     - 18 to 18 (18)
     - 0
     - 100%
     - 0%
     - 53%
     - ``u_resamp/u_farrow/y[7]``
     - -0.031
