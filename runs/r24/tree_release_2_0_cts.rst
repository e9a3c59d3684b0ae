.. Made by make tree-split STAGE=cts BUILD=/var/cache/caramel_rx/rel20_build/caramel_rx PATHS_DIR=build/paths/rel20_cts_8.33 at commit bc2e7ff, from /var/cache/caramel_rx/rel20_build/caramel_rx/cts/caramel_rx.odb.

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
     - 2112
   * - loads per leaf net
     - 3.77
   * - tree buffers
     - 2948
   * - fanout buffers (what the limit of eight needs)
     - 1201
   * - balancing buffers (the rest)
     - 1747
   * - of them leaf buffers over the fanout need
     - 1011
   * - buffers that drive a single load
     - 675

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
     - 1136
     - 567
     - 176
     - 391
     - 155
     - 390
     - 2 to 3
   * - 17 to 32
     - 67
     - 1290
     - 513
     - 206
     - 307
     - 127
     - 371
     - 1 to 9
   * - 33 to 64
     - 16
     - 676
     - 384
     - 92
     - 292
     - 169
     - 209
     - 1 to 8
   * - 65 to 512
     - 26
     - 3842
     - 1215
     - 578
     - 637
     - 219
     - 912
     - 1 to 11
   * - 513 and more
     - 1
     - 1027
     - 268
     - 149
     - 119
     - 4
     - 229
     - 5 to 5
