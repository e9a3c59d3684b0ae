.. Made by make stage-paths STAGE=place CORE_PERIOD_NS=6.66 PRODUCT=deep PATHS_DIR=build/paths_deep/place_6.66_lead1.6 at commit 3d98933 with local changes, from build/caramel_rx_deep/place/caramel_rx.odb.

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
     - -0.285
     - -39.360
     - 149
   * - func
     - slow
     - hold
     - +0.358
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +1.920
     - 0.000
     - 0
   * - func
     - fast
     - hold
     - -1.692
     - -40.454
     - 25
   * - shift
     - slow
     - setup
     - +0.010
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - -0.359
     - -9.102
     - 65
   * - shift
     - fast
     - setup
     - +3.731
     - 0.000
     - 0
   * - shift
     - fast
     - hold
     - -0.164
     - -4.981
     - 81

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
     - -0.285
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.97
     - 100%
     - 0%
     - 82%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[4]/capture[3]``
   * - 2
     - -0.284
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.97
     - 100%
     - 0%
     - 82%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[7]/capture[13]``
   * - 3
     - -0.282
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.97
     - 100%
     - 0%
     - 81%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[0]/capture[4]``
   * - 4
     - -0.281
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.97
     - 100%
     - 0%
     - 81%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[8]/capture[5]``
   * - 5
     - -0.280
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 80%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[4]/capture[5]``
   * - 6
     - -0.278
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 79%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[7]/capture[7]``
   * - 7
     - -0.278
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 79%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[8]/capture[11]``
   * - 8
     - -0.278
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 79%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[7]/capture[3]``
   * - 9
     - -0.277
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 79%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[0]/capture[6]``
   * - 10
     - -0.277
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 79%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[0]/capture[0]``
   * - 11
     - -0.277
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 79%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[7]/capture[12]``
   * - 12
     - -0.276
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 78%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[8]/capture[3]``
   * - 13
     - -0.274
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 77%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[4]/capture[0]``
   * - 14
     - -0.274
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 77%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[4]/capture[11]``
   * - 15
     - -0.274
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 77%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[8]/capture[14]``
   * - 16
     - -0.274
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 77%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[3]/capture[5]``
   * - 17
     - -0.273
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 77%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[0]/capture[3]``
   * - 18
     - -0.273
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 77%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[8]/capture[0]``
   * - 19
     - -0.273
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 77%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[2]/capture[0]``
   * - 20
     - -0.273
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 77%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[5]/capture[8]``
   * - 21
     - -0.273
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 76%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[2]/capture[13]``
   * - 22
     - -0.273
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 76%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[5]/capture[13]``
   * - 23
     - -0.273
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 76%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[4]/capture[6]``
   * - 24
     - -0.273
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 76%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[4]/capture[2]``
   * - 25
     - -0.272
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 76%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[2]/capture[8]``
   * - 26
     - -0.272
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 76%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[2]/capture[5]``
   * - 27
     - -0.272
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 76%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[8]/capture[10]``
   * - 28
     - -0.272
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 76%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[7]/capture[6]``
   * - 29
     - -0.272
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 76%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[1]/capture[12]``
   * - 30
     - -0.272
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.96
     - 100%
     - 0%
     - 76%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[0]/capture[13]``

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
   * - lane receivers
     - receiver capture
     - 30
     - -0.285
     - -8.265
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 78%
     - ``u_rx/u_lane[4]/capture[3]``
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
   * - lane receivers
     - receiver capture
     - 144
     - -0.285
     - -38.818
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 74%
     - ``u_rx/u_lane[4]/capture[3]``
     - -
   * - lane receivers
     - adder or accumulator
     - 2
     - -0.213
     - -0.347
     - 33 to 36 (34.5)
     - 0
     - 99%
     - 1%
     - 54%
     - ``u_rx/u_lane[1]/candidate[0]``
     - -
   * - CIC
     - adder or accumulator
     - 3
     - -0.065
     - -0.194
     - 33 to 33 (33)
     - 0
     - 99%
     - 1%
     - 40%
     - ``u_demod/u_cic/integrator[2][0][1][22]``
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
   * - receiver capture
     - 144
     - -0.285
     - -38.818
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 74%
     - ``u_rx/u_lane[4]/capture[3]``
     - -
   * - adder or accumulator
     - 1581
     - -0.213
     - -0.541
     - 13 to 36 (23)
     - 0
     - 99%
     - 1%
     - 40%
     - ``u_rx/u_lane[1]/candidate[0]``
     - -
   * - control
     - 447
     - +0.010
     - 0.000
     - 0 to 36 (14)
     - 0
     - 98%
     - 2%
     - 60%
     - ``pll_lock``
     - -
   * - multiplier
     - 200
     - +0.048
     - 0.000
     - 13 to 32 (25)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_demod/u_mixer/mixed[68]``
     - -
   * - output bus
     - 25
     - +0.053
     - 0.000
     - 1 to 8 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[1]``
     - -
   * - SRAM read
     - 224
     - +0.174
     - 0.000
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_skew[2]/acc_rdata[11]``
     - -
   * - reset recovery
     - 547
     - +0.185
     - 0.000
     - 8 to 32 (18)
     - 0
     - 99%
     - 1%
     - 58%
     - ``u_resamp/u_framer/bus_data[0]``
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
   * - lane receivers
     - receiver capture
     - 144
     - -0.285
     - -38.818
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 74%
     - ``u_rx/u_lane[4]/capture[3]``
     - -
   * - lane receivers
     - adder or accumulator
     - 249
     - -0.213
     - -0.347
     - 13 to 36 (21)
     - 0
     - 100%
     - 0%
     - 34%
     - ``u_rx/u_lane[1]/candidate[0]``
     - -
   * - CIC
     - adder or accumulator
     - 1233
     - -0.065
     - -0.194
     - 14 to 33 (24)
     - 0
     - 99%
     - 1%
     - 40%
     - ``u_demod/u_cic/integrator[2][0][1][22]``
     - -
   * - DPLL
     - control
     - 8
     - +0.010
     - 0.000
     - 2 to 22 (19)
     - 0
     - 99%
     - 1%
     - 6%
     - ``pll_lock``
     - -
   * - mixer
     - multiplier
     - 79
     - +0.048
     - 0.000
     - 18 to 32 (25)
     - 0
     - 100%
     - 0%
     - 39%
     - ``u_demod/u_mixer/mixed[68]``
     - -
   * - Farrow
     - multiplier
     - 96
     - +0.048
     - 0.000
     - 13 to 32 (26)
     - 0
     - 100%
     - 0%
     - 37%
     - ``u_resamp/u_farrow/cubic_p[32]``
     - -
   * - framer
     - output bus
     - 25
     - +0.053
     - 0.000
     - 1 to 8 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[1]``
     - -
   * - lane receivers
     - control
     - 120
     - +0.098
     - 0.000
     - 0 to 36 (14)
     - 0
     - 98%
     - 2%
     - 61%
     - ``u_rx/u_lane[6]/candidate[0]``
     - -
   * - skew buffers
     - SRAM read
     - 224
     - +0.174
     - 0.000
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 40%
     - ``u_skew[2]/acc_rdata[11]``
     - -
   * - framer
     - reset recovery
     - 76
     - +0.185
     - 0.000
     - 18 to 32 (21)
     - 0
     - 98%
     - 2%
     - 65%
     - ``u_resamp/u_framer/bus_data[0]``
     - -
   * - DPLL
     - multiplier
     - 15
     - +0.277
     - 0.000
     - 21 to 27 (26)
     - 0
     - 100%
     - 0%
     - 25%
     - ``u_resamp/u_dpll/scaled[15]``
     - -
   * - NCO
     - multiplier
     - 10
     - +0.317
     - 0.000
     - 17 to 21 (19)
     - 0
     - 100%
     - 0%
     - 48%
     - ``u_demod/u_nco/phase[9]``
     - -
   * - Farrow
     - adder or accumulator
     - 19
     - +0.375
     - 0.000
     - 13 to 29 (22)
     - 0
     - 99%
     - 1%
     - 50%
     - ``u_resamp/u_farrow/cubic_sum[4]``
     - -
   * - Farrow
     - control
     - 17
     - +0.417
     - 0.000
     - 13 to 18 (13)
     - 0
     - 99%
     - 1%
     - 57%
     - ``u_resamp/u_farrow/cubic_sum[5]``
     - -
   * - DPLL
     - adder or accumulator
     - 18
     - +0.471
     - 0.000
     - 20 to 31 (23.5)
     - 0
     - 100%
     - 0%
     - 31%
     - ``u_resamp/u_dpll/triple[19]``
     - -
   * - word align
     - adder or accumulator
     - 22
     - +0.471
     - 0.000
     - 16 to 21 (18)
     - 0
     - 100%
     - 0%
     - 45%
     - ``u_rx/u_align/count[1][3]``
     - -
   * - word align
     - control
     - 43
     - +0.494
     - 0.000
     - 2 to 19 (13)
     - 0
     - 99%
     - 1%
     - 62%
     - ``u_rx/u_align/any_seen``
     - -
   * - NCO
     - control
     - 7
     - +0.564
     - 0.000
     - 15 to 21 (20)
     - 0
     - 99%
     - 1%
     - 46%
     - ``u_demod/u_nco/cosine[6]``
     - -
   * - SPI and registers
     - control
     - 17
     - +0.619
     - 0.000
     - 0 to 8 (8)
     - 0
     - 95%
     - 5%
     - 80%
     - ``u_regs/sram_rdata[15]``
     - -
   * - skew buffers
     - control
     - 177
     - +0.623
     - 0.000
     - 0 to 17 (15)
     - 0
     - 98%
     - 2%
     - 61%
     - ``u_skew[7]/ram_wdata[15]``
     - -
   * - NCO
     - adder or accumulator
     - 18
     - +0.626
     - 0.000
     - 18 to 24 (20)
     - 0
     - 99%
     - 1%
     - 44%
     - ``u_demod/u_nco/cosine[5]``
     - -
   * - Farrow
     - reset recovery
     - 177
     - +0.717
     - 0.000
     - 19 to 21 (20)
     - 0
     - 99%
     - 1%
     - 57%
     - ``u_resamp/u_farrow/y[15]``
     - -
   * - CIC
     - control
     - 11
     - +0.799
     - 0.000
     - 0 to 2 (0)
     - 0
     - 87%
     - 13%
     - 97%
     - ``u_demod/u_cic/integrator[2][1][2][16]``
     - -
   * - slot counter
     - adder or accumulator
     - 5
     - +0.806
     - 0.000
     - 14 to 19 (19)
     - 0
     - 99%
     - 1%
     - 58%
     - ``u_slots/phase24[4]``
     - -
   * - framer
     - control
     - 14
     - +0.824
     - 0.000
     - 13 to 15 (13.5)
     - 0
     - 98%
     - 2%
     - 67%
     - ``u_resamp/u_framer/bus_data[17]``
     - -
   * - rx front
     - reset recovery
     - 9
     - +0.858
     - 0.000
     - 8 to 9 (9)
     - 0
     - 97%
     - 3%
     - 65%
     - ``u_rx/u_capture_rst[7]/u_release``
     - -
   * - mixer
     - control
     - 33
     - +0.985
     - 0.000
     - 7 to 9 (8)
     - 0
     - 95%
     - 5%
     - 82%
     - ``u_demod/u_mixer/g_lane[0].operand[4]``
     - -
   * - CIC
     - reset recovery
     - 193
     - +0.999
     - 0.000
     - 15 to 19 (17)
     - 0
     - 98%
     - 2%
     - 57%
     - ``u_demod/u_cic/history[3][0][17]``
     - -
   * - lane receivers
     - reset recovery
     - 34
     - +1.009
     - 0.000
     - 16 to 19 (16)
     - 0
     - 99%
     - 1%
     - 53%
     - ``u_rx/u_lane[6]/g_total[3].sum[6]``
     - -
   * - skew buffers
     - reset recovery
     - 23
     - +1.033
     - 0.000
     - 18 to 19 (18)
     - 0
     - 99%
     - 1%
     - 61%
     - ``u_skew[6]/y_word[11]``
     - -
   * - skew buffers
     - adder or accumulator
     - 17
     - +1.117
     - 0.000
     - 16 to 18 (17)
     - 0
     - 99%
     - 1%
     - 55%
     - ``u_skew[6]/ram_addr[8]``
     - -
   * - mixer
     - reset recovery
     - 16
     - +1.185
     - 0.000
     - 18 to 18 (18)
     - 0
     - 98%
     - 2%
     - 61%
     - ``u_demod/u_mixer/mixed[46]``
     - -
   * - NCO
     - reset recovery
     - 14
     - +1.468
     - 0.000
     - 15 to 15 (15)
     - 0
     - 98%
     - 2%
     - 58%
     - ``u_demod/u_nco/theta_held[6]``
     - -
   * - word align
     - reset recovery
     - 5
     - +1.486
     - 0.000
     - 16 to 16 (16)
     - 0
     - 99%
     - 1%
     - 46%
     - ``u_rx/u_align/shift[8][10]``
     - -
