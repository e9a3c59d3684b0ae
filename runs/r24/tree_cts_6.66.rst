.. Made by make tree-split STAGE=cts CORE_PERIOD_NS=6.66 at commit bc2e7ff, from build/caramel_rx/cts/caramel_rx.odb.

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
     - 7774
   * - loads of the branches (sinks, gates, inverters)
     - 7972
   * - leaf nets
     - 1762
   * - loads per leaf net
     - 4.52
   * - tree buffers
     - 2419
   * - fanout buffers (what the limit of eight needs)
     - 1201
   * - balancing buffers (the rest)
     - 1218
   * - of them leaf buffers over the fanout need
     - 661
   * - buffers that drive a single load
     - 489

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
     - 1132
     - 469
     - 176
     - 293
     - 85
     - 381
     - 2 to 2
   * - 17 to 32
     - 67
     - 1290
     - 467
     - 206
     - 261
     - 91
     - 373
     - 1 to 8
   * - 33 to 64
     - 16
     - 678
     - 341
     - 92
     - 249
     - 131
     - 204
     - 1 to 7
   * - 65 to 512
     - 26
     - 3844
     - 963
     - 578
     - 385
     - 176
     - 672
     - 1 to 12
   * - 513 and more
     - 1
     - 1027
     - 178
     - 149
     - 29
     - 5
     - 131
     - 5 to 5
