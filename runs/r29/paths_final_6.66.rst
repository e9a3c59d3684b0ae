.. Made by make stage-paths STAGE=final CORE_PERIOD_NS=6.66 at commit 6c672a2 with local changes, from build/caramel_rx/final/caramel_rx.odb.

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
     - -0.017
     - -0.045
     - 5
   * - func
     - slow
     - hold
     - +0.353
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.912
     - 0.000
     - 0
   * - func
     - fast
     - hold
     - +0.113
     - 0.000
     - 0
   * - shift
     - slow
     - setup
     - +1.148
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.353
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +4.348
     - 0.000
     - 0
   * - shift
     - fast
     - hold
     - +0.113
     - 0.000
     - 0

Clock tree of ``core_clk``, as the clock check reads it.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion from CLK_OUT (ns)
     - skew (ns)
   * - slow
     - 2.497
     - 0.267
   * - fast
     - 1.014
     - 0.111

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
     - -0.017
     - CIC
     - adder or accumulator
     - 30
     - -0.135
     - 5.91
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_demod/u_cic/turn[0]``
     - ``u_demod/u_cic/integrator[1][1][1][21]``
   * - 2
     - -0.011
     - CIC
     - adder or accumulator
     - 32
     - -0.124
     - 5.92
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_demod/u_cic/turn[2]``
     - ``u_demod/u_cic/integrator[1][0][1][22]``
   * - 3
     - -0.011
     - CIC
     - adder or accumulator
     - 30
     - -0.128
     - 5.91
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_demod/u_cic/turn[0]``
     - ``u_demod/u_cic/integrator[0][1][1][21]``
   * - 4
     - -0.004
     - CIC
     - adder or accumulator
     - 32
     - -0.117
     - 5.92
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_demod/u_cic/turn[2]``
     - ``u_demod/u_cic/integrator[0][0][1][22]``
   * - 5
     - -0.003
     - CIC
     - adder or accumulator
     - 30
     - -0.135
     - 5.90
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_demod/u_cic/turn[0]``
     - ``u_demod/u_cic/integrator[1][1][1][22]``
   * - 6
     - +0.004
     - CIC
     - adder or accumulator
     - 30
     - -0.128
     - 5.91
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_demod/u_cic/turn[0]``
     - ``u_demod/u_cic/integrator[0][1][1][22]``
   * - 7
     - +0.011
     - CIC
     - adder or accumulator
     - 30
     - -0.107
     - 5.91
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_demod/u_cic/turn[0]``
     - ``u_demod/u_cic/integrator[2][1][1][21]``
   * - 8
     - +0.017
     - CIC
     - adder or accumulator
     - 32
     - -0.096
     - 5.92
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_demod/u_cic/turn[2]``
     - ``u_demod/u_cic/integrator[2][0][1][22]``
   * - 9
     - +0.025
     - CIC
     - adder or accumulator
     - 30
     - -0.107
     - 5.91
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_demod/u_cic/turn[0]``
     - ``u_demod/u_cic/integrator[2][1][1][22]``
   * - 10
     - +0.059
     - mixer
     - multiplier
     - 27
     - -0.080
     - 5.93
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_demod/u_nco/cosine[8]``
     - ``u_demod/u_mixer/mixed[13]``
   * - 11
     - +0.067
     - CIC
     - adder or accumulator
     - 28
     - -0.128
     - 5.83
     - 100%
     - 0%
     - 36%
     - 0
     - ``u_demod/u_cic/turn[1]``
     - ``u_demod/u_cic/integrator[1][2][1][22]``
   * - 12
     - +0.070
     - mixer
     - multiplier
     - 27
     - -0.080
     - 5.92
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_demod/u_nco/cosine[8]``
     - ``u_demod/u_mixer/mixed[11]``
   * - 13
     - +0.076
     - mixer
     - multiplier
     - 29
     - -0.097
     - 5.90
     - 100%
     - 0%
     - 32%
     - 0
     - ``u_demod/u_mixer/g_lane[2].operand[2]``
     - ``u_demod/u_mixer/mixed[83]``
   * - 14
     - +0.078
     - CIC
     - adder or accumulator
     - 28
     - -0.118
     - 5.83
     - 100%
     - 0%
     - 36%
     - 0
     - ``u_demod/u_cic/turn[1]``
     - ``u_demod/u_cic/integrator[0][2][1][22]``
   * - 15
     - +0.082
     - CIC
     - adder or accumulator
     - 32
     - -0.124
     - 5.83
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_demod/u_cic/turn[2]``
     - ``u_demod/u_cic/integrator[1][0][1][21]``
   * - 16
     - +0.089
     - CIC
     - adder or accumulator
     - 32
     - -0.116
     - 5.83
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_demod/u_cic/turn[2]``
     - ``u_demod/u_cic/integrator[0][0][1][21]``
   * - 17
     - +0.094
     - CIC
     - adder or accumulator
     - 28
     - -0.135
     - 5.81
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_demod/u_cic/turn[0]``
     - ``u_demod/u_cic/integrator[1][4][1][22]``
   * - 18
     - +0.094
     - CIC
     - adder or accumulator
     - 29
     - -0.141
     - 5.82
     - 100%
     - 0%
     - 41%
     - 0
     - ``u_demod/u_cic/turn[2]``
     - ``u_demod/u_cic/queue[5][22]``
   * - 19
     - +0.095
     - mixer
     - multiplier
     - 29
     - -0.097
     - 5.88
     - 100%
     - 0%
     - 33%
     - 0
     - ``u_demod/u_mixer/g_lane[2].operand[2]``
     - ``u_demod/u_mixer/mixed[81]``
   * - 20
     - +0.099
     - CIC
     - adder or accumulator
     - 28
     - -0.098
     - 5.83
     - 100%
     - 0%
     - 36%
     - 0
     - ``u_demod/u_cic/turn[1]``
     - ``u_demod/u_cic/integrator[2][2][1][22]``
   * - 21
     - +0.101
     - CIC
     - adder or accumulator
     - 28
     - -0.128
     - 5.81
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_demod/u_cic/turn[0]``
     - ``u_demod/u_cic/integrator[0][4][1][22]``
   * - 22
     - +0.103
     - mixer
     - multiplier
     - 26
     - -0.075
     - 5.89
     - 100%
     - 0%
     - 36%
     - 0
     - ``u_demod/u_nco/minus_sine[9]``
     - ``u_demod/u_mixer/mixed[25]``
   * - 23
     - +0.103
     - mixer
     - multiplier
     - 26
     - -0.075
     - 5.89
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_demod/u_nco/minus_sine[9]``
     - ``u_demod/u_mixer/mixed[27]``
   * - 24
     - +0.107
     - mixer
     - multiplier
     - 26
     - -0.075
     - 5.89
     - 100%
     - 0%
     - 37%
     - 0
     - ``u_demod/u_nco/minus_sine[9]``
     - ``u_demod/u_mixer/mixed[26]``
   * - 25
     - +0.110
     - CIC
     - adder or accumulator
     - 32
     - -0.096
     - 5.83
     - 100%
     - 0%
     - 39%
     - 0
     - ``u_demod/u_cic/turn[2]``
     - ``u_demod/u_cic/integrator[2][0][1][21]``
   * - 26
     - +0.113
     - CIC
     - adder or accumulator
     - 28
     - -0.128
     - 5.80
     - 100%
     - 0%
     - 36%
     - 0
     - ``u_demod/u_cic/turn[1]``
     - ``u_demod/u_cic/integrator[1][2][1][21]``
   * - 27
     - +0.120
     - CIC
     - adder or accumulator
     - 29
     - -0.120
     - 5.80
     - 100%
     - 0%
     - 32%
     - 0
     - ``u_demod/u_cic/turn[2]``
     - ``u_demod/u_cic/integrator[1][4][0][22]``
   * - 28
     - +0.121
     - DPLL
     - multiplier
     - 33
     - -0.089
     - 5.85
     - 100%
     - 0%
     - 23%
     - 0
     - ``u_resamp/u_dpll/span[4]``
     - ``u_resamp/u_dpll/scaled[11]``
   * - 29
     - +0.123
     - CIC
     - adder or accumulator
     - 28
     - -0.107
     - 5.81
     - 100%
     - 0%
     - 34%
     - 0
     - ``u_demod/u_cic/turn[0]``
     - ``u_demod/u_cic/integrator[2][4][1][22]``
   * - 30
     - +0.125
     - mixer
     - multiplier
     - 27
     - -0.057
     - 5.88
     - 100%
     - 0%
     - 38%
     - 0
     - ``u_demod/u_nco/cosine[8]``
     - ``u_demod/u_mixer/mixed[69]``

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
   * - CIC
     - adder or accumulator
     - 21
     - -0.017
     - -0.045
     - 28 to 32 (30)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_demod/u_cic/integrator[1][1][1][21]``
     - -0.135
   * - mixer
     - multiplier
     - 8
     - +0.059
     - 0.000
     - 26 to 29 (27)
     - 0
     - 100%
     - 0%
     - 37%
     - ``u_demod/u_mixer/mixed[13]``
     - -0.080
   * - DPLL
     - multiplier
     - 1
     - +0.121
     - 0.000
     - 33 to 33 (33)
     - 0
     - 100%
     - 0%
     - 23%
     - ``u_resamp/u_dpll/scaled[11]``
     - -0.089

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
   * - CIC
     - adder or accumulator
     - 5
     - -0.017
     - -0.045
     - 30 to 32 (30)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_demod/u_cic/integrator[1][1][1][21]``
     - -0.135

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
     - 1522
     - -0.017
     - -0.045
     - 14 to 34 (23)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_demod/u_cic/integrator[1][1][1][21]``
     - -0.135
   * - multiplier
     - 201
     - +0.059
     - 0.000
     - 14 to 34 (27)
     - 0
     - 100%
     - 0%
     - 36%
     - ``u_demod/u_mixer/mixed[13]``
     - -0.080
   * - SRAM read
     - 224
     - +0.150
     - 0.000
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[5]/acc_rdata[13]``
     - +0.838
   * - output bus
     - 25
     - +0.484
     - 0.000
     - 1 to 2 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[0]``
     - -
   * - control
     - 237
     - +0.555
     - 0.000
     - 0 to 35 (16)
     - 1
     - 99%
     - 1%
     - 55%
     - ``u_rx/u_lane[3]/candidate[0]``
     - -0.068
   * - SPI crossing
     - 33
     - +0.835
     - 0.000
     - 22 to 30 (23)
     - 22
     - 100%
     - 0%
     - 59%
     - ``u_regs/rd_hold[1]``
     - -
   * - reset recovery
     - 139
     - +0.932
     - 0.000
     - 5 to 19 (17)
     - 0
     - 100%
     - 0%
     - 48%
     - ``u_skew[3]/acc_rdata[5]``
     - -0.110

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
   * - CIC
     - adder or accumulator
     - 1222
     - -0.017
     - -0.045
     - 17 to 32 (24)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_demod/u_cic/integrator[1][1][1][21]``
     - -0.135
   * - mixer
     - multiplier
     - 82
     - +0.059
     - 0.000
     - 18 to 29 (24.5)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_demod/u_mixer/mixed[13]``
     - -0.080
   * - DPLL
     - multiplier
     - 15
     - +0.121
     - 0.000
     - 19 to 33 (28)
     - 0
     - 100%
     - 0%
     - 25%
     - ``u_resamp/u_dpll/scaled[11]``
     - -0.089
   * - Farrow
     - multiplier
     - 94
     - +0.141
     - 0.000
     - 14 to 34 (28)
     - 0
     - 100%
     - 0%
     - 34%
     - ``u_resamp/u_farrow/h1[17]``
     - -0.074
   * - skew buffers
     - SRAM read
     - 224
     - +0.150
     - 0.000
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[5]/acc_rdata[13]``
     - +0.838
   * - NCO
     - multiplier
     - 10
     - +0.438
     - 0.000
     - 19 to 24 (21.5)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_demod/u_nco/phase[9]``
     - -0.100
   * - lane receivers
     - adder or accumulator
     - 224
     - +0.460
     - 0.000
     - 16 to 34 (21)
     - 0
     - 100%
     - 0%
     - 29%
     - ``u_rx/u_lane[7]/candidate[0]``
     - -0.059
   * - framer
     - output bus
     - 25
     - +0.484
     - 0.000
     - 1 to 2 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[0]``
     - -
   * - DPLL
     - adder or accumulator
     - 19
     - +0.507
     - 0.000
     - 20 to 28 (23)
     - 0
     - 100%
     - 0%
     - 29%
     - ``u_resamp/u_dpll/triple[19]``
     - -0.095
   * - Farrow
     - adder or accumulator
     - 21
     - +0.547
     - 0.000
     - 15 to 29 (20)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_resamp/u_farrow/c2_p[16]``
     - -0.163
   * - lane receivers
     - control
     - 31
     - +0.555
     - 0.000
     - 1 to 35 (16)
     - 0
     - 100%
     - 0%
     - 47%
     - ``u_rx/u_lane[3]/candidate[0]``
     - -0.068
   * - Farrow
     - control
     - 12
     - +0.705
     - 0.000
     - 12 to 21 (14)
     - 0
     - 100%
     - 0%
     - 54%
     - ``u_resamp/u_farrow/cubic_sum[6]``
     - -0.128
   * - word align
     - control
     - 39
     - +0.714
     - 0.000
     - 0 to 19 (4)
     - 0
     - 100%
     - 0%
     - 48%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.550
   * - DPLL
     - control
     - 17
     - +0.721
     - 0.000
     - 1 to 23 (14)
     - 0
     - 100%
     - 0%
     - 13%
     - ``u_resamp/u_dpll/span[20]``
     - -0.115
   * - NCO
     - control
     - 10
     - +0.806
     - 0.000
     - 18 to 21 (21)
     - 0
     - 100%
     - 0%
     - 46%
     - ``u_demod/u_nco/cosine[1]``
     - -0.071
   * - SPI and registers
     - SPI crossing
     - 20
     - +0.835
     - 0.000
     - 23 to 30 (24)
     - 22
     - 100%
     - 0%
     - 56%
     - ``u_regs/rd_hold[1]``
     - -
   * - word align
     - adder or accumulator
     - 18
     - +0.838
     - 0.000
     - 14 to 20 (18)
     - 0
     - 100%
     - 0%
     - 42%
     - ``u_rx/u_align/count[0][2]``
     - -0.112
   * - skew buffers
     - SPI crossing
     - 13
     - +0.870
     - 0.000
     - 22 to 28 (23)
     - 19
     - 100%
     - 0%
     - 63%
     - ``u_skew[1]/u_input_gate/u_icg``
     - -
   * - NCO
     - adder or accumulator
     - 15
     - +0.873
     - 0.000
     - 19 to 22 (21)
     - 0
     - 100%
     - 0%
     - 45%
     - ``u_demod/u_nco/cosine[2]``
     - -0.071
   * - skew buffers
     - reset recovery
     - 31
     - +0.932
     - 0.000
     - 14 to 17 (15)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_skew[3]/acc_rdata[5]``
     - -0.110
   * - framer
     - control
     - 17
     - +0.995
     - 0.000
     - 16 to 20 (18)
     - 0
     - 99%
     - 1%
     - 55%
     - ``u_resamp/u_framer/bus_data[19]``
     - -0.047
   * - skew buffers
     - control
     - 98
     - +1.006
     - 0.000
     - 0 to 23 (16)
     - 1
     - 99%
     - 1%
     - 69%
     - ``u_skew[1]/ram_wdata[6]``
     - -0.180
   * - framer
     - reset recovery
     - 35
     - +1.057
     - 0.000
     - 17 to 19 (18)
     - 0
     - 99%
     - 1%
     - 52%
     - ``u_resamp/u_framer/g_payload[11].sample[12]``
     - -0.143
   * - SPI and registers
     - control
     - 5
     - +1.195
     - 0.000
     - 10 to 10 (10)
     - 0
     - 99%
     - 1%
     - 77%
     - ``u_regs/sram_rdata[12]``
     - -0.109
   * - rx front
     - reset recovery
     - 9
     - +1.202
     - 0.000
     - 5 to 5 (5)
     - 0
     - 99%
     - 1%
     - 62%
     - ``u_rx/u_capture_rst[2]/u_release``
     - -0.245
   * - lane receivers
     - reset recovery
     - 11
     - +1.326
     - 0.000
     - 16 to 17 (16)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_rx/u_lane[2]/g_total[2].sum[2]``
     - -0.137
   * - chip top
     - control
     - 2
     - +1.328
     - 0.000
     - 2 to 2 (2)
     - 0
     - 99%
     - 1%
     - 78%
     - ``scan_lockup_1_148``
     - -0.177
   * - slot counter
     - adder or accumulator
     - 3
     - +1.333
     - 0.000
     - 18 to 19 (19)
     - 0
     - 100%
     - 0%
     - 55%
     - ``u_slots/phase24[4]``
     - -0.229
   * - Farrow
     - reset recovery
     - 47
     - +1.373
     - 0.000
     - 16 to 18 (17)
     - 0
     - 99%
     - 1%
     - 52%
     - ``u_resamp/u_farrow/history[4][45]``
     - -0.156
   * - SPI and registers
     - reset recovery
     - 6
     - +1.409
     - 0.000
     - 14 to 14 (14)
     - 0
     - 100%
     - 0%
     - 44%
     - ``u_regs/acc_req[5]``
     - -0.142
   * - CIC
     - control
     - 6
     - +1.515
     - 0.000
     - 0 to 1 (0)
     - 0
     - 97%
     - 3%
     - 97%
     - ``u_demod/u_cic/history[9][0][6]``
     - -0.078
