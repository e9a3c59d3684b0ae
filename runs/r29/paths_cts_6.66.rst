.. Made by make stage-paths STAGE=cts CORE_PERIOD_NS=6.66 at commit 6c672a2 with local changes, from build/caramel_rx/cts/caramel_rx.odb.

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
     - +0.162
     - 0.000
     - 0
   * - func
     - slow
     - hold
     - +0.311
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.579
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
     - +0.530
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.311
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +3.890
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
     - 2.570
     - 0.251
   * - fast
     - 1.238
     - 0.208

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
     - +0.162
     - skew buffers
     - SRAM read
     - 1
     - +0.836
     - 6.76
     - 100%
     - 0%
     - 49%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[0]``
   * - 2
     - +0.163
     - skew buffers
     - SRAM read
     - 1
     - +0.836
     - 6.76
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[1]``
   * - 3
     - +0.164
     - skew buffers
     - SRAM read
     - 1
     - +0.835
     - 6.75
     - 100%
     - 0%
     - 43%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[3]``
   * - 4
     - +0.164
     - skew buffers
     - SRAM read
     - 1
     - +0.847
     - 6.76
     - 100%
     - 0%
     - 50%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[5]``
   * - 5
     - +0.165
     - skew buffers
     - SRAM read
     - 1
     - +0.847
     - 6.76
     - 100%
     - 0%
     - 51%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[6]``
   * - 6
     - +0.166
     - skew buffers
     - SRAM read
     - 1
     - +0.838
     - 6.76
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[5]``
   * - 7
     - +0.169
     - skew buffers
     - SRAM read
     - 1
     - +0.854
     - 6.76
     - 100%
     - 0%
     - 48%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y[6]``
   * - 8
     - +0.170
     - skew buffers
     - SRAM read
     - 1
     - +0.838
     - 6.75
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[4]``
   * - 9
     - +0.171
     - skew buffers
     - SRAM read
     - 1
     - +0.836
     - 6.75
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[10]``
   * - 10
     - +0.174
     - skew buffers
     - SRAM read
     - 1
     - +0.836
     - 6.75
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[2]``
   * - 11
     - +0.176
     - skew buffers
     - SRAM read
     - 1
     - +0.854
     - 6.76
     - 100%
     - 0%
     - 45%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y[7]``
   * - 12
     - +0.176
     - skew buffers
     - SRAM read
     - 1
     - +0.836
     - 6.75
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[8]``
   * - 13
     - +0.177
     - skew buffers
     - SRAM read
     - 1
     - +0.836
     - 6.75
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[9]``
   * - 14
     - +0.177
     - skew buffers
     - SRAM read
     - 1
     - +0.848
     - 6.76
     - 100%
     - 0%
     - 49%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[4]``
   * - 15
     - +0.177
     - skew buffers
     - SRAM read
     - 1
     - +0.862
     - 6.77
     - 100%
     - 0%
     - 51%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[10]``
   * - 16
     - +0.178
     - skew buffers
     - SRAM read
     - 1
     - +0.852
     - 6.76
     - 100%
     - 0%
     - 48%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[11]``
   * - 17
     - +0.178
     - skew buffers
     - SRAM read
     - 1
     - +0.847
     - 6.76
     - 100%
     - 0%
     - 48%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[7]``
   * - 18
     - +0.180
     - skew buffers
     - SRAM read
     - 1
     - +0.851
     - 6.76
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[9]``
   * - 19
     - +0.180
     - skew buffers
     - SRAM read
     - 1
     - +0.836
     - 6.74
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[11]``
   * - 20
     - +0.180
     - skew buffers
     - SRAM read
     - 1
     - +0.849
     - 6.76
     - 100%
     - 0%
     - 45%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[3]``
   * - 21
     - +0.180
     - skew buffers
     - SRAM read
     - 1
     - +0.851
     - 6.75
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[3]``
   * - 22
     - +0.181
     - skew buffers
     - SRAM read
     - 1
     - +0.851
     - 6.75
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[10]``
   * - 23
     - +0.181
     - skew buffers
     - SRAM read
     - 1
     - +0.851
     - 6.75
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[1]``
   * - 24
     - +0.181
     - skew buffers
     - SRAM read
     - 1
     - +0.854
     - 6.76
     - 100%
     - 0%
     - 41%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y[5]``
   * - 25
     - +0.182
     - skew buffers
     - SRAM read
     - 1
     - +0.838
     - 6.74
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[6]``
   * - 26
     - +0.183
     - skew buffers
     - SRAM read
     - 1
     - +0.850
     - 6.75
     - 100%
     - 0%
     - 36%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[6]``
   * - 27
     - +0.183
     - skew buffers
     - SRAM read
     - 1
     - +0.857
     - 6.76
     - 100%
     - 0%
     - 41%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y[11]``
   * - 28
     - +0.184
     - skew buffers
     - SRAM read
     - 1
     - +0.851
     - 6.75
     - 100%
     - 0%
     - 35%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[2]``
   * - 29
     - +0.184
     - skew buffers
     - SRAM read
     - 1
     - +0.854
     - 6.75
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y[1]``
   * - 30
     - +0.184
     - skew buffers
     - SRAM read
     - 1
     - +0.854
     - 6.75
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_skew[6]/u_sram/u_macro``
     - ``u_skew[6]/y[4]``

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
     - +0.162
     - 0.000
     - 1 to 1 (1)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[5]/y[0]``
     - +0.836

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
     - +0.162
     - 0.000
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 41%
     - ``u_skew[5]/y[0]``
     - +0.836
   * - output bus
     - 25
     - +0.195
     - 0.000
     - 1 to 2 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - adder or accumulator
     - 1369
     - +0.389
     - 0.000
     - 12 to 34 (23)
     - 0
     - 99%
     - 1%
     - 40%
     - ``u_demod/u_cic/integrator[0][0][1][22]``
     - -0.142
   * - multiplier
     - 200
     - +0.393
     - 0.000
     - 0 to 33 (24.5)
     - 0
     - 100%
     - 0%
     - 34%
     - ``u_demod/u_mixer/mixed[27]``
     - -0.041
   * - control
     - 312
     - +0.530
     - 0.000
     - 0 to 35 (15)
     - 2
     - 97%
     - 3%
     - 61%
     - ``pll_lock``
     - -
   * - SPI crossing
     - 27
     - +0.668
     - 0.000
     - 22 to 28 (23)
     - 22
     - 99%
     - 1%
     - 59%
     - ``u_skew[0]/u_input_gate/u_icg``
     - -
   * - reset recovery
     - 145
     - +1.017
     - 0.000
     - 5 to 19 (16)
     - 0
     - 98%
     - 2%
     - 54%
     - ``u_rx/u_capture_rst[4]/u_release``
     - -0.255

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
     - +0.162
     - 0.000
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 41%
     - ``u_skew[5]/y[0]``
     - +0.836
   * - framer
     - output bus
     - 25
     - +0.195
     - 0.000
     - 1 to 2 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - CIC
     - adder or accumulator
     - 1078
     - +0.389
     - 0.000
     - 14 to 32 (24)
     - 0
     - 99%
     - 1%
     - 41%
     - ``u_demod/u_cic/integrator[0][0][1][22]``
     - -0.142
   * - mixer
     - multiplier
     - 82
     - +0.393
     - 0.000
     - 17 to 30 (24)
     - 0
     - 100%
     - 0%
     - 33%
     - ``u_demod/u_mixer/mixed[27]``
     - -0.041
   * - Farrow
     - multiplier
     - 94
     - +0.420
     - 0.000
     - 0 to 32 (28)
     - 0
     - 100%
     - 0%
     - 36%
     - ``u_resamp/u_farrow/y[8]``
     - -0.108
   * - DPLL
     - multiplier
     - 14
     - +0.452
     - 0.000
     - 19 to 33 (24)
     - 0
     - 100%
     - 0%
     - 29%
     - ``u_resamp/u_dpll/scaled[12]``
     - -0.089
   * - lane receivers
     - adder or accumulator
     - 212
     - +0.515
     - 0.000
     - 17 to 34 (21)
     - 0
     - 100%
     - 0%
     - 29%
     - ``u_rx/u_lane[8]/g_total[0].sum[13]``
     - -0.061
   * - DPLL
     - control
     - 10
     - +0.530
     - 0.000
     - 0 to 23 (19)
     - 0
     - 97%
     - 3%
     - 11%
     - ``pll_lock``
     - -
   * - DPLL
     - adder or accumulator
     - 20
     - +0.537
     - 0.000
     - 20 to 29 (22.5)
     - 0
     - 100%
     - 0%
     - 31%
     - ``u_resamp/u_dpll/triple[19]``
     - -0.094
   * - lane receivers
     - control
     - 28
     - +0.543
     - 0.000
     - 0 to 35 (16.5)
     - 0
     - 99%
     - 1%
     - 50%
     - ``u_rx/u_lane[3]/candidate[0]``
     - -0.069
   * - Farrow
     - adder or accumulator
     - 20
     - +0.547
     - 0.000
     - 13 to 29 (19)
     - 0
     - 99%
     - 1%
     - 47%
     - ``u_resamp/u_farrow/c2_p[16]``
     - -0.138
   * - skew buffers
     - control
     - 141
     - +0.557
     - 0.000
     - 0 to 23 (15)
     - 2
     - 97%
     - 3%
     - 73%
     - ``u_skew[5]/u_input_gate/u_icg``
     - -0.652
   * - framer
     - control
     - 23
     - +0.582
     - 0.000
     - 0 to 20 (16)
     - 0
     - 97%
     - 3%
     - 63%
     - ``u_resamp/u_framer/bus_data[17]``
     - -0.020
   * - skew buffers
     - SPI crossing
     - 11
     - +0.668
     - 0.000
     - 22 to 28 (23)
     - 19
     - 99%
     - 1%
     - 64%
     - ``u_skew[0]/u_input_gate/u_icg``
     - -
   * - NCO
     - multiplier
     - 10
     - +0.714
     - 0.000
     - 17 to 21 (19)
     - 0
     - 100%
     - 0%
     - 36%
     - ``u_demod/u_nco/phase[9]``
     - -0.098
   * - NCO
     - adder or accumulator
     - 18
     - +0.716
     - 0.000
     - 19 to 22 (19.5)
     - 0
     - 99%
     - 1%
     - 48%
     - ``u_demod/u_nco/cosine[5]``
     - -0.091
   * - word align
     - adder or accumulator
     - 18
     - +0.727
     - 0.000
     - 13 to 20 (17)
     - 0
     - 100%
     - 0%
     - 47%
     - ``u_rx/u_align/count[0][2]``
     - -0.112
   * - NCO
     - control
     - 7
     - +0.773
     - 0.000
     - 18 to 21 (20)
     - 0
     - 99%
     - 1%
     - 47%
     - ``u_demod/u_nco/cosine[1]``
     - -0.097
   * - Farrow
     - control
     - 6
     - +0.790
     - 0.000
     - 11 to 18 (17)
     - 0
     - 99%
     - 1%
     - 54%
     - ``u_resamp/u_farrow/cubic_sum[6]``
     - -0.113
   * - word align
     - control
     - 37
     - +0.808
     - 0.000
     - 0 to 19 (4)
     - 0
     - 99%
     - 1%
     - 53%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.563
   * - CIC
     - control
     - 46
     - +0.829
     - 0.000
     - 0 to 22 (20.5)
     - 0
     - 98%
     - 2%
     - 54%
     - ``u_demod/u_cic/history[5][0][18]``
     - -0.153
   * - rx front
     - reset recovery
     - 9
     - +1.017
     - 0.000
     - 5 to 5 (5)
     - 0
     - 92%
     - 8%
     - 70%
     - ``u_rx/u_capture_rst[4]/u_release``
     - -0.255
   * - mixer
     - control
     - 4
     - +1.073
     - 0.000
     - 8 to 9 (9)
     - 0
     - 99%
     - 1%
     - 77%
     - ``u_demod/u_mixer/g_lane[0].operand[11]``
     - -0.150
   * - lane receivers
     - reset recovery
     - 7
     - +1.154
     - 0.000
     - 16 to 16 (16)
     - 0
     - 98%
     - 2%
     - 46%
     - ``u_rx/u_lane[7]/samples[10]``
     - -0.133
   * - chip top
     - control
     - 2
     - +1.163
     - 0.000
     - 2 to 2 (2)
     - 0
     - 97%
     - 3%
     - 79%
     - ``scan_lockup_1_148``
     - -0.166
   * - skew buffers
     - reset recovery
     - 19
     - +1.223
     - 0.000
     - 13 to 14 (14)
     - 0
     - 98%
     - 2%
     - 46%
     - ``u_skew[7]/y[11]``
     - -0.080
   * - SPI and registers
     - SPI crossing
     - 16
     - +1.257
     - 0.000
     - 23 to 28 (23)
     - 22
     - 100%
     - 0%
     - 54%
     - ``u_regs/g_delay[2].value[4]``
     - -
   * - SPI and registers
     - control
     - 8
     - +1.264
     - 0.000
     - 7 to 8 (8)
     - 0
     - 94%
     - 6%
     - 80%
     - ``u_regs/sram_rdata[15]``
     - -0.110
   * - framer
     - reset recovery
     - 32
     - +1.347
     - 0.000
     - 16 to 19 (17)
     - 0
     - 97%
     - 3%
     - 57%
     - ``u_resamp/u_framer/g_payload[13].sample[4]``
     - -0.147
   * - Farrow
     - reset recovery
     - 78
     - +1.404
     - 0.000
     - 15 to 17 (16)
     - 0
     - 98%
     - 2%
     - 55%
     - ``u_resamp/u_farrow/history[4][45]``
     - -0.150
   * - slot counter
     - adder or accumulator
     - 3
     - +1.445
     - 0.000
     - 12 to 13 (13)
     - 0
     - 97%
     - 3%
     - 76%
     - ``u_slots/phase24[4]``
     - -0.166
