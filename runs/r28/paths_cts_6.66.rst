.. Made by make stage-paths STAGE=cts CORE_PERIOD_NS=6.66 at commit 02379f7, from build/caramel_rx/cts/caramel_rx.odb.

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
     - +0.128
     - 0.000
     - 0
   * - func
     - slow
     - hold
     - +0.283
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.560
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
     - +0.318
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.283
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +0.606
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
     - 2.630
     - 0.235
   * - fast
     - 1.193
     - 0.141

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
     - +0.128
     - skew buffers
     - SRAM read
     - 1
     - +0.859
     - 6.82
     - 100%
     - 0%
     - 75%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[2]``
   * - 2
     - +0.140
     - skew buffers
     - SRAM read
     - 1
     - +0.807
     - 6.76
     - 100%
     - 0%
     - 51%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[4]``
   * - 3
     - +0.141
     - framer
     - output bus
     - 1
     - -
     - 5.76
     - 96%
     - 4%
     - 2%
     - 0
     - ``u_resamp/u_framer/bus_data[23]``
     - ``out_data[23]``
   * - 4
     - +0.141
     - skew buffers
     - SRAM read
     - 1
     - +0.807
     - 6.75
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[11]``
   * - 5
     - +0.143
     - skew buffers
     - SRAM read
     - 1
     - +0.808
     - 6.76
     - 100%
     - 0%
     - 50%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[2]``
   * - 6
     - +0.144
     - skew buffers
     - SRAM read
     - 1
     - +0.807
     - 6.75
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[3]``
   * - 7
     - +0.145
     - skew buffers
     - SRAM read
     - 1
     - +0.807
     - 6.75
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[5]``
   * - 8
     - +0.145
     - skew buffers
     - SRAM read
     - 1
     - +0.808
     - 6.75
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[0]``
   * - 9
     - +0.145
     - skew buffers
     - SRAM read
     - 1
     - +0.807
     - 6.75
     - 100%
     - 0%
     - 45%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[9]``
   * - 10
     - +0.146
     - skew buffers
     - SRAM read
     - 1
     - +0.817
     - 6.76
     - 100%
     - 0%
     - 52%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[6]``
   * - 11
     - +0.148
     - skew buffers
     - SRAM read
     - 1
     - +0.812
     - 6.75
     - 100%
     - 0%
     - 42%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[10]``
   * - 12
     - +0.148
     - skew buffers
     - SRAM read
     - 1
     - +0.819
     - 6.76
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[4]``
   * - 13
     - +0.148
     - skew buffers
     - SRAM read
     - 1
     - +0.817
     - 6.76
     - 100%
     - 0%
     - 50%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[8]``
   * - 14
     - +0.150
     - skew buffers
     - SRAM read
     - 1
     - +0.813
     - 6.75
     - 100%
     - 0%
     - 41%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[9]``
   * - 15
     - +0.150
     - skew buffers
     - SRAM read
     - 1
     - +0.808
     - 6.75
     - 100%
     - 0%
     - 43%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[1]``
   * - 16
     - +0.150
     - skew buffers
     - SRAM read
     - 1
     - +0.812
     - 6.75
     - 100%
     - 0%
     - 41%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[11]``
   * - 17
     - +0.151
     - skew buffers
     - SRAM read
     - 1
     - +0.813
     - 6.75
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[1]``
   * - 18
     - +0.151
     - skew buffers
     - SRAM read
     - 1
     - +0.818
     - 6.76
     - 100%
     - 0%
     - 53%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[5]``
   * - 19
     - +0.151
     - skew buffers
     - SRAM read
     - 1
     - +0.813
     - 6.75
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[0]``
   * - 20
     - +0.152
     - skew buffers
     - SRAM read
     - 1
     - +0.818
     - 6.76
     - 100%
     - 0%
     - 54%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[7]``
   * - 21
     - +0.152
     - skew buffers
     - SRAM read
     - 1
     - +0.823
     - 6.76
     - 100%
     - 0%
     - 53%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[10]``
   * - 22
     - +0.152
     - skew buffers
     - SRAM read
     - 1
     - +0.818
     - 6.76
     - 100%
     - 0%
     - 51%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[6]``
   * - 23
     - +0.155
     - skew buffers
     - SRAM read
     - 2
     - +0.859
     - 6.78
     - 100%
     - 0%
     - 52%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[0]``
   * - 24
     - +0.155
     - skew buffers
     - SRAM read
     - 1
     - +0.818
     - 6.76
     - 100%
     - 0%
     - 49%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[1]``
   * - 25
     - +0.155
     - skew buffers
     - SRAM read
     - 1
     - +0.888
     - 6.82
     - 100%
     - 0%
     - 75%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[11]``
   * - 26
     - +0.156
     - skew buffers
     - SRAM read
     - 1
     - +0.826
     - 6.76
     - 100%
     - 0%
     - 48%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[7]``
   * - 27
     - +0.156
     - skew buffers
     - SRAM read
     - 1
     - +0.807
     - 6.74
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[10]``
   * - 28
     - +0.156
     - skew buffers
     - SRAM read
     - 1
     - +0.826
     - 6.76
     - 100%
     - 0%
     - 48%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[6]``
   * - 29
     - +0.157
     - skew buffers
     - SRAM read
     - 1
     - +0.817
     - 6.75
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[7]``
   * - 30
     - +0.157
     - skew buffers
     - SRAM read
     - 1
     - +0.813
     - 6.75
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[8]``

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
     - 29
     - +0.128
     - 0.000
     - 1 to 2 (1)
     - 0
     - 100%
     - 0%
     - 51%
     - ``u_skew[4]/y[2]``
     - +0.859
   * - framer
     - output bus
     - 1
     - +0.141
     - 0.000
     - 1 to 1 (1)
     - 0
     - 96%
     - 4%
     - 2%
     - ``out_data[23]``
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
     - +0.128
     - 0.000
     - 0 to 2 (1)
     - 0
     - 100%
     - 0%
     - 50%
     - ``u_skew[4]/y[2]``
     - +0.859
   * - output bus
     - 25
     - +0.141
     - 0.000
     - 1 to 3 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - adder or accumulator
     - 1376
     - +0.223
     - 0.000
     - 14 to 33 (22)
     - 0
     - 99%
     - 1%
     - 43%
     - ``u_resamp/u_farrow/c2_s[16]``
     - -0.041
   * - multiplier
     - 190
     - +0.295
     - 0.000
     - 0 to 34 (25)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_resamp/u_dpll/scaled[12]``
     - -0.076
   * - control
     - 375
     - +0.318
     - 0.000
     - 0 to 36 (9)
     - 0
     - 97%
     - 3%
     - 56%
     - ``pll_lock``
     - -
   * - reset recovery
     - 559
     - +0.747
     - 0.000
     - 2 to 16 (12)
     - 0
     - 96%
     - 4%
     - 57%
     - ``u_rx/u_capture_rst[6]/u_release``
     - -0.282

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
     - +0.128
     - 0.000
     - 0 to 2 (1)
     - 0
     - 100%
     - 0%
     - 50%
     - ``u_skew[4]/y[2]``
     - +0.859
   * - framer
     - output bus
     - 25
     - +0.141
     - 0.000
     - 1 to 3 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - Farrow
     - adder or accumulator
     - 37
     - +0.223
     - 0.000
     - 17 to 33 (24)
     - 0
     - 99%
     - 1%
     - 42%
     - ``u_resamp/u_farrow/c2_s[16]``
     - -0.041
   * - DPLL
     - multiplier
     - 15
     - +0.295
     - 0.000
     - 18 to 28 (24)
     - 0
     - 100%
     - 0%
     - 28%
     - ``u_resamp/u_dpll/scaled[12]``
     - -0.076
   * - mixer
     - multiplier
     - 83
     - +0.308
     - 0.000
     - 15 to 32 (23)
     - 0
     - 100%
     - 0%
     - 44%
     - ``u_demod/u_mixer/mixed[81]``
     - -0.159
   * - DPLL
     - control
     - 10
     - +0.318
     - 0.000
     - 0 to 20 (16.5)
     - 0
     - 98%
     - 2%
     - 12%
     - ``pll_lock``
     - -
   * - Farrow
     - multiplier
     - 82
     - +0.334
     - 0.000
     - 0 to 34 (27)
     - 0
     - 100%
     - 0%
     - 32%
     - ``u_resamp/u_farrow/h2[15]``
     - -0.139
   * - CIC
     - adder or accumulator
     - 1085
     - +0.335
     - 0.000
     - 14 to 29 (22)
     - 0
     - 99%
     - 1%
     - 45%
     - ``u_demod/u_cic/comb_out[22]``
     - -0.109
   * - lane receivers
     - adder or accumulator
     - 203
     - +0.343
     - 0.000
     - 17 to 33 (21)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_rx/u_lane[8]/candidate[0]``
     - -0.082
   * - lane receivers
     - control
     - 70
     - +0.362
     - 0.000
     - 0 to 36 (14)
     - 0
     - 99%
     - 1%
     - 52%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.125
   * - skew buffers
     - control
     - 161
     - +0.368
     - 0.000
     - 0 to 12 (8)
     - 0
     - 95%
     - 5%
     - 66%
     - ``u_skew[3]/u_sram/u_macro``
     - -1.031
   * - word align
     - control
     - 55
     - +0.441
     - 0.000
     - 0 to 21 (6)
     - 0
     - 100%
     - 0%
     - 41%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.584
   * - NCO
     - adder or accumulator
     - 18
     - +0.473
     - 0.000
     - 18 to 24 (20)
     - 0
     - 98%
     - 2%
     - 50%
     - ``u_demod/u_nco/cosine[5]``
     - -0.243
   * - DPLL
     - adder or accumulator
     - 23
     - +0.603
     - 0.000
     - 19 to 27 (23)
     - 0
     - 100%
     - 0%
     - 32%
     - ``u_resamp/u_dpll/triple[19]``
     - -0.070
   * - NCO
     - multiplier
     - 10
     - +0.671
     - 0.000
     - 16 to 20 (17.5)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_demod/u_nco/phase[9]``
     - -0.047
   * - rx front
     - reset recovery
     - 9
     - +0.747
     - 0.000
     - 2 to 4 (3)
     - 0
     - 95%
     - 5%
     - 71%
     - ``u_rx/u_capture_rst[6]/u_release``
     - -0.282
   * - NCO
     - control
     - 8
     - +0.777
     - 0.000
     - 16 to 24 (19)
     - 0
     - 98%
     - 2%
     - 50%
     - ``u_demod/u_nco/sine_magnitude[6]``
     - -0.195
   * - framer
     - control
     - 20
     - +0.786
     - 0.000
     - 0 to 12 (11)
     - 0
     - 96%
     - 4%
     - 74%
     - ``u_resamp/u_framer/bus_data[22]``
     - +0.008
   * - Farrow
     - reset recovery
     - 288
     - +0.845
     - 0.000
     - 11 to 16 (13)
     - 0
     - 96%
     - 4%
     - 56%
     - ``u_resamp/u_farrow/mu_1[0]``
     - -0.230
   * - framer
     - reset recovery
     - 19
     - +0.872
     - 0.000
     - 12 to 16 (14)
     - 0
     - 96%
     - 4%
     - 54%
     - ``u_resamp/u_framer/overrun``
     - -0.206
   * - word align
     - adder or accumulator
     - 9
     - +0.930
     - 0.000
     - 18 to 22 (20)
     - 0
     - 100%
     - 0%
     - 36%
     - ``u_rx/u_align/count[7][3]``
     - -0.030
   * - CIC
     - control
     - 37
     - +1.122
     - 0.000
     - 0 to 22 (14)
     - 0
     - 98%
     - 2%
     - 56%
     - ``u_demod/u_cic/line[12][5]``
     - -0.206
   * - CIC
     - reset recovery
     - 138
     - +1.171
     - 0.000
     - 9 to 16 (12)
     - 0
     - 95%
     - 5%
     - 61%
     - ``u_demod/u_cic/line[7][11]``
     - -0.288
   * - lane receivers
     - reset recovery
     - 25
     - +1.225
     - 0.000
     - 12 to 15 (14)
     - 0
     - 97%
     - 3%
     - 51%
     - ``u_rx/u_lane[7]/g_total[3].sum[2]``
     - -0.238
   * - DPLL
     - reset recovery
     - 13
     - +1.337
     - 0.000
     - 10 to 13 (13)
     - 0
     - 98%
     - 2%
     - 51%
     - ``u_resamp/u_dpll/settle[1]``
     - -0.105
   * - mixer
     - reset recovery
     - 23
     - +1.339
     - 0.000
     - 12 to 12 (12)
     - 0
     - 94%
     - 6%
     - 63%
     - ``u_demod/u_mixer/mixed[31]``
     - -0.260
   * - SPI and registers
     - control
     - 13
     - +1.359
     - 0.000
     - 0 to 9 (9)
     - 0
     - 94%
     - 6%
     - 80%
     - ``u_regs/sram_rdata[1]``
     - -0.078
   * - NCO
     - reset recovery
     - 17
     - +1.478
     - 0.000
     - 10 to 10 (10)
     - 0
     - 94%
     - 6%
     - 68%
     - ``u_demod/u_nco/theta_held[16]``
     - -0.242
   * - Farrow
     - control
     - 1
     - +1.486
     - 0.000
     - 0 to 0 (0)
     - 0
     - 91%
     - 9%
     - 97%
     - ``u_resamp/u_farrow/c0_p[10]``
     - -0.139
   * - slot counter
     - adder or accumulator
     - 1
     - +1.541
     - 0.000
     - 17 to 17 (17)
     - 0
     - 99%
     - 1%
     - 50%
     - ``u_slots/phase24[3]``
     - -0.190
   * - skew buffers
     - reset recovery
     - 26
     - +1.572
     - 0.000
     - 10 to 10 (10)
     - 0
     - 98%
     - 2%
     - 50%
     - ``u_skew[4]/y[0]``
     - -0.188
   * - word align
     - reset recovery
     - 1
     - +1.624
     - 0.000
     - 14 to 14 (14)
     - 0
     - 98%
     - 2%
     - 51%
     - ``u_rx/u_align/shift[7][1]``
     - -0.175
