Run r27: the func scenes keep their constraints
===============================================

Run r24 found that the flow read the func constraints into the timer's
default mode, and that naming the shift mode after the tree took that mode's
place. From the tree on, the flow repaired and reported shift's constraints
alone. Commit ``8ea28e7`` reads the func constraints as a mode of their own
(``read_sdc -mode func``). This run judges that one line on release 2.0's RTL
at both periods, at placement, the tree and global route, as the Caramel-RX
plan's section 150 MHz grade, Order of work, asks.

The runs
--------

Two clean builds of ``8ea28e7`` (release 2.0's RTL, flow and settings with the
fix), each in its own folder, through global route:

* 6.66 ns: ``make CORE_PERIOD_NS=6.66 build/caramel_rx/groute/caramel_rx.odb``
  at eight router threads, 59 s;
* 8.33 ns: ``make PNR_THREADS=4 build/caramel_rx/groute/caramel_rx.odb``.

Each stage was then timed by ``make stage-paths STAGE=<stage>`` (a session
for each mode and corner; placement with ideal clocks). The tables are in
``runs/r27/``. The figures without the fix are run r24's, at eight threads:
its trial at 6.66 ns and release 2.0's own databases at 8.33 ns.

Func, slow corner, setup
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - 6.66 ns, r24 (no fix)
     - 6.66 ns, with the fix
     - 8.33 ns, release 2.0 (no fix)
     - 8.33 ns, with the fix
   * - placement
     - -0.711 ns, 394 failing
     - -0.711 ns, 394 failing
     - +0.401 ns
     - +0.401 ns
   * - tree
     - -4.468 ns, 333 failing
     - -0.599 ns, 225 failing
     - +0.216 ns
     - +0.216 ns
   * - global route
     - -3.660 ns, 322 failing
     - -0.615 ns, 233 failing
     - +0.560 ns
     - +0.555 ns

Placement is the same with and without the fix, since the shift mode is
added only after the tree. Hold at the fast corner stays at the flow's
0.1 ns margin in both runs (+0.100 and +0.096 ns at 6.66 ns; +0.100 and
+0.099 ns at 8.33 ns). Shift mode meets setup and hold at every stage from
the tree on at both periods.

At 6.66 ns the fix removes the classes that shift's repair made: the SPI
crossings and scan inputs that r24 saw at -4.2 and -3.3 ns are at -0.057
and -0.064 ns at global route. What is left is the SRAM read (224
endpoints, -0.615 ns) and two Farrow adders (-0.227 ns), the classes the
plan gives to the SRAM clock and to retiming. Insertion at global route is
2.698 ns against the 2.7 ns limit.

At 8.33 ns the stage figures move by 5 ps at most. Hold buffers at global
route number 1,610 (1.58% of cell area), against 3,261 at 6.66 ns; r24
counted 2,937 on release 2.0's final database and 2,733 on the final
database with the fix.

What this run does not show
---------------------------

Neither build went past global route, and no sign-off check ran on them.
The 8.33 ns build used four router threads, r24's release 2.0 databases
eight, so their placements are not the same placement. r24 timed the fix's
final databases with sign-off's slack check: -0.592 ns at 6.66 ns and
+0.648 ns at 8.33 ns.
