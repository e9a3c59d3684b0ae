.. Made by make stage-paths STAGE=place CORE_PERIOD_NS=6.66 at commit 8ea28e7, from build/caramel_rx/place/caramel_rx.odb.

Timing of the place database at 6.66 ns, ideal clocks, each mode and corner in a session of its own.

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
     - -0.711
     - -172.133
     - 394
   * - func
     - slow
     - hold
     - -0.176
     - -0.337
     - 3
   * - func
     - fast
     - setup
     - +1.893
     - 0.000
     - 0
   * - func
     - fast
     - hold
     - -1.671
     - -40.643
     - 34
   * - shift
     - slow
     - setup
     - -0.027
     - -0.027
     - 1
   * - shift
     - slow
     - hold
     - -0.176
     - -0.337
     - 3
   * - shift
     - fast
     - setup
     - +3.746
     - 0.000
     - 0
   * - shift
     - fast
     - hold
     - -0.092
     - -0.243
     - 9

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
     - -0.711
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.79
     - 100%
     - 0%
     - 72%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[0]``
   * - 2
     - -0.708
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.79
     - 100%
     - 0%
     - 72%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[3]``
   * - 3
     - -0.706
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.78
     - 100%
     - 0%
     - 71%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[3]``
   * - 4
     - -0.704
     - skew buffers
     - SRAM read
     - 2
     - -
     - 6.78
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[0]``
   * - 5
     - -0.701
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.78
     - 100%
     - 0%
     - 69%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[4]``
   * - 6
     - -0.694
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.77
     - 100%
     - 0%
     - 67%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[2]``
   * - 7
     - -0.692
     - skew buffers
     - SRAM read
     - 2
     - -
     - 6.77
     - 100%
     - 0%
     - 60%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/acc_rdata[0]``
   * - 8
     - -0.686
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.77
     - 100%
     - 0%
     - 64%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[1]``
   * - 9
     - -0.682
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.76
     - 100%
     - 0%
     - 63%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[6]``
   * - 10
     - -0.673
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.75
     - 100%
     - 0%
     - 54%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[1]``
   * - 11
     - -0.670
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 48%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[11]``
   * - 12
     - -0.669
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[10]``
   * - 13
     - -0.668
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 49%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[3]``
   * - 14
     - -0.668
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 49%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[10]``
   * - 15
     - -0.667
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[5]``
   * - 16
     - -0.666
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[3]``
   * - 17
     - -0.666
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 49%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[6]``
   * - 18
     - -0.665
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[4]``
   * - 19
     - -0.664
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 45%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[11]``
   * - 20
     - -0.664
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[2]/u_sram/u_macro``
     - ``u_skew[2]/y[7]``
   * - 21
     - -0.663
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 48%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[7]``
   * - 22
     - -0.663
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 46%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[5]``
   * - 23
     - -0.663
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[1]/u_sram/u_macro``
     - ``u_skew[1]/y[4]``
   * - 24
     - -0.663
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 45%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[5]``
   * - 25
     - -0.662
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 47%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[1]``
   * - 26
     - -0.662
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 40%
     - 0
     - ``u_skew[0]/u_sram/u_macro``
     - ``u_skew[0]/y[9]``
   * - 27
     - -0.662
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 45%
     - 0
     - ``u_skew[3]/u_sram/u_macro``
     - ``u_skew[3]/y[11]``
   * - 28
     - -0.662
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 48%
     - 0
     - ``u_skew[4]/u_sram/u_macro``
     - ``u_skew[4]/y[7]``
   * - 29
     - -0.661
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 44%
     - 0
     - ``u_skew[7]/u_sram/u_macro``
     - ``u_skew[7]/y[2]``
   * - 30
     - -0.661
     - skew buffers
     - SRAM read
     - 1
     - -
     - 6.74
     - 100%
     - 0%
     - 43%
     - 0
     - ``u_skew[5]/u_sram/u_macro``
     - ``u_skew[5]/y[11]``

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
     - -0.711
     - -20.245
     - 1 to 2 (1)
     - 0
     - 100%
     - 0%
     - 55%
     - ``u_skew[2]/y[0]``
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
   * - skew buffers
     - SRAM read
     - 224
     - -0.711
     - -130.370
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 51%
     - ``u_skew[2]/y[0]``
     - -
   * - lane receivers
     - receiver capture
     - 144
     - -0.280
     - -38.837
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 74%
     - ``u_rx/u_lane[0]/capture[5]``
     - -
   * - Farrow
     - adder or accumulator
     - 11
     - -0.236
     - -1.338
     - 25 to 29 (27)
     - 0
     - 100%
     - 0%
     - 45%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -
   * - CIC
     - adder or accumulator
     - 5
     - -0.232
     - -0.638
     - 28 to 30 (29)
     - 0
     - 99%
     - 1%
     - 51%
     - ``u_demod/u_cic/history_term[22]``
     - -
   * - mixer
     - multiplier
     - 2
     - -0.153
     - -0.249
     - 28 to 29 (28.5)
     - 0
     - 100%
     - 0%
     - 43%
     - ``u_demod/u_mixer/mixed[55]``
     - -
   * - framer
     - reset recovery
     - 7
     - -0.097
     - -0.675
     - 25 to 25 (25)
     - 0
     - 98%
     - 2%
     - 52%
     - ``u_resamp/u_framer/bus_data[19]``
     - -
   * - DPLL
     - control
     - 1
     - -0.027
     - -0.027
     - 6 to 6 (6)
     - 0
     - 97%
     - 3%
     - 3%
     - ``pll_lock``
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
     - -0.711
     - -130.370
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 51%
     - ``u_skew[2]/y[0]``
     - -
   * - receiver capture
     - 144
     - -0.280
     - -38.837
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 74%
     - ``u_rx/u_lane[0]/capture[5]``
     - -
   * - adder or accumulator
     - 1635
     - -0.236
     - -1.976
     - 13 to 34 (21)
     - 0
     - 99%
     - 1%
     - 48%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -
   * - multiplier
     - 190
     - -0.153
     - -0.249
     - 0 to 32 (26)
     - 0
     - 100%
     - 0%
     - 37%
     - ``u_demod/u_mixer/mixed[55]``
     - -
   * - reset recovery
     - 848
     - -0.097
     - -0.675
     - 7 to 25 (21)
     - 0
     - 98%
     - 2%
     - 52%
     - ``u_resamp/u_framer/bus_data[19]``
     - -
   * - control
     - 393
     - -0.027
     - -0.027
     - 0 to 35 (9)
     - 0
     - 98%
     - 2%
     - 62%
     - ``pll_lock``
     - -
   * - output bus
     - 25
     - +0.436
     - 0.000
     - 1 to 4 (2)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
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
     - -0.711
     - -130.370
     - 0 to 2 (0)
     - 0
     - 100%
     - 0%
     - 51%
     - ``u_skew[2]/y[0]``
     - -
   * - lane receivers
     - receiver capture
     - 144
     - -0.280
     - -38.837
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 74%
     - ``u_rx/u_lane[0]/capture[5]``
     - -
   * - Farrow
     - adder or accumulator
     - 39
     - -0.236
     - -1.338
     - 16 to 29 (24)
     - 0
     - 99%
     - 1%
     - 47%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -
   * - CIC
     - adder or accumulator
     - 1335
     - -0.232
     - -0.638
     - 13 to 30 (21)
     - 0
     - 99%
     - 1%
     - 50%
     - ``u_demod/u_cic/history_term[22]``
     - -
   * - mixer
     - multiplier
     - 84
     - -0.153
     - -0.249
     - 0 to 30 (25)
     - 0
     - 99%
     - 1%
     - 42%
     - ``u_demod/u_mixer/mixed[55]``
     - -
   * - framer
     - reset recovery
     - 102
     - -0.097
     - -0.675
     - 20 to 25 (21)
     - 0
     - 98%
     - 2%
     - 54%
     - ``u_resamp/u_framer/bus_data[19]``
     - -
   * - DPLL
     - control
     - 9
     - -0.027
     - -0.027
     - 0 to 25 (22)
     - 0
     - 99%
     - 1%
     - 8%
     - ``pll_lock``
     - -
   * - lane receivers
     - control
     - 130
     - +0.079
     - 0.000
     - 0 to 35 (12)
     - 0
     - 98%
     - 2%
     - 64%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -
   * - Farrow
     - multiplier
     - 81
     - +0.084
     - 0.000
     - 22 to 32 (29)
     - 0
     - 100%
     - 0%
     - 34%
     - ``u_resamp/u_farrow/cubic_p[32]``
     - -
   * - DPLL
     - multiplier
     - 15
     - +0.086
     - 0.000
     - 21 to 28 (26)
     - 0
     - 100%
     - 0%
     - 24%
     - ``u_resamp/u_dpll/scaled[15]``
     - -
   * - Farrow
     - reset recovery
     - 590
     - +0.151
     - 0.000
     - 19 to 24 (22)
     - 0
     - 98%
     - 2%
     - 50%
     - ``u_resamp/u_farrow/history[14][18]``
     - -
   * - lane receivers
     - adder or accumulator
     - 207
     - +0.211
     - 0.000
     - 16 to 34 (21)
     - 0
     - 100%
     - 0%
     - 31%
     - ``u_rx/u_lane[4]/candidate[0]``
     - -
   * - DPLL
     - adder or accumulator
     - 19
     - +0.348
     - 0.000
     - 21 to 28 (23)
     - 0
     - 100%
     - 0%
     - 32%
     - ``u_resamp/u_dpll/triple[19]``
     - -
   * - framer
     - control
     - 21
     - +0.371
     - 0.000
     - 0 to 19 (16)
     - 0
     - 98%
     - 2%
     - 57%
     - ``u_resamp/u_framer/bus_data[22]``
     - -
   * - skew buffers
     - control
     - 131
     - +0.394
     - 0.000
     - 0 to 11 (8)
     - 0
     - 96%
     - 4%
     - 75%
     - ``u_skew[2]/u_sram/u_macro``
     - -
   * - word align
     - adder or accumulator
     - 18
     - +0.404
     - 0.000
     - 16 to 22 (20)
     - 0
     - 100%
     - 0%
     - 51%
     - ``u_rx/u_align/count[7][3]``
     - -
   * - framer
     - output bus
     - 25
     - +0.436
     - 0.000
     - 1 to 4 (2)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - NCO
     - control
     - 9
     - +0.477
     - 0.000
     - 0 to 22 (19)
     - 0
     - 99%
     - 1%
     - 42%
     - ``u_demod/u_nco/cosine[7]``
     - -
   * - NCO
     - adder or accumulator
     - 17
     - +0.502
     - 0.000
     - 18 to 24 (21)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_demod/u_nco/cosine[4]``
     - -
   * - NCO
     - multiplier
     - 10
     - +0.522
     - 0.000
     - 21 to 26 (23.5)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_demod/u_nco/phase[9]``
     - -
   * - word align
     - control
     - 65
     - +0.560
     - 0.000
     - 1 to 20 (5)
     - 0
     - 99%
     - 1%
     - 57%
     - ``u_rx/u_align/done[7]``
     - -
   * - CIC
     - control
     - 12
     - +0.661
     - 0.000
     - 0 to 24 (0)
     - 0
     - 92%
     - 8%
     - 84%
     - ``u_demod/u_cic/comb_out[17]``
     - -
   * - rx front
     - reset recovery
     - 9
     - +0.728
     - 0.000
     - 7 to 8 (7)
     - 0
     - 98%
     - 2%
     - 64%
     - ``u_rx/u_capture_rst[7]/u_release``
     - -
   * - CIC
     - reset recovery
     - 46
     - +0.880
     - 0.000
     - 16 to 18 (18)
     - 0
     - 98%
     - 2%
     - 57%
     - ``u_demod/u_cic/queue[3][3]``
     - -
   * - NCO
     - reset recovery
     - 16
     - +0.885
     - 0.000
     - 16 to 17 (17)
     - 0
     - 98%
     - 2%
     - 57%
     - ``u_demod/u_nco/phase[7]``
     - -
   * - skew buffers
     - reset recovery
     - 30
     - +0.962
     - 0.000
     - 17 to 22 (17)
     - 0
     - 99%
     - 1%
     - 58%
     - ``u_skew[0]/y[0]``
     - -
   * - slot counter
     - control
     - 5
     - +1.042
     - 0.000
     - 9 to 18 (17)
     - 0
     - 99%
     - 1%
     - 66%
     - ``u_slots/phase24[3]``
     - -
   * - Farrow
     - control
     - 2
     - +1.078
     - 0.000
     - 17 to 21 (19)
     - 0
     - 98%
     - 2%
     - 55%
     - ``u_resamp/u_farrow/cubic_s[5]``
     - -
   * - SPI and registers
     - control
     - 8
     - +1.350
     - 0.000
     - 7 to 7 (7)
     - 0
     - 93%
     - 7%
     - 83%
     - ``u_regs/sram_rdata[0]``
     - -
   * - mixer
     - reset recovery
     - 8
     - +1.486
     - 0.000
     - 17 to 17 (17)
     - 0
     - 98%
     - 2%
     - 59%
     - ``u_demod/u_mixer/g_lane[0].operand[2]``
     - -
   * - DPLL
     - reset recovery
     - 47
     - +1.565
     - 0.000
     - 14 to 16 (14)
     - 0
     - 99%
     - 1%
     - 52%
     - ``u_resamp/u_dpll/freq[31]``
     - -
   * - mixer
     - control
     - 1
     - +1.636
     - 0.000
     - 11 to 11 (11)
     - 0
     - 98%
     - 2%
     - 60%
     - ``u_demod/u_mixer/g_lane[2].operand[11]``
     - -
