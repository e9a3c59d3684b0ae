.. Made by make tree-split STAGE=cts BUILD=/var/cache/caramel_rx/h_pb_r12_build/caramel_rx PATHS_DIR=build/paths/rel12_cts_8.33 at commit bc2e7ff, from /var/cache/caramel_rx/h_pb_r12_build/caramel_rx/cts/caramel_rx.odb.

Buffers of the core clock tree under CLK_OUT, each counted in the branch of the nearest gate, capture inverter or mux above it.

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - branch roots
     - 25
   * - of them unit gates
     - 12
   * - of them local gates
     - 2
   * - of them capture inverters
     - 9
   * - registers, latches and SRAMs on the tree
     - 7923
   * - loads of the branches (sinks, gates, inverters)
     - 7947
   * - leaf nets
     - 1146
   * - loads per leaf net
     - 6.93
   * - tree buffers
     - 1447
   * - fanout buffers (what the limit of eight needs)
     - 1149
   * - balancing buffers (the rest)
     - 298
   * - of them leaf buffers over the fanout need
     - 140
   * - buffers that drive a single load
     - 104

Branches by their number of loads.

.. list-table::
   :header-rows: 1

   * - loads
     - branches
     - loads in all
     - buffers
     - fanout buffers
     - balancing buffers
     - single-load buffers
     - leaf nets
     - buffer levels to a load
   * - 1 to 8
     - 1
     - 1
     - 1
     - 0
     - 1
     - 1
     - 1
     - 1 to 1
   * - 17 to 32
     - 9
     - 171
     - 48
     - 28
     - 20
     - 9
     - 40
     - 1 to 2
   * - 65 to 512
     - 11
     - 2294
     - 514
     - 330
     - 184
     - 54
     - 394
     - 1 to 7
   * - 513 and more
     - 4
     - 5481
     - 884
     - 791
     - 93
     - 40
     - 711
     - 1 to 10
