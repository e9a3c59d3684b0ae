Run r07: bench checks for three surviving mutants
=================================================

``signoff run signoff/caramel_rx.toml -j 8 --only
lock,design,bench,coverage,mutants,gatesim`` at commit ``666dc29``, on the
netlists of r06 (the RTL and layout did not change). It took 7.2 minutes and
ended ``SIGNOFF PARTIAL`` with all six checks passed.

r06 left seven mutants alive. Three of them change what leaves the chip, and
the bench now catches them:

.. list-table::
   :header-rows: 1

   * - survivor in r06
     - what it changes
     - bench check that now fails on it
   * - 101, ``rtl/nco.sv:22``
     - ``NCO_MULT`` is taken in every slot, not once per instant
     - run ``workload``: three writes of ``NCO_MULT``, each a cycle later in
       the slot schedule, compared exactly with model copies that switch at
       each slot 0 the interface allows
   * - 12, ``rtl/rx_front.sv:43``
     - lane 5 acquires with a hysteresis of one window instead of none
     - run ``lane_tracking``: lane 5 steps two phases in turn, and the
       mutant samples across the edge
   * - 8, ``rtl/lane_rx.sv:109``
     - a stuck bit in the compare of gap 2 against gap 3 on lane 1
     - run ``lane_tracking``: 8 and 10 transitions in gaps 2 and 3 every
       window, so the mutant picks phase 0 instead of 1

The first attempt added ``lane_tracking`` as a thirteenth run, and the
``design`` check failed on it::

   fail bench/runs: 13 runs (at most 12)

The decimation-phase checks therefore became the second part of the
``coherence`` run.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - mutants caught, all
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - mutants caught, control
     - 17 of 20 (85.0%)
     - 18 of 20 (90.0%)
   * - bench items, gate-level items
     - 17, 24
     - 17, 24
   * - coverage, lines and branches
     - 98.9%, 98.6%
     - 98.9%, 98.4%
   * - bench simulation time
     - 38.2 s
     - about 36 s in a bench-only run

Four mutants stay alive, none of them visible at the ports:

* 3: the clock of channel 6 runs on after its channel is off. Acquisition
  restarts from the enable seen on the falling edge either way, so only the
  power differs.
* 4: the NCO marks its phase valid in the first cycle after its reset. The
  only instant this changes is mixed with a zero sample, because the skew
  buffers give zeros until their lanes have acquired.
* 92: the SRAM read register also loads during a write. The datapath and SPI
  take that register only after a read slot, before the next write.
* 98: the SRAM address copy for an SPI access loads on the opposite
  condition. An SPI frame lasts 1.6 us, so no new address can arrive while
  an access is pending.
