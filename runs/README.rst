Runs
====

Each run has a record in this folder. Timing is at the slow and the fast
corner, each timed alone on extracted wires. Hold counts both modes from r02
on.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS slow / fast (ns)
     - setup TNS (ns)
     - hold WNS slow / fast (ns)
     - overflow
     - router violations / kit DRC markers
     - cell area (um2)
     - commit
   * - r01
     - synthesis
     -
     -
     -
     -
     -
     -
     - ``a4f834c``
   * - r02
     - final
     - 0.049 / 0.960
     - 0
     - 0.369 / 0.122
     - 0
     - 0 / not run
     - 859,340
     - ``862e21a``
   * - r03
     - final
     - 0.536 / 0.928
     - 0
     - 0.366 / 0.121
     - 0
     - 0 / not run
     - 859,496
     - ``25478ab``
   * - r04
     - final
     - 0.518 / 0.921
     - 0
     - 0.362 / 0.119
     - 0
     - 0 / not run
     - 859,603
     - ``2372239``
   * - r05 (full sign-off)
     - final, GDS
     - 0.533 / 0.927
     - 0
     - 0.364 / 0.121
     - 0
     - 0 / 4 density windows
     - 859,603
     - ``fc2ba4a``
   * - r06 (full sign-off)
     - final, GDS
     - 0.493 / 0.933
     - 0
     - 0.386 / 0.128
     - 0
     - 0 / 0
     - 857,429
     - ``b2ddcb9``
   * - r08 (reverted)
     - final
     - -0.493 / 0.953
     - -1.896
     - 0.378 / 0.124
     - 0
     - 0 / not run
     - 870,393
     - change to ``flow/place.tcl`` on ``cad2753``, reverted

``signoff.csv`` holds the main figures of r06. It is written by
``signoff run signoff/caramel_rx.toml --record``, and later full runs are
compared with it.

r07 changed the bench alone and ran the function checks on the netlists of
r06, so it has no row of its own in the table above.
