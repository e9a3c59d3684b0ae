.. Made by make stage-paths STAGE=cts CORE_PERIOD_NS=6.66 at commit bc2e7ff, from build/caramel_rx/cts/caramel_rx.odb.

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
     - -4.468
     - -265.792
     - 333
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
     - +0.184
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.165
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +3.804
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
     - 2.699
     - 0.218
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
     - -4.468
     - SPI and registers
     - SPI crossing
     - 73
     - -
     - 10.76
     - 100%
     - 0%
     - 61%
     - 66
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[3].value[2]``
   * - 2
     - -4.468
     - SPI and registers
     - SPI crossing
     - 73
     - -
     - 10.76
     - 100%
     - 0%
     - 61%
     - 66
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[0].value[2]``
   * - 3
     - -4.467
     - SPI and registers
     - SPI crossing
     - 73
     - -
     - 10.76
     - 100%
     - 0%
     - 61%
     - 66
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[1].value[2]``
   * - 4
     - -4.465
     - SPI and registers
     - SPI crossing
     - 73
     - -
     - 10.75
     - 100%
     - 0%
     - 61%
     - 66
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[2].value[2]``
   * - 5
     - -4.402
     - SPI and registers
     - SPI crossing
     - 70
     - -
     - 10.69
     - 100%
     - 0%
     - 65%
     - 64
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[0].value[3]``
   * - 6
     - -4.401
     - SPI and registers
     - SPI crossing
     - 70
     - -
     - 10.69
     - 100%
     - 0%
     - 65%
     - 64
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[3].value[3]``
   * - 7
     - -4.400
     - SPI and registers
     - SPI crossing
     - 70
     - -
     - 10.69
     - 100%
     - 0%
     - 65%
     - 64
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[1].value[3]``
   * - 8
     - -4.398
     - SPI and registers
     - SPI crossing
     - 70
     - -
     - 10.69
     - 100%
     - 0%
     - 65%
     - 64
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[2].value[3]``
   * - 9
     - -3.367
     - SPI and registers
     - SPI crossing
     - 70
     - -
     - 9.69
     - 100%
     - 0%
     - 54%
     - 62
     - ``u_regs/wr_addr[5]``
     - ``u_regs/rx_cfg_hi[1]``
   * - 10
     - -1.925
     - SPI and registers
     - SPI crossing
     - 51
     - -
     - 8.21
     - 100%
     - 0%
     - 63%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[0].value[0]``
   * - 11
     - -1.925
     - SPI and registers
     - SPI crossing
     - 51
     - -
     - 8.21
     - 100%
     - 0%
     - 63%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[1].value[0]``
   * - 12
     - -1.924
     - SPI and registers
     - SPI crossing
     - 51
     - -
     - 8.21
     - 100%
     - 0%
     - 63%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[3].value[0]``
   * - 13
     - -1.924
     - SPI and registers
     - SPI crossing
     - 51
     - -
     - 8.21
     - 100%
     - 0%
     - 63%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[2].value[0]``
   * - 14
     - -1.877
     - SPI and registers
     - SPI crossing
     - 51
     - -
     - 8.16
     - 100%
     - 0%
     - 62%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[5].value[1]``
   * - 15
     - -1.875
     - SPI and registers
     - SPI crossing
     - 51
     - -
     - 8.16
     - 100%
     - 0%
     - 62%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[7].value[1]``
   * - 16
     - -1.870
     - SPI and registers
     - SPI crossing
     - 51
     - -
     - 8.16
     - 100%
     - 0%
     - 62%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[4].value[1]``
   * - 17
     - -1.869
     - SPI and registers
     - SPI crossing
     - 51
     - -
     - 8.16
     - 100%
     - 0%
     - 62%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[6].value[1]``
   * - 18
     - -1.866
     - SPI and registers
     - SPI crossing
     - 50
     - -
     - 8.13
     - 100%
     - 0%
     - 64%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[0].value[4]``
   * - 19
     - -1.866
     - SPI and registers
     - SPI crossing
     - 50
     - -
     - 8.13
     - 100%
     - 0%
     - 64%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[1].value[4]``
   * - 20
     - -1.866
     - SPI and registers
     - SPI crossing
     - 50
     - -
     - 8.13
     - 100%
     - 0%
     - 64%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[3].value[4]``
   * - 21
     - -1.864
     - SPI and registers
     - SPI crossing
     - 50
     - -
     - 8.13
     - 100%
     - 0%
     - 64%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[2].value[4]``
   * - 22
     - -1.705
     - SPI and registers
     - SPI crossing
     - 49
     - -
     - 7.82
     - 100%
     - 0%
     - 65%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[5].value[3]``
   * - 23
     - -1.701
     - SPI and registers
     - SPI crossing
     - 49
     - -
     - 7.82
     - 100%
     - 0%
     - 65%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[7].value[3]``
   * - 24
     - -1.698
     - SPI and registers
     - SPI crossing
     - 49
     - -
     - 7.82
     - 100%
     - 0%
     - 65%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[4].value[3]``
   * - 25
     - -1.697
     - SPI and registers
     - SPI crossing
     - 50
     - -
     - 7.84
     - 100%
     - 0%
     - 63%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[5].value[2]``
   * - 26
     - -1.694
     - SPI and registers
     - SPI crossing
     - 49
     - -
     - 7.82
     - 100%
     - 0%
     - 65%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[6].value[3]``
   * - 27
     - -1.692
     - SPI and registers
     - SPI crossing
     - 50
     - -
     - 7.84
     - 100%
     - 0%
     - 63%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[7].value[2]``
   * - 28
     - -1.690
     - SPI and registers
     - SPI crossing
     - 50
     - -
     - 7.84
     - 100%
     - 0%
     - 63%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[4].value[2]``
   * - 29
     - -1.686
     - SPI and registers
     - SPI crossing
     - 50
     - -
     - 7.84
     - 100%
     - 0%
     - 63%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[6].value[2]``
   * - 30
     - -1.658
     - SPI and registers
     - SPI crossing
     - 50
     - -
     - 7.81
     - 100%
     - 0%
     - 63%
     - 44
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[5].value[0]``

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
     - 30
     - -4.468
     - -76.708
     - 49 to 73 (51)
     - 66
     - 100%
     - 0%
     - 63%
     - ``u_regs/g_delay[3].value[2]``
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
     - 103
     - -4.468
     - -166.466
     - 42 to 73 (50)
     - 66
     - 100%
     - 0%
     - 63%
     - ``u_regs/g_delay[3].value[2]``
     - -
   * - skew buffers
     - scan input
     - 3
     - -0.677
     - -1.914
     - 41 to 48 (47)
     - 47
     - 97%
     - 3%
     - 34%
     - ``u_skew[0]/y[0]``
     - -
   * - skew buffers
     - SRAM read
     - 224
     - -0.600
     - -96.871
     - 0 to 2 (1)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[7]/y[8]``
     - +0.050
   * - CIC
     - scan input
     - 1
     - -0.360
     - -0.360
     - 41 to 41 (41)
     - 40
     - 96%
     - 4%
     - 38%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
     - -
   * - SPI and registers
     - control
     - 2
     - -0.162
     - -0.181
     - 28 to 29 (28.5)
     - 23
     - 98%
     - 2%
     - 76%
     - ``u_regs/rd_hold[0]``
     - -0.218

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
     - 129
     - -4.468
     - -166.466
     - 24 to 73 (49)
     - 66
     - 100%
     - 0%
     - 61%
     - ``u_regs/g_delay[3].value[2]``
     - -
   * - scan input
     - 4
     - -0.677
     - -2.274
     - 41 to 48 (44)
     - 47
     - 97%
     - 3%
     - 35%
     - ``u_skew[0]/y[0]``
     - -
   * - SRAM read
     - 224
     - -0.600
     - -96.871
     - 0 to 2 (1)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[7]/y[8]``
     - +0.050
   * - control
     - 533
     - -0.162
     - -0.181
     - 0 to 35 (10)
     - 23
     - 98%
     - 2%
     - 62%
     - ``u_regs/rd_hold[0]``
     - -0.218
   * - adder or accumulator
     - 1619
     - +0.061
     - 0.000
     - 12 to 33 (21)
     - 0
     - 99%
     - 1%
     - 46%
     - ``u_demod/u_cic/history_term[22]``
     - -0.044
   * - multiplier
     - 190
     - +0.083
     - 0.000
     - 0 to 33 (27)
     - 0
     - 100%
     - 0%
     - 33%
     - ``u_resamp/u_farrow/h1[15]``
     - -0.104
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
     - 1039
     - +0.347
     - 0.000
     - 3 to 20 (15)
     - 0
     - 98%
     - 2%
     - 60%
     - ``u_resamp/u_farrow/history[6][10]``
     - -0.291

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
     - 129
     - -4.468
     - -166.466
     - 24 to 73 (49)
     - 66
     - 100%
     - 0%
     - 61%
     - ``u_regs/g_delay[3].value[2]``
     - -
   * - skew buffers
     - scan input
     - 3
     - -0.677
     - -1.914
     - 41 to 48 (47)
     - 47
     - 97%
     - 3%
     - 34%
     - ``u_skew[0]/y[0]``
     - -
   * - skew buffers
     - SRAM read
     - 224
     - -0.600
     - -96.871
     - 0 to 2 (1)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[7]/y[8]``
     - +0.050
   * - CIC
     - scan input
     - 1
     - -0.360
     - -0.360
     - 41 to 41 (41)
     - 40
     - 96%
     - 4%
     - 38%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
     - -
   * - SPI and registers
     - control
     - 23
     - -0.162
     - -0.181
     - 6 to 29 (21)
     - 23
     - 97%
     - 3%
     - 78%
     - ``u_regs/rd_hold[0]``
     - -0.218
   * - CIC
     - adder or accumulator
     - 1307
     - +0.061
     - 0.000
     - 15 to 31 (20)
     - 0
     - 99%
     - 1%
     - 48%
     - ``u_demod/u_cic/history_term[22]``
     - -0.044
   * - Farrow
     - multiplier
     - 82
     - +0.083
     - 0.000
     - 0 to 32 (29)
     - 0
     - 100%
     - 0%
     - 32%
     - ``u_resamp/u_farrow/h1[15]``
     - -0.104
   * - Farrow
     - adder or accumulator
     - 35
     - +0.117
     - 0.000
     - 19 to 30 (24)
     - 0
     - 99%
     - 1%
     - 45%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.085
   * - lane receivers
     - control
     - 203
     - +0.182
     - 0.000
     - 0 to 35 (11)
     - 0
     - 98%
     - 2%
     - 65%
     - ``u_rx/u_lane[5]/candidate[0]``
     - -0.118
   * - DPLL
     - control
     - 9
     - +0.184
     - 0.000
     - 0 to 25 (22)
     - 0
     - 99%
     - 1%
     - 8%
     - ``pll_lock``
     - -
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
   * - mixer
     - multiplier
     - 83
     - +0.208
     - 0.000
     - 0 to 33 (25)
     - 0
     - 100%
     - 0%
     - 37%
     - ``u_demod/u_mixer/mixed[69]``
     - -0.115
   * - lane receivers
     - adder or accumulator
     - 218
     - +0.209
     - 0.000
     - 12 to 33 (21)
     - 0
     - 100%
     - 0%
     - 31%
     - ``u_rx/u_lane[4]/candidate[0]``
     - -0.111
   * - DPLL
     - multiplier
     - 15
     - +0.213
     - 0.000
     - 20 to 30 (27)
     - 0
     - 100%
     - 0%
     - 20%
     - ``u_resamp/u_dpll/scaled[15]``
     - -0.078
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
     - 474
     - +0.347
     - 0.000
     - 14 to 18 (16)
     - 0
     - 98%
     - 2%
     - 56%
     - ``u_resamp/u_farrow/history[6][10]``
     - -0.291
   * - framer
     - reset recovery
     - 89
     - +0.351
     - 0.000
     - 14 to 20 (15)
     - 0
     - 97%
     - 3%
     - 60%
     - ``u_resamp/u_framer/bus_data[12]``
     - -0.282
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
   * - skew buffers
     - control
     - 158
     - +0.457
     - 0.000
     - 0 to 13 (8)
     - 3
     - 96%
     - 4%
     - 68%
     - ``u_skew[7]/u_sram/u_macro``
     - -0.364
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
   * - rx front
     - reset recovery
     - 9
     - +0.510
     - 0.000
     - 3 to 5 (4)
     - 0
     - 95%
     - 5%
     - 69%
     - ``u_rx/u_capture_rst[7]/u_release``
     - -0.372
   * - word align
     - control
     - 74
     - +0.537
     - 0.000
     - 1 to 20 (6.5)
     - 0
     - 99%
     - 1%
     - 50%
     - ``u_rx/u_align/done[0]``
     - -0.087
   * - NCO
     - control
     - 9
     - +0.550
     - 0.000
     - 0 to 22 (19)
     - 0
     - 99%
     - 1%
     - 43%
     - ``u_demod/u_nco/cosine[7]``
     - -0.189
   * - NCO
     - adder or accumulator
     - 18
     - +0.560
     - 0.000
     - 17 to 24 (20)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_demod/u_nco/cosine[8]``
     - -0.224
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
   * - skew buffers
     - reset recovery
     - 33
     - +0.871
     - 0.000
     - 8 to 11 (10)
     - 0
     - 97%
     - 3%
     - 60%
     - ``u_skew[7]/acc_rdata[9]``
     - -0.224
   * - slot counter
     - control
     - 5
     - +0.928
     - 0.000
     - 12 to 18 (17)
     - 0
     - 99%
     - 1%
     - 60%
     - ``u_slots/phase24[3]``
     - -0.159
   * - CIC
     - reset recovery
     - 353
     - +0.950
     - 0.000
     - 13 to 16 (15)
     - 0
     - 98%
     - 2%
     - 64%
     - ``u_demod/u_cic/queue[7][22]``
     - -0.281
   * - NCO
     - reset recovery
     - 29
     - +1.027
     - 0.000
     - 13 to 15 (15)
     - 0
     - 98%
     - 2%
     - 64%
     - ``u_demod/u_nco/cosine[0]``
     - -0.275
   * - mixer
     - reset recovery
     - 52
     - +1.055
     - 0.000
     - 14 to 16 (15)
     - 0
     - 98%
     - 2%
     - 64%
     - ``u_demod/u_mixer/mixed[17]``
     - -0.238
   * - CIC
     - control
     - 21
     - +1.135
     - 0.000
     - 0 to 14 (0)
     - 0
     - 95%
     - 5%
     - 79%
     - ``u_demod/u_cic/integrator[2][1][0][0]``
     - -0.198
   * - mixer
     - control
     - 7
     - +1.319
     - 0.000
     - 9 to 11 (11)
     - 0
     - 98%
     - 2%
     - 59%
     - ``u_demod/u_mixer/g_lane[2].operand[11]``
     - -0.194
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
