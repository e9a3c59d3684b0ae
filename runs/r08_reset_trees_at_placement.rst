Run r08: reset trees built at placement (reverted)
==================================================

The placed database of r06 misses the project's 5% target before the clock
tree with -0.625 ns, on the reset's recovery into the falling-edge capture
flops through a chain of 35 buffers that timing-driven placement strings on
the reset nets. The clock-tree stage already takes such chains off (1,169
buffers in r06) and builds each reset net again as a tree. r08 moved that
step from the clock-tree stage to the end of placement, ahead of
``repair_design``, and ran the flow to the final database (no sign-off run).

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r08
   * - buffers taken off the reset nets
     - 1,169 (clock-tree stage)
     - 1,064 (placement)
   * - placed worst setup slack, slow, ideal clocks
     - -0.625 ns
     - -0.331 ns
   * - final setup slack, slow / fast
     - +0.552 / +0.946 ns
     - -0.493 / +0.953 ns (TNS -1.896 ns)
   * - hold buffers against cell area
     - 2.33%
     - 3.83%

The placed figure improved but still missed 5% of the period (0.42 ns), and
the final database failed setup at the slow corner while the hold repair
nearly doubled. Its failing paths were not analysed further, as the change
was meant only to tidy the placed figure. The change was reverted, and the
flow rebuilt the r06 layout with the same figures. The placed-stage miss
stays listed in the README.
