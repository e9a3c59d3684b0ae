Run r37: release 4.0, repeated after the refill fix
===================================================

Release 4.0 is commit ``10b66a6``: release run r36's commit with the
window refill's fix for the two extra-DRC markers on the derivative's GDS
(run record r36, section The derivative's extra-DRC miss). The fix changes
only the derivative's fill. The release run is ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` on a clean clone of
``10b66a6`` in the project's workspace, with an empty build folder, at
eight router threads.

Release run
-----------

The chain started at 16:55:22 UTC and ended at 18:52:42 (1 h 57 min, 46
steps, none failed); ``make handoff`` followed and passed at 18:55:24
(``runs/r37/handoff_excerpt.txt``). Beside it, in the same clone
and on the release GDS files themselves, ran the derivative's early GDS
build (``make PRODUCT=deep gds``, 335 s, later taken up by the chain
unchanged), the kit's extra DRC rules and the strict antenna reading of
both products. The verdicts::

   SIGNOFF PASS caramel_rx_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS caramel_rx: 31 passed; not applicable: frozen, levels, faults
   signoff: base: 23 passed, 0 failed
   SIGNOFF PASS caramel_rx_deep_150: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS caramel_rx_deep: 31 passed; not applicable: frozen, levels, faults
   signoff: deep: 23 passed, 0 failed
   signoff: PASS, products base deep

Every ``record`` item passed (18 of 18 in each configuration), with the
figures of r36 to the last digit. Both final DEFs are r36's (base
``6c3c1be5...``, release 3.0's; derivative ``fb296e8f...``, run r35's) and
both layout pictures equal the committed ones. The GDS files have SHA-256
``1cc13246...`` (base) and ``9ce33d1b...`` (derivative). An excerpt of the
chain's log is in ``runs/r37/signoff_excerpt.txt``.

Extra checks on the release GDS files
-------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base product
     - derivative
   * - kit's extra DRC rules (``make drc-extra``)
     - PASS, 3 of 3 items, no marker outside the kit's cells, 41.4 min
     - PASS, 3 of 3 items, no marker outside the kit's cells, 41.3 min
   * - strict antenna reading, ratio 200 / 20 (``make antenna-strict``)
     - PASS: worst 199.7 metal, 1.40 via on other nets, 188.8 on SRAM
       inputs, none over; 14.7 min
     - PASS: worst 198.4 metal, 1.60 via on other nets, 178.8 on SRAM
       inputs, none over; 15.3 min

The bad cases of the project's checks in the chain failed as they should,
as in r36. CI (``.ci/run``, clean clone, empty home folder) passed 25 of
25 steps in 18 min 54 s on ``5267945``, which adds only records and
README text to ``10b66a6``.
