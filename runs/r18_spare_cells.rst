Run r18: spare cells
====================

Release 1.0 has no spare cells, so a fix after tape-out would need every
mask. The placement stage now adds 53 sets of spare cells after global
placement (``flow/spares.tcl``), each of two inverters, a buffer, NAND2,
NOR2, AOI21, XOR2, MUX2 and a reset flop, with a tie pair. Inputs are tied
so that each gate's series stack is off, outputs are open, and the cells and
their tie nets are dont_touch, so that no repair removes or resizes them.
The flop has its data, clock and reset tied low, so it is outside the clock
tree and, being a plain flop added after stitching, outside the scan chains.
The mix, the rule and the figures are in the plan (Caramel-RX plan, section
Floorplan, Spare cells), and ``doc/spares.png`` shows the spread.

.. image:: ../doc/spares.png
   :width: 400

The sets stand on a checkerboard of about 180 um over the core, moved off
the macros and their halos, with four more where the channels beside the
west SRAMs and the receiver's halo were out of reach. The stage fails when a
set is incomplete or not tied as built, or when free core lies over 200 um
from a set::

   STAGE place: 53 spare sets, 49 of them on the grid
   STAGE place: spare cells 583 in 53 sets, area 7885 um2
   STAGE place: 53 spare sets whole and tied, free core within 191 um of a set's centre (worst at (1806, 1973)), cells within 18 um of their centre

That check was seen to fail on a set with a cell deleted, on an untied
input, and with the reach set to 150 um.

Two changes came with them. A spare flop has no clock, and the tree
stages' clock report read the clocks of every register clock pin and stopped
on it; it now skips a pin that no clock reaches. And with the word
aligner's fix (run r19) the placed estimate fell to -0.986 ns, on the
slot decode that fans out to all eight SRAMs through minimum-size
inverters, against the project's placed target of -0.42 ns. A setup repair
before legalisation now takes it to +0.406 ns.

.. list-table::
   :header-rows: 1

   * - figure (flow, slow corner)
     - bond pads and the aligner fix
     - with the spares
     - and the placement repair
   * - placed setup estimate
     - -0.986 ns
     - -0.986 ns
     - +0.406 ns
   * - final setup, slow / fast
     - +0.509 / +0.940 ns
     - +0.541 / +0.954 ns
     - +0.573 / +0.956 ns
   * - final hold, slow / fast
     - +0.370 / +0.121 ns
     - +0.370 / +0.122 ns
     - +0.380 / +0.125 ns
   * - hold buffers
     - 2.80%
     - not read
     - 2.65%
   * - cell area
     - 861,780 um2
     - not read
     - 867,978 um2

Sign-off's structure, equivalence, crossings and clock checks pass with the
spares in, and none of them needed an entry for them. The scan shift
simulation flushes all four chains of the routed netlist. The full sign-off
of this layout is run r19.

Not checked: that a later metal-only change can reach every spare input
through the routing left free above it.
