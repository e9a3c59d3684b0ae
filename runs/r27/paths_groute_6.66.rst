.. Made by make stage-paths STAGE=groute CORE_PERIOD_NS=6.66 at commit 8ea28e7, from build/caramel_rx/groute/caramel_rx.odb.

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
     - -0.615
     - -94.701
     - 233
   * - func
     - slow
     - hold
     - +0.290
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.800
     - 0.000
     - 0
   * - func
     - fast
     - hold
     - +0.096
     - 0.000
     - 0
   * - shift
     - slow
     - setup
     - +0.863
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.290
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +4.176
     - 0.000
     - 0
   * - shift
     - fast
     - hold
     - +0.096
     - 0.000
     - 0

Clock tree of ``core_clk``, as the clock check reads it.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion from CLK_OUT (ns)
     - skew (ns)
   * - slow
     - 2.698
     - 0.341
   * - fast
     - 1.151
     - 0.109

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
     - -0.615
     - skew buffers
     - SRAM read
     - 1
     - +0.037
     - 6.74
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[6]``
   * - 2
     - -0.614
     - skew buffers
     - SRAM read
     - 1
     - +0.036
     - 6.74
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[10]``
   * - 3
     - -0.614
     - skew buffers
     - SRAM read
     - 1
     - +0.036
     - 6.74
     - 100%
     - 0%
     - 35%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[11]``
   * - 4
     - -0.612
     - skew buffers
     - SRAM read
     - 1
     - +0.037
     - 6.74
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[4]``
   * - 5
     - -0.611
     - skew buffers
     - SRAM read
     - 1
     - +0.037
     - 6.74
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[5]``
   * - 6
     - -0.610
     - skew buffers
     - SRAM read
     - 1
     - +0.037
     - 6.74
     - 100%
     - 0%
     - 30%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[7]``
   * - 7
     - -0.605
     - skew buffers
     - SRAM read
     - 1
     - +0.045
     - 6.74
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[3]``
   * - 8
     - -0.605
     - skew buffers
     - SRAM read
     - 1
     - +0.045
     - 6.74
     - 100%
     - 0%
     - 36%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[2]``
   * - 9
     - -0.604
     - skew buffers
     - SRAM read
     - 2
     - +0.036
     - 6.74
     - 100%
     - 0%
     - 24%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[9]``
   * - 10
     - -0.602
     - skew buffers
     - SRAM read
     - 1
     - +0.045
     - 6.74
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[0]``
   * - 11
     - -0.601
     - skew buffers
     - SRAM read
     - 2
     - +0.036
     - 6.74
     - 100%
     - 0%
     - 21%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[8]``
   * - 12
     - -0.593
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
     - -0.583
     - skew buffers
     - SRAM read
     - 1
     - +0.071
     - 6.75
     - 100%
     - 0%
     - 36%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[3]``
   * - 14
     - -0.582
     - skew buffers
     - SRAM read
     - 2
     - +0.071
     - 6.75
     - 100%
     - 0%
     - 32%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[1]``
   * - 15
     - -0.580
     - skew buffers
     - SRAM read
     - 2
     - +0.073
     - 6.75
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[6]``
   * - 16
     - -0.579
     - skew buffers
     - SRAM read
     - 1
     - +0.071
     - 6.74
     - 100%
     - 0%
     - 32%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[0]``
   * - 17
     - -0.572
     - skew buffers
     - SRAM read
     - 1
     - +0.075
     - 6.74
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[10]``
   * - 18
     - -0.571
     - skew buffers
     - SRAM read
     - 1
     - +0.075
     - 6.74
     - 100%
     - 0%
     - 31%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[11]``
   * - 19
     - -0.570
     - skew buffers
     - SRAM read
     - 1
     - +0.075
     - 6.74
     - 100%
     - 0%
     - 29%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[9]``
   * - 20
     - -0.569
     - skew buffers
     - SRAM read
     - 1
     - +0.073
     - 6.74
     - 100%
     - 0%
     - 27%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[4]``
   * - 21
     - -0.569
     - skew buffers
     - SRAM read
     - 2
     - +0.073
     - 6.74
     - 100%
     - 0%
     - 25%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[7]``
   * - 22
     - -0.567
     - skew buffers
     - SRAM read
     - 1
     - +0.075
     - 6.74
     - 100%
     - 0%
     - 26%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[8]``
   * - 23
     - -0.566
     - skew buffers
     - SRAM read
     - 1
     - +0.099
     - 6.75
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[10]``
   * - 24
     - -0.566
     - skew buffers
     - SRAM read
     - 2
     - +0.071
     - 6.73
     - 100%
     - 0%
     - 19%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[2]``
   * - 25
     - -0.566
     - skew buffers
     - SRAM read
     - 2
     - +0.073
     - 6.74
     - 100%
     - 0%
     - 23%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[5]``
   * - 26
     - -0.563
     - skew buffers
     - SRAM read
     - 1
     - +0.099
     - 6.75
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[2]``
   * - 27
     - -0.561
     - skew buffers
     - SRAM read
     - 2
     - +0.097
     - 6.75
     - 100%
     - 0%
     - 31%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[4]``
   * - 28
     - -0.560
     - skew buffers
     - SRAM read
     - 1
     - +0.099
     - 6.74
     - 100%
     - 0%
     - 32%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[9]``
   * - 29
     - -0.560
     - skew buffers
     - SRAM read
     - 1
     - +0.099
     - 6.75
     - 100%
     - 0%
     - 35%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[1]``
   * - 30
     - -0.558
     - skew buffers
     - SRAM read
     - 1
     - +0.100
     - 6.74
     - 100%
     - 0%
     - 31%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[11]``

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
     - -0.615
     - -17.529
     - 1 to 2 (1)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_skew[7]/y[6]``
     - +0.037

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
     - -0.615
     - -93.952
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_skew[7]/y[6]``
     - +0.037
   * - Farrow
     - adder or accumulator
     - 2
     - -0.227
     - -0.393
     - 27 to 27 (27)
     - 0
     - 100%
     - 0%
     - 45%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.108
   * - CIC
     - scan input
     - 1
     - -0.064
     - -0.064
     - 43 to 43 (43)
     - 42
     - 99%
     - 1%
     - 26%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
     - -
   * - SPI and registers
     - SPI crossing
     - 2
     - -0.057
     - -0.099
     - 36 to 42 (39)
     - 35
     - 100%
     - 0%
     - 60%
     - ``u_regs/nco_mult[3]``
     - -
   * - skew buffers
     - scan input
     - 3
     - -0.053
     - -0.144
     - 39 to 44 (43)
     - 43
     - 99%
     - 1%
     - 27%
     - ``u_skew[4]/y[10]``
     - -
   * - CIC
     - adder or accumulator
     - 1
     - -0.050
     - -0.050
     - 31 to 31 (31)
     - 0
     - 100%
     - 0%
     - 44%
     - ``u_demod/u_cic/history_term[22]``
     - -0.057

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
     - -0.615
     - -93.952
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_skew[7]/y[6]``
     - +0.037
   * - adder or accumulator
     - 1476
     - -0.227
     - -0.442
     - 15 to 34 (22)
     - 0
     - 100%
     - 0%
     - 41%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.108
   * - scan input
     - 4
     - -0.064
     - -0.208
     - 39 to 44 (43)
     - 43
     - 99%
     - 1%
     - 27%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
     - -
   * - SPI crossing
     - 128
     - -0.057
     - -0.099
     - 27 to 45 (31)
     - 43
     - 100%
     - 0%
     - 61%
     - ``u_regs/nco_mult[3]``
     - -
   * - multiplier
     - 187
     - +0.094
     - 0.000
     - 19 to 33 (27)
     - 0
     - 100%
     - 0%
     - 31%
     - ``u_demod/u_mixer/mixed[55]``
     - -0.036
   * - control
     - 442
     - +0.172
     - 0.000
     - 0 to 35 (14)
     - 19
     - 99%
     - 1%
     - 46%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.109
   * - output bus
     - 25
     - +0.472
     - 0.000
     - 1 to 3 (1)
     - 0
     - 99%
     - 1%
     - 0%
     - ``out_data[22]``
     - -
   * - reset recovery
     - 842
     - +0.495
     - 0.000
     - 3 to 18 (15)
     - 0
     - 99%
     - 1%
     - 53%
     - ``u_resamp/u_farrow/cubic_p[25]``
     - -0.299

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
     - -0.615
     - -93.952
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_skew[7]/y[6]``
     - +0.037
   * - Farrow
     - adder or accumulator
     - 38
     - -0.227
     - -0.393
     - 18 to 29 (25)
     - 0
     - 100%
     - 0%
     - 44%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.108
   * - CIC
     - scan input
     - 1
     - -0.064
     - -0.064
     - 43 to 43 (43)
     - 42
     - 99%
     - 1%
     - 26%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
     - -
   * - SPI and registers
     - SPI crossing
     - 128
     - -0.057
     - -0.099
     - 27 to 45 (31)
     - 43
     - 100%
     - 0%
     - 61%
     - ``u_regs/nco_mult[3]``
     - -
   * - skew buffers
     - scan input
     - 3
     - -0.053
     - -0.144
     - 39 to 44 (43)
     - 43
     - 99%
     - 1%
     - 27%
     - ``u_skew[4]/y[10]``
     - -
   * - CIC
     - adder or accumulator
     - 1148
     - -0.050
     - -0.050
     - 15 to 31 (22)
     - 0
     - 99%
     - 1%
     - 42%
     - ``u_demod/u_cic/history_term[22]``
     - -0.057
   * - mixer
     - multiplier
     - 81
     - +0.094
     - 0.000
     - 20 to 32 (26)
     - 0
     - 100%
     - 0%
     - 34%
     - ``u_demod/u_mixer/mixed[55]``
     - -0.036
   * - Farrow
     - multiplier
     - 81
     - +0.110
     - 0.000
     - 19 to 33 (31)
     - 0
     - 100%
     - 0%
     - 29%
     - ``u_resamp/u_farrow/h1[15]``
     - -0.108
   * - lane receivers
     - control
     - 88
     - +0.172
     - 0.000
     - 1 to 35 (15)
     - 0
     - 99%
     - 1%
     - 54%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.109
   * - DPLL
     - multiplier
     - 15
     - +0.231
     - 0.000
     - 21 to 29 (26)
     - 0
     - 100%
     - 0%
     - 18%
     - ``u_resamp/u_dpll/scaled[13]``
     - -0.085
   * - lane receivers
     - adder or accumulator
     - 222
     - +0.362
     - 0.000
     - 17 to 34 (21)
     - 0
     - 100%
     - 0%
     - 29%
     - ``u_rx/u_lane[4]/candidate[0]``
     - -0.083
   * - skew buffers
     - control
     - 134
     - +0.401
     - 0.000
     - 1 to 14 (9)
     - 6
     - 98%
     - 2%
     - 54%
     - ``u_skew[0]/u_sram/u_macro``
     - -0.336
   * - framer
     - output bus
     - 25
     - +0.472
     - 0.000
     - 1 to 3 (1)
     - 0
     - 99%
     - 1%
     - 0%
     - ``out_data[22]``
     - -
   * - Farrow
     - reset recovery
     - 405
     - +0.495
     - 0.000
     - 12 to 17 (15)
     - 0
     - 99%
     - 1%
     - 50%
     - ``u_resamp/u_farrow/cubic_p[25]``
     - -0.299
   * - DPLL
     - adder or accumulator
     - 20
     - +0.495
     - 0.000
     - 20 to 28 (23)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_resamp/u_dpll/triple[19]``
     - -0.116
   * - framer
     - reset recovery
     - 73
     - +0.504
     - 0.000
     - 12 to 18 (14)
     - 0
     - 99%
     - 1%
     - 55%
     - ``u_resamp/u_framer/overrun``
     - -0.287
   * - NCO
     - multiplier
     - 10
     - +0.554
     - 0.000
     - 19 to 25 (22)
     - 0
     - 100%
     - 0%
     - 36%
     - ``u_demod/u_nco/phase[9]``
     - -0.001
   * - CIC
     - control
     - 129
     - +0.664
     - 0.000
     - 0 to 25 (22)
     - 0
     - 99%
     - 1%
     - 41%
     - ``u_demod/u_cic/line[14][8]``
     - -0.264
   * - NCO
     - adder or accumulator
     - 18
     - +0.700
     - 0.000
     - 18 to 24 (20)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_demod/u_nco/cosine[3]``
     - -0.173
   * - word align
     - control
     - 42
     - +0.721
     - 0.000
     - 1 to 18 (4)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.608
   * - NCO
     - control
     - 8
     - +0.726
     - 0.000
     - 18 to 22 (21)
     - 0
     - 100%
     - 0%
     - 41%
     - ``u_demod/u_nco/cosine[7]``
     - -0.154
   * - framer
     - control
     - 22
     - +0.797
     - 0.000
     - 0 to 16 (13.5)
     - 0
     - 99%
     - 1%
     - 69%
     - ``u_resamp/u_framer/bus_data[15]``
     - -0.050
   * - word align
     - adder or accumulator
     - 30
     - +0.797
     - 0.000
     - 18 to 27 (23)
     - 0
     - 100%
     - 0%
     - 34%
     - ``u_rx/u_align/count[6][3]``
     - -0.059
   * - DPLL
     - control
     - 9
     - +0.826
     - 0.000
     - 0 to 25 (22)
     - 0
     - 100%
     - 0%
     - 6%
     - ``u_resamp/u_dpll/span[20]``
     - -0.082
   * - slot counter
     - control
     - 4
     - +0.928
     - 0.000
     - 15 to 20 (19)
     - 0
     - 100%
     - 0%
     - 50%
     - ``u_slots/phase24[3]``
     - -0.163
   * - rx front
     - reset recovery
     - 9
     - +0.965
     - 0.000
     - 3 to 4 (4)
     - 0
     - 97%
     - 3%
     - 70%
     - ``u_rx/u_capture_rst[5]/u_release``
     - -0.411
   * - lane receivers
     - reset recovery
     - 12
     - +0.967
     - 0.000
     - 15 to 17 (16)
     - 0
     - 99%
     - 1%
     - 44%
     - ``u_rx/u_lane[0]/g_total[2].sum[8]``
     - -0.272
   * - SPI and registers
     - control
     - 6
     - +0.983
     - 0.000
     - 21 to 23 (22.5)
     - 19
     - 100%
     - 0%
     - 64%
     - ``u_regs/g_delay[6].u_delay_gate/u_icg``
     - -0.621
   * - CIC
     - reset recovery
     - 293
     - +1.172
     - 0.000
     - 13 to 16 (15)
     - 0
     - 99%
     - 1%
     - 55%
     - ``u_demod/u_cic/queue[4][22]``
     - -0.310
   * - mixer
     - reset recovery
     - 24
     - +1.234
     - 0.000
     - 13 to 16 (15)
     - 0
     - 99%
     - 1%
     - 56%
     - ``u_demod/u_mixer/mixed[40]``
     - -0.275
   * - NCO
     - reset recovery
     - 12
     - +1.264
     - 0.000
     - 13 to 14 (13)
     - 0
     - 99%
     - 1%
     - 58%
     - ``u_demod/u_nco/minus_sine[2]``
     - -0.302
   * - skew buffers
     - reset recovery
     - 14
     - +1.494
     - 0.000
     - 11 to 14 (11)
     - 0
     - 99%
     - 1%
     - 54%
     - ``u_skew[5]/read_address[8]``
     - -0.312
