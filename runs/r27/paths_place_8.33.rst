.. Made by make stage-paths STAGE=place at commit 8ea28e7, from build/caramel_rx/place/caramel_rx.odb.

Timing of the place database at 8.33 ns, ideal clocks, each mode and corner in a session of its own.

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
     - +0.401
     - 0.000
     - 0
   * - func
     - slow
     - hold
     - -0.183
     - -1.044
     - 9
   * - func
     - fast
     - setup
     - +2.604
     - 0.000
     - 0
   * - func
     - fast
     - hold
     - -1.677
     - -41.203
     - 38
   * - shift
     - slow
     - setup
     - +1.439
     - 0.000
     - 0
   * - shift
     - slow
     - hold
     - -0.183
     - -1.044
     - 9
   * - shift
     - fast
     - setup
     - +5.167
     - 0.000
     - 0
   * - shift
     - fast
     - hold
     - -0.093
     - -0.657
     - 13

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
     - +0.401
     - framer
     - output bus
     - 2
     - -
     - 5.65
     - 95%
     - 5%
     - 2%
     - 0
     - ``u_resamp/u_framer/bus_data[23]``
     - ``out_data[23]``
   * - 2
     - +0.504
     - framer
     - output bus
     - 2
     - -
     - 5.55
     - 96%
     - 4%
     - 2%
     - 0
     - ``u_resamp/u_framer/bus_data[22]``
     - ``out_data[22]``
   * - 3
     - +0.557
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
     - ``u_rx/u_lane[0]/capture[2]``
   * - 4
     - +0.558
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
     - ``u_rx/u_lane[1]/capture[6]``
   * - 5
     - +0.558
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
     - ``u_rx/u_lane[3]/capture[13]``
   * - 6
     - +0.558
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
     - ``u_rx/u_lane[7]/capture[5]``
   * - 7
     - +0.559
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
     - ``u_rx/u_lane[2]/capture[4]``
   * - 8
     - +0.559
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
     - ``u_rx/u_lane[7]/capture[15]``
   * - 9
     - +0.559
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
     - ``u_rx/u_lane[7]/capture[3]``
   * - 10
     - +0.559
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
     - ``u_rx/u_lane[2]/capture[5]``
   * - 11
     - +0.560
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
     - ``u_rx/u_lane[1]/capture[12]``
   * - 12
     - +0.560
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
     - ``u_rx/u_lane[6]/capture[10]``
   * - 13
     - +0.560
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
     - ``u_rx/u_lane[4]/capture[13]``
   * - 14
     - +0.560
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
     - ``u_rx/u_lane[5]/capture[7]``
   * - 15
     - +0.561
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
     - ``u_rx/u_lane[0]/capture[15]``
   * - 16
     - +0.561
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
     - ``u_rx/u_lane[2]/capture[11]``
   * - 17
     - +0.561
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
     - ``u_rx/u_lane[2]/capture[2]``
   * - 18
     - +0.561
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
     - ``u_rx/u_lane[1]/capture[13]``
   * - 19
     - +0.561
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
     - ``u_rx/u_lane[1]/capture[7]``
   * - 20
     - +0.561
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
     - ``u_rx/u_lane[7]/capture[0]``
   * - 21
     - +0.561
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
   * - 22
     - +0.561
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
     - ``u_rx/u_lane[5]/capture[10]``
   * - 23
     - +0.561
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
     - ``u_rx/u_lane[8]/capture[10]``
   * - 24
     - +0.561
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
     - ``u_rx/u_lane[8]/capture[5]``
   * - 25
     - +0.561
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
     - ``u_rx/u_lane[3]/capture[0]``
   * - 26
     - +0.561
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
     - ``u_rx/u_lane[3]/capture[11]``
   * - 27
     - +0.561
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
     - ``u_rx/u_lane[6]/capture[5]``
   * - 28
     - +0.562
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
     - ``u_rx/u_lane[3]/capture[6]``
   * - 29
     - +0.562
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
     - ``u_rx/u_lane[5]/capture[15]``
   * - 30
     - +0.562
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
     - ``u_rx/u_lane[6]/capture[6]``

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
   * - framer
     - output bus
     - 2
     - +0.401
     - 0.000
     - 2 to 2 (2)
     - 0
     - 96%
     - 4%
     - 2%
     - ``out_data[23]``
     - -
   * - lane receivers
     - receiver capture
     - 28
     - +0.557
     - 0.000
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 77%
     - ``u_rx/u_lane[0]/capture[2]``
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
   * - output bus
     - 25
     - +0.401
     - 0.000
     - 0 to 4 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - receiver capture
     - 144
     - +0.557
     - 0.000
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 74%
     - ``u_rx/u_lane[0]/capture[2]``
     - -
   * - SRAM read
     - 224
     - +0.794
     - 0.000
     - 0 to 3 (1)
     - 0
     - 100%
     - 0%
     - 62%
     - ``u_skew[1]/y[7]``
     - -
   * - multiplier
     - 83
     - +0.799
     - 0.000
     - 28 to 38 (31)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_demod/u_mixer/mixed[82]``
     - -
   * - adder or accumulator
     - 356
     - +0.972
     - 0.000
     - 26 to 45 (36)
     - 0
     - 99%
     - 1%
     - 36%
     - ``u_resamp/u_dpll/freq_next[32]``
     - -
   * - control
     - 68
     - +0.997
     - 0.000
     - 1 to 36 (8)
     - 0
     - 96%
     - 4%
     - 47%
     - ``u_skew[7]/u_sram/u_macro``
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
   * - framer
     - output bus
     - 25
     - +0.401
     - 0.000
     - 0 to 4 (1)
     - 0
     - 98%
     - 2%
     - 1%
     - ``out_data[23]``
     - -
   * - lane receivers
     - receiver capture
     - 144
     - +0.557
     - 0.000
     - 0 to 0 (0)
     - 0
     - 100%
     - 0%
     - 74%
     - ``u_rx/u_lane[0]/capture[2]``
     - -
   * - skew buffers
     - SRAM read
     - 224
     - +0.794
     - 0.000
     - 0 to 3 (1)
     - 0
     - 100%
     - 0%
     - 62%
     - ``u_skew[1]/y[7]``
     - -
   * - mixer
     - multiplier
     - 23
     - +0.799
     - 0.000
     - 29 to 38 (32)
     - 0
     - 100%
     - 0%
     - 31%
     - ``u_demod/u_mixer/mixed[82]``
     - -
   * - DPLL
     - adder or accumulator
     - 13
     - +0.972
     - 0.000
     - 30 to 37 (34)
     - 0
     - 100%
     - 0%
     - 19%
     - ``u_resamp/u_dpll/freq_next[32]``
     - -
   * - skew buffers
     - control
     - 62
     - +0.997
     - 0.000
     - 6 to 10 (8)
     - 0
     - 96%
     - 4%
     - 66%
     - ``u_skew[7]/u_sram/u_macro``
     - -
   * - CIC
     - adder or accumulator
     - 319
     - +1.030
     - 0.000
     - 29 to 45 (36)
     - 0
     - 99%
     - 1%
     - 36%
     - ``u_demod/u_cic/history_term[22]``
     - -
   * - Farrow
     - adder or accumulator
     - 14
     - +1.067
     - 0.000
     - 26 to 33 (31)
     - 0
     - 99%
     - 1%
     - 44%
     - ``u_resamp/u_farrow/cubic_s[17]``
     - -
   * - lane receivers
     - adder or accumulator
     - 10
     - +1.137
     - 0.000
     - 35 to 38 (36.5)
     - 0
     - 100%
     - 0%
     - 42%
     - ``u_rx/u_lane[1]/candidate[0]``
     - -
   * - Farrow
     - multiplier
     - 50
     - +1.163
     - 0.000
     - 28 to 34 (30.5)
     - 0
     - 100%
     - 0%
     - 30%
     - ``u_resamp/u_farrow/h2[17]``
     - -
   * - DPLL
     - multiplier
     - 7
     - +1.193
     - 0.000
     - 33 to 35 (34)
     - 0
     - 100%
     - 0%
     - 23%
     - ``u_resamp/u_dpll/scaled[15]``
     - -
   * - NCO
     - multiplier
     - 3
     - +1.327
     - 0.000
     - 31 to 33 (32)
     - 0
     - 100%
     - 0%
     - 29%
     - ``u_demod/u_nco/phase[9]``
     - -
   * - DPLL
     - control
     - 1
     - +1.438
     - 0.000
     - 2 to 2 (2)
     - 0
     - 95%
     - 5%
     - 4%
     - ``pll_lock``
     - -
   * - lane receivers
     - control
     - 4
     - +1.443
     - 0.000
     - 1 to 36 (34.5)
     - 0
     - 98%
     - 2%
     - 56%
     - ``u_rx/u_lane[2]/candidate[0]``
     - -
   * - CIC
     - control
     - 1
     - +1.511
     - 0.000
     - 2 to 2 (2)
     - 0
     - 83%
     - 17%
     - 95%
     - ``u_demod/u_cic/integrator[1][1][0][14]``
     - -
