Run r04: supply feed at the pads
================================

The full sign-off run on the layout of r03 failed the grid check on all four
supply nets, and the IR check could not run::

   fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
   error drop/VDD: VDD has no block pin and no power.sources

Cause
-----

The supply nets had no port, so sign-off had no place to feed them. A
feed at the pads could not be given as sources either. The core ring sat
4 um outside the core, and pdngen joined it to the pad ring only by straps
on the west and east sides, which meet the buses that run through every pad
cell. The twelve core supply pads stand near the die corners, beyond the
core's sides, and none of them had a strap of its own. Their current reached
the grid through the pad cells' buses, which sign-off does not see.

Fix
---

* The ring now runs just inside the pad ring (20 um from the pads on the
  west and east, 8 um on the north and south), and the TopMetal1 straps and
  the TopMetal2 mesh reach out to it. The Metal1 rails end at the core.
* Each core supply pad has a 10 um strap from its core-side pin to its own
  ring, on TopMetal2 for ``vdd`` and TopMetal1 for ``vss``. The two VSS pads
  on the west side change to TopMetal2 before they cross the VDD ring. Every
  via lies outside the pads, and a strap moves along its pin where pdngen's
  own straps are in the way.
* ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` are ports of the chip, with one
  pin on each of their pads. The core supply pins lie where the straps meet
  the pads, and the I/O supply pins on the bond side, as for the signal
  pads. The GDS carries a label for each of the 20 pins.

We chose ports over ``power.sources``. Ports follow the pads when the pad
order changes, need no coordinates in the sign-off settings, and give LVS a
labelled pin on every supply pad. ``IOVDD`` and ``IOVSS`` have no wire
beyond the pad ring, so a source point could not be placed on them.

Results
-------

Sign-off ``grid``, ``power``, ``ir`` and ``lvs`` on the rebuilt layout. The
drop is at the workload's power (143.3 mW, of which 76.5 mW is pad power and
is left out)::

   PASS  grid         11 of 11 items passed
   pass drop/VDD 1.8086 % (at most 3), 21.7 mV at u_lvds_rx (1520.24, 674.88)
   pass drop/VSS 1.6275 % (at most 3), 19.5 mV at u_lvds_rx (1520.24, 662.88)
   pass top/caramel_rx compared 144170 instances, 46965 nets and 66 ports

The worst drop on either net is at the receiver macro's supply bars, which
are fed from the TopMetal2 mesh above them alone. The worst standard cells
lie just north of the macro, at 9.8 mV (VDD) and 8.3 mV (VSS), and the worst
SRAM pins at 8.8 mV and 7.0 mV.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - grid items passed
     - 7 of 11
     - 11 of 11
   * - chip ports
     - 62
     - 66
   * - IR drop VDD / VSS (%)
     - not run
     - 1.81 / 1.63
   * - IR drop VDD / VSS (mV)
     - not run
     - 21.7 / 19.5
   * - setup WNS slow / fast (ns)
     - 0.521 / 0.922
     - 0.518 / 0.921
   * - hold WNS slow / fast (ns)
     - 0.363 / 0.120
     - 0.362 / 0.119
   * - router violations
     - 0
     - 0
   * - cell area (um2)
     - 859,496
     - 859,603

Not checked
-----------

DRC has not finished on the new layout, whose ring and pad straps on the
top metals are new. The routing check on a copy of the same change found no
short, open or router marker. The other checks of the full sign-off did not
run again.
