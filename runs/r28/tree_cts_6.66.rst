.. Made by make tree-split STAGE=cts CORE_PERIOD_NS=6.66 at commit 02379f7, from build/caramel_rx/cts/caramel_rx.odb.

Buffers of the core clock tree under CLK_OUT, each counted in the branch of the nearest gate, capture inverter or mux above it.

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - branch roots
     - 199
   * - of them unit gates
     - 12
   * - of them local gates
     - 176
   * - of them capture inverters
     - 9
   * - registers, latches and SRAMs on the tree
     - 7777
   * - loads of the branches (sinks, gates, inverters)
     - 7975
   * - leaf nets
     - 1757
   * - loads per leaf net
     - 4.54
   * - tree buffers
     - 2427
   * - fanout buffers (what the limit of eight needs)
     - 1199
   * - balancing buffers (the rest)
     - 1228
   * - of them leaf buffers over the fanout need
     - 657
   * - buffers that drive a single load
     - 482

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
   * - 9 to 16
     - 88
     - 1134
     - 482
     - 176
     - 306
     - 90
     - 381
     - 2 to 3
   * - 17 to 32
     - 67
     - 1295
     - 475
     - 206
     - 269
     - 73
     - 383
     - 1 to 7
   * - 33 to 64
     - 17
     - 734
     - 377
     - 101
     - 276
     - 144
     - 214
     - 1 to 7
   * - 65 to 512
     - 25
     - 3784
     - 930
     - 567
     - 363
     - 171
     - 647
     - 1 to 10
   * - 513 and more
     - 1
     - 1027
     - 162
     - 149
     - 13
     - 3
     - 131
     - 4 to 4
