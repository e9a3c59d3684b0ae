Run r03: shift-mode timing
==========================

The routed layout of r02 met every functional check at every corner, but
sign-off's timing group failed in ``shift``. Two runs of the timing checks
(``--only slack,clocks,...``) on rebuilt layouts closed it.

Failures in r02
---------------

From ``build/signoff-timing/report.json`` of r02::

   output_setup/shift/slow_1p08V_125C   spi_miso       -7.68 ns
   setup/shift/fast_1p32V_m40C          scan_in[0] -> u_regs/spi_miso/SCD   -0.090 ns

* ``spi_miso`` is launched on the falling SPI clock edge, which is
  ``scan_clk`` in shift mode, and the shift budget expects every output at
  half the scan period. The pin has no use while the chains shift, so it is
  now held low while ``test_mode`` is high (one AND gate before its pad).
* Chain 0 started on the MISO flop, a falling-edge flop. The tester may
  change ``scan_in`` up to half a period after the rising edge, which a
  falling-edge first flop takes with only its clock insertion as margin.
  Each chain now starts with one rising-edge flop, followed by the
  falling-edge flops. The shift through a chain then takes one cycle less
  than its length, which the scan-shift bench and the chain check now expect.

The first rebuild then failed a single item of the clocks check::

   port_skew/shift/slow_1p08V_125C/scan_clk: 1.2241 ns (at most 1.2),
   u_regs/shift[0]$_DFFE_PN0P_/CLK at 1.321, mean 2.545

In shift mode the SPI flops run on ``scan_clk`` beside the core flops, and
the SPI tree is half as deep as the core tree. Two buffers at the SPI tree's
root moved the MOSI register to within 1.0 ns of the mean. SPI port timing
has tens of nanoseconds to spare for the extra 0.1 ns.

Results
-------

Sign-off timing checks at commit ``25478ab`` (``build/signoff-clocks`` and
``build/signoff-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - slack items passed
     - 31 of 36
     - 36 of 36
   * - clocks items passed
     - 13 of 13
     - 13 of 13
   * - setup slack, func, slow / typical / fast (ns)
     - 0.275 / 0.838 / 0.951
     - 0.536 / 0.803 / 0.928
   * - hold slack, func, slow / typical / fast (ns)
     - 0.376 / 0.214 / 0.126
     - 0.366 / 0.207 / 0.121
   * - setup slack, shift, slow (ns)
     - -7.682
     - 8.626
   * - port skew (ns)
     - 1.082
     - 1.017

The flow's own figures for the final stage: 46,755 cells, 859,496 um2 of
cell area (55.4% utilization), 0 overflow, 0 router violations, 0 antenna
nets, 2,902 hold buffers (2.71% of cell area), insertion from ``CLK_OUT``
2.100 to 2.252 ns with 0.152 ns skew at the slow corner.

Not run in r03: the decks (no GDS yet), power, IR drop and the rest of the
full sign-off.
