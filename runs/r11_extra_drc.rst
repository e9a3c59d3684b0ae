Run r11: the kit's extra DRC rules
==================================

A full sign-off run of over 10,000 cells leaves out the kit's extra DRC rules,
and on this die they had never completed (the first deck ran over an hour in
r05). ``make drc-extra`` runs sign-off's ``drc`` check alone on the final GDS,
from a copy of the configuration with ``extra_rules = true`` and
``patience = 8``, on six cores. Sign-off splits the extra rules into six
decks of one core each, beside its main decks (front end, back end, wells,
density).

First run, on the GDS of ``ea9105f`` (r09 database, r10 bond pads drawn in
the GDS). The main back-end deck found two markers of M1.e::

   M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 um
        and the parallel run is more than 1.0 um is 0.22 um
   edge-pair: (839.44,1096.7;932,1096.7)/(932,1096.9;839.348,1096.9)

They are one Metal1 wire, counted in two tiles, that the router ran 0.2 um
below SRAM 3, along the SRAM's wide edge Metal1 at y = 1096.9 um. The
router's spacing rules do not hold M1.e, and the SRAM's Metal1 obstruction
only keeps the minimum 0.18 um. A Metal1 blockage 0.3 um beyond each SRAM,
made at the floorplan (``1bce3e0``), keeps Metal1 wires 0.48 um away. The
run was stopped once the fix was in.

Second run, on the GDS of ``1bce3e0`` (still with the r10 bond pads), which
completed in 75.7 minutes:

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - time
     - markers
   * - main, front end, wells, density
     -
     -
     - 0
   * - main, back end
     - BEOL
     -
     - 0, besides the bond pads' Pad.fR (r10)
   * - extra 0
     - AFil, Act, Cnt, CntB, EXTB, GFil, LBE, Pad and more
     - 70 min
     - 11,808 Pad.kR (TopVia2 under the bond pads' passivation)
   * - extra 1
     - LU.a
     - 11 min
     - 0
   * - extra 2
     - LU.d
     - 20 min
     - 0
   * - extra 3
     - LU.d1
     - 18 min
     - 0
   * - extra 4
     - LU.c, LU.c1
     - 28 min
     - 0
   * - extra 5
     - Metal1 to TopMetal2 (c, c1, d, fill and slit rules)
     - 17 min
     - 929 M2Fil.a1, 218 M3Fil.a1

Pad.kR and Pad.fR belong to the bond pads, which were taken out of the GDS
(r10). M2Fil.a1 and M3Fil.a1 are the fill's own width rule, 1 um: the
opening that shapes the Metal2 and Metal3 fill pieces leaves small steps on
some, across which the width measured corner to corner is under 1 um::

   edge-pair: (1525.51,1691.846;1525.51,1692.355)|(1526.325,1692.934;1526.325,1692.425)

The fill script now keeps a piece only if it passes the same Euclidean width
check (``817e95b``). Our own check of the fill layers finds 929 and 218 narrow
places on the old GDS, as the deck did, and none on the new one; 461 Metal2
and 108 Metal3 pieces are dropped.

Third run, on the final GDS of ``817e95b`` (no bond pads, fill fixed), the
same GDS as release 1.0 (``9a414b8``: equal DEF, and equal cells, shape
counts and extents on every layer). It completed in 73.6 minutes::

   PASS  drc          3 of 3 items passed, 4410 s

.. list-table::
   :header-rows: 1

   * - deck
     - time
     - markers
   * - main: front end, back end, wells, density
     - in the main run
     - 0
   * - extra 0 (AFil, Act, Cnt, CntB, EXTB, GFil, LBE, Pad and more)
     - 68 min
     - 0
   * - extra 1 (LU.a)
     - 11 min
     - 0
   * - extra 2 (LU.d)
     - 21 min
     - 0
   * - extra 3 (LU.d1)
     - 18 min
     - 0
   * - extra 4 (LU.c, LU.c1)
     - 29 min
     - 0
   * - extra 5 (Metal1 to TopMetal2)
     - 14 min
     - 0

Every rule of the kit's main and extra decks passes on the final GDS.

Not checked by these decks: the inside of the kit's pads and SRAMs and the
receiver macro, which are black boxes to sign-off's DRC.
