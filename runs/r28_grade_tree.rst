Run r28: the grade's clock tree
===============================

The Caramel-RX plan's section Clock tree and design review findings 34 and
36 give the 150 MHz grade's tree: each SRAM clocked from the trunk net ahead
of its channel gate through one buffer beside it, not balanced by the tree
builder; the register file's and the DPLL's local gates on a trunk branch of
their own; each local gate at the centre of its registers. This run builds
that tree on release 2.0's RTL with only the SRAM's own clock input added
(``0f6c4fa``), before the registered SRAM inputs and the retimed sums, and
reads it at the tree stage and at the final stage.

The steps
---------

Each step was built at 6.66 ns and eight router threads and read at the tree
stage and the final stage. Figures are the flow's own (slow corner, func).

.. list-table::
   :header-rows: 1

   * - commit
     - step
     - tree stage setup
     - final setup
     - insertion / skew, final
     - hold buffers, final
   * - ``8ea28e7``
     - the flow fix alone (run r27)
     - -0.599 ns
     - (not built)
     - 2.698 / 0.341 ns at global route
     - 3,261 at global route
   * - ``1965840``
     - SRAM clocks from the trunk, ``make sram-reads``
     - +0.077 ns
     - -0.108 ns
     - 2.508 / 0.320 ns
     - 2,601 (2.40%)
   * - ``42621d9``
     - SPI tree matched to the core tree, scan_in bound to the scan period,
       largest trunk driver for the SRAM buffers
     - +0.128 ns
     - -0.047 ns
     - 2.705 / 0.246 ns
     - 1,571 (1.34%)
   * - ``02379f7``
     - local gates at their registers' centre, the west branch
     - +0.128 ns
     - -0.046 ns
     - 2.555 / 0.225 ns
     - 1,540 (1.33%)

Between ``1965840`` and ``42621d9`` one placement change (the scan_in bound
moves timing-driven placement) took insertion from 2.508 to 3.079 ns at the
tree stage, because the SRAM buffer's wire hung on a trunk leaf that the
tree builder had sized as ``sg13g2_buf_2`` for the channel gate alone (0.131
pF, 0.424 ns). Swapping that driver for the largest buffer took it to 2.746
ns; the west branch and the local gates' placement to 2.630 ns at the tree
stage and 2.555 ns at the final stage.

At ``02379f7``
--------------

``make stage-paths STAGE=cts`` and ``STAGE=final`` (``runs/r28/``): every
mode and corner meets at the tree stage (func slow +0.128 ns, fast hold
+0.100 ns); at the final stage five Farrow adder endpoints miss by up to
0.046 ns, the class that the retimed cubic sum takes. Sign-off's slack check
on this final layout passed at both periods:

.. code-block:: text

   caramel_rx_150: figures: period_ns=6.66 setup_slack_ns=0.1801 hold_slack_ns=0.11714
   caramel_rx:     figures: period_ns=8.33 setup_slack_ns=0.4833 hold_slack_ns=0.11714

``make sram-reads`` (``runs/r28/sram_reads_*.txt``) passes at the tree stage
and on the final database with its extraction, and fails on the bad case:

.. list-table::
   :header-rows: 1

   * - SRAM
     - read slack, tree stage
     - read slack, final
   * - 0 to 7
     - +0.113 to +0.227 ns (``1965840``)
     - +0.147 to +0.353 ns
   * - 0, clocked from its read registers' leaf (bad case)
     - -0.766 ns, FAIL
     -

``make tree-split STAGE=cts`` (``runs/r28/tree_cts_6.66.rst``) against the
plan's aims:

.. list-table::
   :header-rows: 1

   * - figure
     - plan's aim
     - release 2.0 at 6.66 ns (r24)
     - ``02379f7``
   * - insertion, slow, final
     - 2.55 ns (limit 2.7)
     - 2.730 ns
     - 2.555 ns
   * - skew, slow, final
     - 0.4 ns (limit 0.6)
     - 0.403 ns
     - 0.225 ns
   * - tree buffers
     - about 1,500
     - 2,419
     - 2,427
   * - fanout buffers
     - 1,201
     - 1,201
     - 1,199
   * - balancing buffers
     - about 300
     - 1,218
     - 1,228

The buffer count misses the aim. The tree builder still balances each of
the 199 branches to the deepest: 482 buffers drive a single load, and the
88 branches of 9 to 16 loads take 482 buffers (176 for fanout) over 381 leaf
nets, where the plan counted on the gate and two leaf buffers. Leaf clusters
of at most 120 um (2,966 buffers) or 400 um (2,394) did not change that, and
the option was dropped. The power that the balancing buffers cost is counted
in the grade's power run (run r29).
