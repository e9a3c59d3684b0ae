.. Made by make stage-paths STAGE=final CORE_PERIOD_NS=6.66 PATHS_DIR=build/paths/final_6.66_wide PATHS_SLACK=3.5 at commit d8ae75e, from build/caramel_rx/final/caramel_rx.odb.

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
     - -4.218
     - -266.062
     - 334
   * - func
     - slow
     - hold
     - +0.351
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +0.946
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
     - +0.684
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - +0.351
     - 0.000
     - 0
   * - shift
     - fast
     - setup
     - +4.189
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
     - 2.730
     - 0.403
   * - fast
     - 1.081
     - 0.128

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
     - -4.218
     - SPI and registers
     - SPI crossing
     - 77
     - -
     - 10.46
     - 100%
     - 0%
     - 55%
     - 69
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[5].value[3]``
   * - 2
     - -4.215
     - SPI and registers
     - SPI crossing
     - 77
     - -
     - 10.46
     - 100%
     - 0%
     - 55%
     - 69
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[7].value[3]``
   * - 3
     - -4.209
     - SPI and registers
     - SPI crossing
     - 77
     - -
     - 10.46
     - 100%
     - 0%
     - 55%
     - 69
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[4].value[3]``
   * - 4
     - -4.208
     - SPI and registers
     - SPI crossing
     - 77
     - -
     - 10.46
     - 100%
     - 0%
     - 55%
     - 69
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[6].value[3]``
   * - 5
     - -3.810
     - SPI and registers
     - SPI crossing
     - 76
     - -
     - 10.14
     - 100%
     - 0%
     - 55%
     - 68
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[0].value[3]``
   * - 6
     - -3.808
     - SPI and registers
     - SPI crossing
     - 76
     - -
     - 10.14
     - 100%
     - 0%
     - 55%
     - 68
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[1].value[3]``
   * - 7
     - -3.802
     - SPI and registers
     - SPI crossing
     - 76
     - -
     - 10.14
     - 100%
     - 0%
     - 54%
     - 68
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[3].value[3]``
   * - 8
     - -3.799
     - SPI and registers
     - SPI crossing
     - 76
     - -
     - 10.14
     - 100%
     - 0%
     - 54%
     - 68
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[2].value[3]``
   * - 9
     - -3.341
     - skew buffers
     - scan input
     - 70
     - -
     - 9.67
     - 100%
     - 0%
     - 33%
     - 69
     - ``scan_in[3]``
     - ``u_skew[4]/y[10]``
   * - 10
     - -3.149
     - skew buffers
     - scan input
     - 70
     - -
     - 9.47
     - 100%
     - 0%
     - 30%
     - 69
     - ``scan_in[1]``
     - ``u_skew[2]/y[2]``
   * - 11
     - -2.922
     - skew buffers
     - scan input
     - 70
     - -
     - 9.25
     - 100%
     - 0%
     - 25%
     - 69
     - ``scan_in[0]``
     - ``u_skew[0]/y[0]``
   * - 12
     - -2.827
     - CIC
     - scan input
     - 66
     - -
     - 9.15
     - 100%
     - 0%
     - 29%
     - 65
     - ``scan_in[2]``
     - ``u_demod/u_cic/integrator[2][1][0][1]``
   * - 13
     - -2.496
     - SPI and registers
     - SPI crossing
     - 63
     - -
     - 8.83
     - 100%
     - 0%
     - 68%
     - 60
     - ``u_regs/wr_data[2]``
     - ``u_regs/kp[2]``
   * - 14
     - -2.373
     - SPI and registers
     - SPI crossing
     - 63
     - -
     - 8.69
     - 100%
     - 0%
     - 67%
     - 59
     - ``u_regs/wr_data[2]``
     - ``u_regs/cic_shift[2]$_DFFE_PN1P_``
   * - 15
     - -1.794
     - SPI and registers
     - SPI crossing
     - 60
     - -
     - 8.11
     - 100%
     - 0%
     - 60%
     - 50
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[5]``
   * - 16
     - -1.786
     - SPI and registers
     - SPI crossing
     - 60
     - -
     - 8.10
     - 100%
     - 0%
     - 60%
     - 50
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[7]``
   * - 17
     - -1.786
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 8.09
     - 100%
     - 0%
     - 54%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[5].value[4]``
   * - 18
     - -1.782
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 8.09
     - 100%
     - 0%
     - 54%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[7].value[4]``
   * - 19
     - -1.777
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 8.09
     - 100%
     - 0%
     - 54%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[4].value[4]``
   * - 20
     - -1.777
     - SPI and registers
     - SPI crossing
     - 60
     - -
     - 8.10
     - 100%
     - 0%
     - 60%
     - 50
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[4]``
   * - 21
     - -1.777
     - SPI and registers
     - SPI crossing
     - 60
     - -
     - 8.10
     - 100%
     - 0%
     - 60%
     - 50
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[6]``
   * - 22
     - -1.776
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 8.09
     - 100%
     - 0%
     - 54%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[6].value[4]``
   * - 23
     - -1.762
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 8.07
     - 100%
     - 0%
     - 61%
     - 49
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[3]``
   * - 24
     - -1.752
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 8.06
     - 100%
     - 0%
     - 60%
     - 49
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[0]``
   * - 25
     - -1.751
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 8.06
     - 100%
     - 0%
     - 60%
     - 49
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[2]``
   * - 26
     - -1.746
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 8.06
     - 100%
     - 0%
     - 60%
     - 49
     - ``u_regs/wr_data[0]``
     - ``u_regs/acc_req[1]``
   * - 27
     - -1.728
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 8.04
     - 100%
     - 0%
     - 54%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[3].value[1]``
   * - 28
     - -1.726
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 8.04
     - 100%
     - 0%
     - 54%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[0].value[1]``
   * - 29
     - -1.726
     - SPI and registers
     - SPI crossing
     - 56
     - -
     - 7.99
     - 100%
     - 0%
     - 56%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[5].value[5]``
   * - 30
     - -1.725
     - SPI and registers
     - SPI crossing
     - 58
     - -
     - 8.04
     - 100%
     - 0%
     - 54%
     - 48
     - ``u_regs/wr_data[1]``
     - ``u_regs/g_delay[2].value[1]``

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
     - -4.218
     - -65.108
     - 56 to 77 (60)
     - 69
     - 100%
     - 0%
     - 57%
     - ``u_regs/g_delay[5].value[3]``
     - -
   * - skew buffers
     - scan input
     - 3
     - -3.341
     - -9.413
     - 70 to 70 (70)
     - 69
     - 100%
     - 0%
     - 30%
     - ``u_skew[4]/y[10]``
     - -
   * - CIC
     - scan input
     - 1
     - -2.827
     - -2.827
     - 66 to 66 (66)
     - 65
     - 100%
     - 0%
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
     - 92
     - -4.218
     - -155.012
     - 31 to 77 (56)
     - 69
     - 100%
     - 0%
     - 56%
     - ``u_regs/g_delay[5].value[3]``
     - -
   * - skew buffers
     - scan input
     - 3
     - -3.341
     - -9.413
     - 70 to 70 (70)
     - 69
     - 100%
     - 0%
     - 30%
     - ``u_skew[4]/y[10]``
     - -
   * - CIC
     - scan input
     - 1
     - -2.827
     - -2.827
     - 66 to 66 (66)
     - 65
     - 100%
     - 0%
     - 29%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
     - -
   * - CIC
     - adder or accumulator
     - 6
     - -0.712
     - -2.450
     - 28 to 32 (31)
     - 0
     - 100%
     - 0%
     - 52%
     - ``u_demod/u_cic/history_term[22]``
     - -0.043
   * - skew buffers
     - SRAM read
     - 224
     - -0.616
     - -95.122
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[7]/y[7]``
     - +0.045
   * - Farrow
     - adder or accumulator
     - 6
     - -0.427
     - -1.128
     - 26 to 28 (27)
     - 0
     - 100%
     - 0%
     - 50%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.084
   * - lane receivers
     - control
     - 1
     - -0.071
     - -0.071
     - 35 to 35 (35)
     - 0
     - 100%
     - 0%
     - 44%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.114
   * - mixer
     - multiplier
     - 1
     - -0.040
     - -0.040
     - 32 to 32 (32)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_demod/u_mixer/mixed[55]``
     - -0.047

