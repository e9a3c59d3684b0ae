Run r12: stricter antenna reading
=================================

The kit's antenna deck counts a driver's diode on a net even where only a
higher metal joins the driver to the gate, so a gate can be charged on the
lower layers before any diode protects it. Sign-off does not see the
antennas that the flow places beside the receiver macro, and the deck passes
most of them. ``make antenna-strict`` reads the final GDS with a copy of the
kit's deck, made at run time, in which a diode counts only from the layer
that joins it. The copy also reports every gate from a metal ratio of 50 up,
so that the worst ratios show and not only the markers over the limit.
``tests/antenna_nets.py`` then sorts the markers by the pad, cell or macro
under them.

We ran it twice. The first GDS (commit ``ea9105f``) was that of the r09
database with the bond pads of r10. The second is the GDS of commit
``1bce3e0``, after the Metal1 blockage round the SRAMs (run r11) changed the
routing; its figures stand below. It ran in 29.8 minutes on two threads and
gave 7,999 markers. The final GDS (``817e95b``) has the same database and
routing, without the bond pads (r10) and with a few hundred fill pieces
fewer (r11). Fill is on no net and the bond pads touched only the pad nets,
so the ratios below hold for it; the reading was not repeated on it.

.. list-table::
   :header-rows: 1

   * - nets
     - markers from 50 up
     - worst metal ratio (limit 200)
     - worst via ratio (limit 20)
     - first GDS, worst metal ratio
   * - into the SRAMs (gates inside the SRAM outline, on nets from outside)
     - 346
     - 133.2
     - 0.90
     - 180.1
   * - into the receiver's 20 ``CFG`` inputs (gates of the 90 cells on them)
     - 8
     - 50.9
     - 0.60
     - 50.1
   * - all other nets
     - 7,571
     - 199.6
     - 1.20
     - 199.6
   * - inside the SRAM (the kit's own nets)
     - 12
     - 122.0
     - 0.64
     - 122.0

No gate is over the kit's limit. The receiver macro has no transistors drawn,
so its ``CFG`` nets are judged by the standard-cell gates on them alone; the
macro's own gate area (0.2 um2 a pin in our view) would only lower the ratio.
The worst gate of the whole chip, at 199.6, is an input of
``u_regs/_2118_`` (``sg13g2_a22oi_1``) just below SRAM 6, on a register-file
net of up to nine pins; it is under the limit and was left as routed. A copy
of the markers with one planted at 250 on a configuration net fails::

   antenna-nets: FAIL, 1 markers over the limit on receiver configuration nets

Not checked: the ratios inside the kit's pads, and the receiver macro's real
gate area, which the analog team has not stated.
