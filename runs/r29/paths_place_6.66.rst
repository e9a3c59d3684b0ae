.. Made by make stage-paths STAGE=place CORE_PERIOD_NS=6.66 at commit 6c672a2 with local changes, from build/caramel_rx/place/caramel_rx.odb.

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
     - -0.288
     - -38.965
     - 144
   * - func
     - slow
     - hold
     - +0.324
     - 0.000
     - 0
   * - func
     - fast
     - setup
     - +1.918
     - 0.000
     - 0
   * - func
     - fast
     - hold
     - -1.684
     - -40.648
     - 25
   * - shift
     - slow
     - setup
     - +0.406
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - -0.364
     - -13.630
     - 63
   * - shift
     - fast
     - setup
     - +3.955
     - 0.000
     - 0
   * - shift
     - fast
     - hold
     - -0.166
     - -6.898
     - 72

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
     - -0.288
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.97
     - 100%
     - 0%
     - 83%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[0]/capture[3]``
   * - 2
     - -0.287
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.97
     - 100%
     - 0%
     - 83%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[6]/capture[10]``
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
     - ``u_rx/u_lane[6]/capture[8]``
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
     - ``u_rx/u_lane[7]/capture[15]``
   * - 5
     - -0.281
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.97
     - 100%
     - 0%
     - 80%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[0]/capture[4]``
   * - 6
     - -0.281
     - lane receivers
     - receiver capture
     - 0
     - -
     - 2.97
     - 100%
     - 0%
     - 80%
     - 0
     - ``u_lvds_rx``
     - ``u_rx/u_lane[5]/capture[7]``
   * - 7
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
     - ``u_rx/u_lane[5]/capture[11]``
   * - 8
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
     - ``u_rx/u_lane[8]/capture[12]``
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
     - ``u_rx/u_lane[5]/capture[1]``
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
     - ``u_rx/u_lane[5]/capture[14]``
   * - 11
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
     - ``u_rx/u_lane[4]/capture[11]``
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
     - ``u_rx/u_lane[3]/capture[11]``
   * - 13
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
     - ``u_rx/u_lane[7]/capture[0]``
   * - 14
     - -0.275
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
     - ``u_rx/u_lane[6]/capture[7]``
   * - 15
     - -0.275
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
     - ``u_rx/u_lane[0]/capture[10]``
   * - 16
     - -0.275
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
     - ``u_rx/u_lane[4]/capture[15]``
   * - 17
     - -0.275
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
     - ``u_rx/u_lane[3]/capture[7]``
   * - 18
     - -0.275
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
     - ``u_rx/u_lane[7]/capture[13]``
   * - 19
     - -0.275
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
     - ``u_rx/u_lane[7]/capture[1]``
   * - 20
     - -0.275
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
     - ``u_rx/u_lane[8]/capture[0]``
   * - 21
     - -0.275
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
     - ``u_rx/u_lane[4]/capture[1]``
   * - 22
     - -0.275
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
     - ``u_rx/u_lane[4]/capture[9]``
   * - 23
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
     - ``u_rx/u_lane[7]/capture[9]``
   * - 24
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
     - ``u_rx/u_lane[7]/capture[14]``
   * - 25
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
     - ``u_rx/u_lane[7]/capture[3]``
   * - 26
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
     - ``u_rx/u_lane[7]/capture[6]``
   * - 27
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
     - ``u_rx/u_lane[5]/capture[0]``
   * - 28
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
     - ``u_rx/u_lane[8]/capture[2]``
   * - 29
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
     - ``u_rx/u_lane[0]/capture[9]``
   * - 30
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
     - ``u_rx/u_lane[0]/capture[5]``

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
     - -0.288
     - -8.306
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 79%
     - ``u_rx/u_lane[0]/capture[3]``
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
     - -0.288
     - -38.965
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 75%
     - ``u_rx/u_lane[0]/capture[3]``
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
     - -0.288
     - -38.965
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 75%
     - ``u_rx/u_lane[0]/capture[3]``
     - -
   * - SRAM read
     - 224
     - +0.123
     - 0.000
     - 0 to 2 (1)
     - 0
     - 100%
     - 0%
     - 46%
     - ``u_skew[4]/y[10]``
     - -
   * - multiplier
     - 199
     - +0.252
     - 0.000
     - 12 to 31 (26)
     - 0
     - 100%
     - 0%
     - 37%
     - ``u_demod/u_mixer/mixed[25]``
     - -
   * - adder or accumulator
     - 1294
     - +0.257
     - 0.000
     - 13 to 34 (22)
     - 0
     - 99%
     - 1%
     - 40%
     - ``u_rx/u_lane[0]/candidate[0]``
     - -
   * - control
     - 264
     - +0.321
     - 0.000
     - 0 to 34 (14)
     - 0
     - 97%
     - 3%
     - 62%
     - ``u_rx/u_lane[4]/candidate[0]``
     - -
   * - reset recovery
     - 471
     - +0.437
     - 0.000
     - 8 to 21 (17)
     - 0
     - 98%
     - 2%
     - 58%
     - ``u_rx/u_capture_rst[7]/u_release``
     - -
   * - output bus
     - 25
     - +0.464
     - 0.000
     - 1 to 3 (2)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - SPI crossing
     - 2
     - +1.622
     - 0.000
     - 7 to 8 (7.5)
     - 0
     - 98%
     - 2%
     - 69%
     - ``u_skew[4]/u_input_gate/u_icg``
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
     - -0.288
     - -38.965
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 75%
     - ``u_rx/u_lane[0]/capture[3]``
     - -
   * - skew buffers
     - SRAM read
     - 224
     - +0.123
     - 0.000
     - 0 to 2 (1)
     - 0
     - 100%
     - 0%
     - 46%
     - ``u_skew[4]/y[10]``
     - -
   * - mixer
     - multiplier
     - 81
     - +0.252
     - 0.000
     - 19 to 29 (25)
     - 0
     - 100%
     - 0%
     - 38%
     - ``u_demod/u_mixer/mixed[25]``
     - -
   * - lane receivers
     - adder or accumulator
     - 204
     - +0.257
     - 0.000
     - 18 to 34 (21)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_rx/u_lane[0]/candidate[0]``
     - -
   * - DPLL
     - multiplier
     - 15
     - +0.314
     - 0.000
     - 19 to 27 (25)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_resamp/u_dpll/scaled[13]``
     - -
   * - lane receivers
     - control
     - 32
     - +0.321
     - 0.000
     - 0 to 34 (14)
     - 0
     - 98%
     - 2%
     - 54%
     - ``u_rx/u_lane[4]/candidate[0]``
     - -
   * - CIC
     - adder or accumulator
     - 1016
     - +0.337
     - 0.000
     - 15 to 31 (22)
     - 0
     - 99%
     - 1%
     - 41%
     - ``u_demod/u_cic/history_low[10]``
     - -
   * - Farrow
     - multiplier
     - 93
     - +0.376
     - 0.000
     - 12 to 31 (27)
     - 0
     - 100%
     - 0%
     - 37%
     - ``u_resamp/u_farrow/h1[11]``
     - -
   * - DPLL
     - control
     - 10
     - +0.405
     - 0.000
     - 0 to 23 (19)
     - 0
     - 97%
     - 3%
     - 12%
     - ``pll_lock``
     - -
   * - rx front
     - reset recovery
     - 9
     - +0.437
     - 0.000
     - 8 to 10 (9)
     - 0
     - 98%
     - 2%
     - 65%
     - ``u_rx/u_capture_rst[7]/u_release``
     - -
   * - DPLL
     - adder or accumulator
     - 19
     - +0.461
     - 0.000
     - 20 to 29 (23)
     - 0
     - 100%
     - 0%
     - 33%
     - ``u_resamp/u_dpll/triple[19]``
     - -
   * - word align
     - control
     - 28
     - +0.461
     - 0.000
     - 1 to 19 (4.5)
     - 0
     - 99%
     - 1%
     - 51%
     - ``u_rx/u_align/any_seen``
     - -
   * - framer
     - output bus
     - 25
     - +0.464
     - 0.000
     - 1 to 3 (2)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - Farrow
     - adder or accumulator
     - 19
     - +0.532
     - 0.000
     - 13 to 29 (20)
     - 0
     - 99%
     - 1%
     - 46%
     - ``u_resamp/u_farrow/c2_p[16]``
     - -
   * - NCO
     - control
     - 7
     - +0.561
     - 0.000
     - 16 to 19 (17)
     - 0
     - 99%
     - 1%
     - 48%
     - ``u_demod/u_nco/sine_magnitude[3]``
     - -
   * - NCO
     - adder or accumulator
     - 19
     - +0.605
     - 0.000
     - 15 to 21 (19)
     - 0
     - 99%
     - 1%
     - 48%
     - ``u_demod/u_nco/cosine[1]``
     - -
   * - NCO
     - multiplier
     - 10
     - +0.681
     - 0.000
     - 17 to 22 (20)
     - 0
     - 100%
     - 0%
     - 35%
     - ``u_demod/u_nco/phase[9]``
     - -
   * - word align
     - adder or accumulator
     - 17
     - +0.699
     - 0.000
     - 16 to 18 (16)
     - 0
     - 100%
     - 0%
     - 41%
     - ``u_rx/u_align/count[0][2]``
     - -
   * - Farrow
     - control
     - 22
     - +0.788
     - 0.000
     - 12 to 17 (14)
     - 0
     - 99%
     - 1%
     - 55%
     - ``u_resamp/u_farrow/tap_m1_s[0]``
     - -
   * - lane receivers
     - reset recovery
     - 36
     - +0.806
     - 0.000
     - 15 to 18 (16)
     - 0
     - 98%
     - 2%
     - 55%
     - ``u_rx/u_lane[7]/g_total[1].sum[12]``
     - -
   * - framer
     - control
     - 19
     - +0.888
     - 0.000
     - 0 to 17 (13)
     - 0
     - 97%
     - 3%
     - 68%
     - ``u_resamp/u_framer/bus_data[13]``
     - -
   * - Farrow
     - reset recovery
     - 205
     - +1.006
     - 0.000
     - 15 to 18 (17)
     - 0
     - 98%
     - 2%
     - 57%
     - ``u_resamp/u_farrow/history[6][58]``
     - -
   * - skew buffers
     - control
     - 124
     - +1.019
     - 0.000
     - 0 to 18 (14)
     - 0
     - 97%
     - 3%
     - 72%
     - ``u_skew[1]/ram_addr[7]``
     - -
   * - CIC
     - control
     - 14
     - +1.075
     - 0.000
     - 0 to 19 (0)
     - 0
     - 91%
     - 9%
     - 92%
     - ``u_demod/u_cic/history[9][0][6]``
     - -
   * - skew buffers
     - reset recovery
     - 41
     - +1.081
     - 0.000
     - 18 to 21 (20)
     - 0
     - 98%
     - 2%
     - 64%
     - ``u_skew[7]/acc_rdata[15]``
     - -
   * - framer
     - reset recovery
     - 89
     - +1.082
     - 0.000
     - 17 to 20 (18)
     - 0
     - 98%
     - 2%
     - 59%
     - ``u_resamp/u_framer/g_payload[11].sample[1]``
     - -
   * - CIC
     - reset recovery
     - 75
     - +1.140
     - 0.000
     - 15 to 18 (17)
     - 0
     - 98%
     - 2%
     - 56%
     - ``u_demod/u_cic/line[7][15]``
     - -
   * - DPLL
     - reset recovery
     - 4
     - +1.179
     - 0.000
     - 19 to 19 (19)
     - 0
     - 97%
     - 3%
     - 70%
     - ``u_resamp/u_dpll/position[1]``
     - -
   * - chip top
     - control
     - 1
     - +1.377
     - 0.000
     - 2 to 2 (2)
     - 0
     - 95%
     - 5%
     - 84%
     - ``scan_lockup_1_148``
     - -
   * - SPI and registers
     - control
     - 7
     - +1.419
     - 0.000
     - 8 to 8 (8)
     - 0
     - 94%
     - 6%
     - 82%
     - ``u_regs/sram_rdata[15]``
     - -
   * - NCO
     - reset recovery
     - 5
     - +1.568
     - 0.000
     - 17 to 17 (17)
     - 0
     - 99%
     - 1%
     - 49%
     - ``u_demod/u_nco/cosine[4]``
     - -
   * - skew buffers
     - SPI crossing
     - 2
     - +1.622
     - 0.000
     - 7 to 8 (7.5)
     - 0
     - 98%
     - 2%
     - 69%
     - ``u_skew[4]/u_input_gate/u_icg``
     - -
   * - mixer
     - reset recovery
     - 6
     - +1.627
     - 0.000
     - 16 to 16 (16)
     - 0
     - 98%
     - 2%
     - 56%
     - ``u_demod/u_mixer/mixed[43]``
     - -
   * - word align
     - reset recovery
     - 1
     - +1.650
     - 0.000
     - 15 to 15 (15)
     - 0
     - 98%
     - 2%
     - 57%
     - ``u_rx/u_align/shift[2][4]``
     - -