Setup endpoints under 3.5 ns of slack by class, func, slow corner.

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
     - 205
     - -4.218
     - -155.012
     - 7 to 77 (38)
     - 69
     - 100%
     - 0%
     - 53%
     - ``u_regs/g_delay[5].value[3]``
     - -
   * - scan input
     - 4
     - -3.341
     - -12.240
     - 66 to 70 (70)
     - 69
     - 100%
     - 0%
     - 30%
     - ``u_skew[4]/y[10]``
     - -
   * - adder or accumulator
     - 2270
     - -0.712
     - -3.578
     - 8 to 34 (21)
     - 1
     - 100%
     - 0%
     - 44%
     - ``u_demod/u_cic/history_term[22]``
     - -0.043
   * - SRAM read
     - 224
     - -0.616
     - -95.122
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[7]/y[7]``
     - +0.045
   * - control
     - 2413
     - -0.071
     - -0.071
     - 0 to 35 (9)
     - 22
     - 100%
     - 0%
     - 58%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.114
   * - multiplier
     - 216
     - -0.040
     - -0.040
     - 0 to 32 (27)
     - 0
     - 100%
     - 0%
     - 33%
     - ``u_demod/u_mixer/mixed[55]``
     - -0.047
   * - output bus
     - 25
     - +0.569
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[21]``
     - -
   * - reset recovery
     - 6683
     - +0.674
     - 0.000
     - 4 to 20 (12)
     - 0
     - 99%
     - 1%
     - 58%
     - ``u_resamp/u_farrow/staged[90]``
     - -0.430
   * - receiver capture
     - 144
     - +2.852
     - 0.000
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 61%
     - ``u_rx/u_lane[7]/capture[3]``
     - +3.109

