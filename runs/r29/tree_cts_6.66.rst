.. Made by make tree-split STAGE=cts CORE_PERIOD_NS=6.66 at commit 6c672a2 with local changes, from build/caramel_rx/cts/caramel_rx.odb.

Buffers of the core clock tree under CLK_OUT, each counted in the branch of the nearest gate, capture inverter or mux above it.

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - branch roots
     - 210
   * - of them unit gates
     - 12
   * - of them local gates
     - 187
   * - of them capture inverters
     - 9
   * - registers, latches and SRAMs on the tree
     - 8126
   * - loads of the branches (sinks, gates, inverters)
     - 8335
   * - leaf nets
     - 1896
   * - loads per leaf net
     - 4.40
   * - tree buffers
     - 2616
   * - fanout buffers (what the limit of eight needs)
     - 1249
   * - balancing buffers (the rest)
     - 1367
   * - of them leaf buffers over the fanout need
     - 746
   * - buffers that drive a single load
     - 539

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
     - 89
     - 1149
     - 518
     - 178
     - 340
     - 101
     - 415
     - 2 to 3
   * - 17 to 32
     - 74
     - 1496
     - 544
     - 235
     - 309
     - 86
     - 442
     - 1 to 3
   * - 33 to 64
     - 20
     - 865
     - 416
     - 118
     - 298
     - 156
     - 248
     - 1 to 8
   * - 65 to 512
     - 25
     - 3797
     - 961
     - 569
     - 392
     - 191
     - 659
     - 1 to 10
   * - 513 and more
     - 1
     - 1027
     - 176
     - 149
     - 27
     - 4
     - 131
     - 5 to 5
