Run r01: trial synthesis and the CIC order
==========================================

Commit ``a4f834c`` with the constraints of that day, synthesized by
``make synth`` at the slow corner and 8.33 ns, once for each CIC order. The
order is the chip's sizing parameter (Caramel-RX plan, section CIC order).
Counts are logic cells per unit from ``flow/unit_cells.py``, without pads and
macros (82 pads, eight SRAMs and the receiver macro in every run).

.. list-table::
   :header-rows: 1

   * - unit
     - estimate
     - N = 3
     - N = 4
     - N = 5
   * - lane receiver
     - 7,000
     - 8,533
     - 8,622
     - 8,549
   * - skew buffers
     - 2,000
     - 3,127
     - 3,138
     - 3,114
   * - demodulator
     - 11,000
     - 11,720
     - 14,576
     - 17,819
   * - resampler
     - 7,000
     - 10,350
     - 10,329
     - 10,534
   * - framer and registers
     - 4,000
     - 2,787
     - 2,784
     - 2,780
   * - slot counter and top
     -
     - 335
     - 361
     - 354
   * - total
     - 31,000
     - 36,852
     - 39,810
     - 43,150

Order 3 comes nearest 31,000 and is now the chip's order.

Every unit but the framer and registers lies over its estimate. The lane
receiver carries four transition counters of 14 bits a lane, the word
aligner's extraction muxes and a two-entry buffer a lane. Each skew buffer
keeps its read-data register, written count and access path beside the SRAM.
The demodulator's state is close to its minimum of 16 streams of
``2N - 1`` words of ``14 + 3N`` bits. The resampler holds 1,024 history flops
and three full 18x16 multipliers.

Earlier in the day the Farrow filter alone was 12,700 cells, with five
history samples a stream, a hold mux on every history flop and a 16-way tap
mux. Clock-gated history, four samples and a staged load brought it to about
7,600 (resampler 16,250 to 10,400 at ``N = 4``). That trial was made from a
synthesis script in a scratch folder, so its figures are not in the table.

Not checked in this run: timing (the worst path at synthesis was an SPI
reset-recovery path, since corrected in the constraints), scan and layout.