Setup endpoints under 3.5 ns of slack by unit and class, func, slow corner.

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
     - 205
     - -4.218
     - -155.012
     - 7 to 77 (38)
     - 69
     - 100%
     - 0%
     - 53%
     - ``u_regs/g_delay[5].value[3]``
     - -
   * - skew buffers
     - scan input
     - 3
     - -3.341
     - -9.413
     - 70 to 70 (70)
     - 69
     - 100%
     - 0%
     - 30%
     - ``u_skew[4]/y[10]``
     - -
   * - CIC
     - scan input
     - 1
     - -2.827
     - -2.827
     - 66 to 66 (66)
     - 65
     - 100%
     - 0%
     - 29%
     - ``u_demod/u_cic/integrator[2][1][0][1]``
     - -
   * - CIC
     - adder or accumulator
     - 1740
     - -0.712
     - -2.450
     - 9 to 32 (21)
     - 0
     - 100%
     - 0%
     - 46%
     - ``u_demod/u_cic/history_term[22]``
     - -0.043
   * - skew buffers
     - SRAM read
     - 224
     - -0.616
     - -95.122
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_skew[7]/y[7]``
     - +0.045
   * - Farrow
     - adder or accumulator
     - 43
     - -0.427
     - -1.128
     - 15 to 28 (22)
     - 0
     - 100%
     - 0%
     - 49%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -0.084
   * - lane receivers
     - control
     - 658
     - -0.071
     - -0.071
     - 0 to 35 (9)
     - 0
     - 100%
     - 0%
     - 64%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -0.114
   * - mixer
     - multiplier
     - 85
     - -0.040
     - -0.040
     - 0 to 32 (26)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_demod/u_mixer/mixed[55]``
     - -0.047
   * - Farrow
     - multiplier
     - 103
     - +0.070
     - 0.000
     - 0 to 32 (27)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_resamp/u_farrow/h1[7]``
     - -0.077
   * - DPLL
     - multiplier
     - 18
     - +0.184
     - 0.000
     - 0 to 30 (26.5)
     - 0
     - 100%
     - 0%
     - 20%
     - ``u_resamp/u_dpll/scaled[15]``
     - -0.083
   * - lane receivers
     - adder or accumulator
     - 306
     - +0.236
     - 0.000
     - 8 to 34 (20)
     - 0
     - 100%
     - 0%
     - 32%
     - ``u_rx/u_lane[4]/candidate[0]``
     - -0.085
   * - SPI and registers
     - control
     - 50
     - +0.256
     - 0.000
     - 0 to 28 (8)
     - 22
     - 99%
     - 1%
     - 76%
     - ``u_regs/rd_hold[1]``
     - -0.084
   * - DPLL
     - adder or accumulator
     - 107
     - +0.274
     - 0.000
     - 11 to 28 (18)
     - 1
     - 100%
     - 0%
     - 36%
     - ``u_resamp/u_dpll/triple[19]``
     - -0.133
   * - skew buffers
     - control
     - 462
     - +0.292
     - 0.000
     - 0 to 16 (9)
     - 6
     - 99%
     - 1%
     - 63%
     - ``u_skew[0]/u_sram/u_macro``
     - -0.351
   * - word align
     - adder or accumulator
     - 26
     - +0.360
     - 0.000
     - 14 to 24 (18.5)
     - 0
     - 100%
     - 0%
     - 41%
     - ``u_rx/u_align/count[1][2]``
     - -0.129
   * - CIC
     - control
     - 450
     - +0.360
     - 0.000
     - 0 to 23 (11)
     - 0
     - 100%
     - 0%
     - 54%
     - ``u_demod/u_cic/history[0][0][19]``
     - -0.147
   * - NCO
     - control
     - 66
     - +0.460
     - 0.000
     - 0 to 22 (12)
     - 1
     - 100%
     - 0%
     - 53%
     - ``u_demod/u_nco/cosine[7]``
     - -0.167
   * - NCO
     - multiplier
     - 10
     - +0.465
     - 0.000
     - 19 to 25 (23)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_demod/u_nco/phase[9]``
     - -0.000
   * - NCO
     - adder or accumulator
     - 15
     - +0.528
     - 0.000
     - 17 to 24 (21)
     - 0
     - 100%
     - 0%
     - 42%
     - ``u_demod/u_nco/cosine[3]``
     - -0.184
   * - framer
     - output bus
     - 25
     - +0.569
     - 0.000
     - 1 to 3 (1)
     - 0
     - 100%
     - 0%
     - 0%
     - ``out_data[21]``
     - -
   * - word align
     - control
     - 168
     - +0.614
     - 0.000
     - 0 to 22 (7)
     - 1
     - 100%
     - 0%
     - 47%
     - ``u_rx/u_align/u_acquire_gate/u_icg``
     - -0.611
   * - Farrow
     - reset recovery
     - 1580
     - +0.674
     - 0.000
     - 10 to 19 (14)
     - 0
     - 99%
     - 1%
     - 54%
     - ``u_resamp/u_farrow/staged[90]``
     - -0.430
   * - DPLL
     - control
     - 112
     - +0.684
     - 0.000
     - 0 to 25 (11)
     - 1
     - 100%
     - 0%
     - 30%
     - ``pll_lock``
     - -
   * - framer
     - reset recovery
     - 303
     - +0.702
     - 0.000
     - 10 to 20 (13)
     - 0
     - 99%
     - 1%
     - 58%
     - ``u_resamp/u_framer/bus_data[12]``
     - -0.400
   * - rx front
     - reset recovery
     - 9
     - +0.707
     - 0.000
     - 4 to 7 (6)
     - 0
     - 99%
     - 1%
     - 64%
     - ``u_rx/u_capture_rst[5]/u_release``
     - -0.463
   * - skew buffers
     - reset recovery
     - 473
     - +0.874
     - 0.000
     - 6 to 14 (9)
     - 0
     - 100%
     - 0%
     - 59%
     - ``u_skew[7]/acc_rdata[9]``
     - -0.338
   * - slot counter
     - control
     - 7
     - +0.887
     - 0.000
     - 12 to 20 (16)
     - 0
     - 100%
     - 0%
     - 52%
     - ``u_slots/phase24[3]``
     - -0.185
   * - framer
     - control
     - 66
     - +0.918
     - 0.000
     - 0 to 17 (0)
     - 0
     - 100%
     - 0%
     - 65%
     - ``u_resamp/u_framer/bus_data[15]``
     - -0.110
   * - CIC
     - reset recovery
     - 2579
     - +0.957
     - 0.000
     - 9 to 18 (13)
     - 0
     - 100%
     - 0%
     - 61%
     - ``u_demod/u_cic/integrator[0][5][0][10]``
     - -0.367
   * - mixer
     - reset recovery
     - 120
     - +1.011
     - 0.000
     - 12 to 18 (15)
     - 0
     - 100%
     - 0%
     - 59%
     - ``u_demod/u_mixer/mixed[66]``
     - -0.316
   * - lane receivers
     - reset recovery
     - 825
     - +1.188
     - 0.000
     - 7 to 15 (10)
     - 0
     - 99%
     - 1%
     - 56%
     - ``u_rx/u_lane[0]/g_total[2].sum[8]``
     - -0.340
   * - NCO
     - reset recovery
     - 91
     - +1.200
     - 0.000
     - 10 to 16 (13)
     - 0
     - 100%
     - 0%
     - 62%
     - ``u_demod/u_nco/minus_sine[2]``
     - -0.357
   * - chip top
     - control
     - 299
     - +1.666
     - 0.000
     - 0 to 6 (0)
     - 2
     - 100%
     - 0%
     - 67%
     - ``u_gate_ch[5]/u_icg``
     - -1.452
   * - Farrow
     - control
     - 41
     - +1.669
     - 0.000
     - 0 to 17 (10)
     - 0
     - 100%
     - 0%
     - 60%
     - ``u_resamp/u_farrow/cubic_s[3]``
     - -0.049
   * - mixer
     - control
     - 34
     - +1.814
     - 0.000
     - 8 to 12 (10)
     - 0
     - 100%
     - 0%
     - 55%
     - ``u_demod/u_mixer/g_lane[2].operand[11]``
     - -0.168
   * - DPLL
     - reset recovery
     - 225
     - +1.901
     - 0.000
     - 8 to 12 (10)
     - 0
     - 99%
     - 1%
     - 56%
     - ``u_resamp/u_dpll/u_sync/u_sync``
     - -0.370
   * - slot counter
     - reset recovery
     - 5
     - +1.925
     - 0.000
     - 9 to 9 (9)
     - 0
     - 99%
     - 1%
     - 62%
     - ``u_slots/phase24[2]``
     - -0.346
   * - skew buffers
     - adder or accumulator
     - 33
     - +1.941
     - 0.000
     - 9 to 17 (13)
     - 0
     - 100%
     - 0%
     - 44%
     - ``u_skew[0]/read_address[8]``
     - -0.259
   * - word align
     - reset recovery
     - 448
     - +1.960
     - 0.000
     - 7 to 13 (9)
     - 0
     - 100%
     - 0%
     - 57%
     - ``u_rx/u_align/g_entry[7].g_side[0].word[9]``
     - -0.387
   * - SPI and registers
     - reset recovery
     - 21
     - +2.112
     - 0.000
     - 7 to 10 (9)
     - 0
     - 99%
     - 1%
     - 63%
     - ``u_regs/scratch[11]``
     - -0.130
   * - chip top
     - reset recovery
     - 4
     - +2.642
     - 0.000
     - 7 to 8 (7.5)
     - 0
     - 100%
     - 0%
     - 66%
     - ``ch_en_hist[17]``
     - -0.151
   * - lane receivers
     - receiver capture
     - 144
     - +2.852
     - 0.000
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 61%
     - ``u_rx/u_lane[7]/capture[3]``
     - +3.109
