Run r09: falling-edge release of the capture resets
====================================================

The placed database of r06 missed the project's 5% target before the clock
tree (-0.42 ns) with -0.625 ns. The path was the reset's recovery from
``u_rst_sync/u_release`` (rising edge) into the lane receivers' capture
flops, which capture on the falling edge and so had half a period. The
datapath reset net reaches several thousand flops, and timing-driven
placement strung 35 buffers on it::

   Startpoint: u_rst_sync/u_release (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_rx/u_lane[0]/capture[7]$_DFF_PN0_ (recovery check against rising-edge clock core_clk')
      0.15    0.89 ^ rebuffer3908/X (sg13g2_buf_2)
      ...
      0.16    4.33 ^ rebuffer4029/X (sg13g2_buf_16)
            -0.63   slack (VIOLATED)

Before choosing a fix we read the failing paths of r08, which had built the
reset nets as trees at placement instead of at the clock-tree stage. Its
placed figure improved to -0.331 ns, and at the final database the reset
paths into the capture flops had +1.39 ns or more. The final setup miss of
-0.493 ns lay elsewhere, on the register file's write crossing
(``u_regs/u_wr_sync/u_sync`` to ``u_regs/delay_q[3]``, -0.49 ns, and the
``wr_data`` to ``delay_q`` bound, -0.31 ns). Those paths carried 40 to 50
hold buffers each, added against the shift-mode hold between the SPI and
core trees, whose relative latency had moved with the new reset trees. The
move cured nothing at its cause, so it stays reverted.

The cause is the half period on a net of thousands of sinks. The fix is in
the RTL, an allowed change after the freeze with this report as its reason
(Caramel-RX plan, sections Resets and crossings and RTL freeze):

* ``reset_fall``: a release flop on each lane's inverted clock branch, input
  tied high, cleared with the datapath reset. It resets the lane's 16
  capture flops, and the frame lane's stage also the word aligner's nine
  enable-sampling flops. Their recovery now has a whole period.
* ``u_rx_rst_mux``: a kept test-mode mux that gives the nine release flops a
  reset net of their own, from the synchroniser and soft-reset gate.
* In test mode each stage is bypassed, so shifting resets nothing.

Layout from ``make finish`` at 8 threads on the changed RTL; timing from the
flow's extraction, each corner alone. The placed figure is at the slow
corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r08
     - r09
   * - placed worst setup slack, slow
     - -0.625 ns (reset recovery)
     - -0.331 ns
     - +0.457 ns (``out_data[23]`` output)
   * - placed recovery, release stages (half period)
     -
     -
     - +1.34 ns (from ``soft_rst_q``)
   * - buffers taken off the reset nets at the tree
     - 1,169
     - 1,064 (at placement)
     - 1,101
   * - final setup slack, slow / fast
     - +0.552 / +0.946 ns
     - -0.493 / +0.953 ns
     - +0.561 / +0.953 ns
   * - final hold slack, slow / fast
     - +0.386 / +0.128 ns
     - +0.378 / +0.124 ns
     - +0.354 / +0.117 ns
   * - final recovery, release stages / capture flops, slow
     -
     -
     - +1.99 / +6.02 ns
   * - final removal, release stages / capture flops, slow
     -
     -
     - +5.28 / +0.65 ns
   * - hold buffers against cell area
     - 2.33%
     - 3.83%
     - 2.69%
   * - insertion from ``CLK_OUT``, slow, and skew
     - 2.267 ns, 0.190 ns
     - 2.150 ns, 0.176 ns
     - 2.326 ns, 0.203 ns

The placed stage now meets the 5% target with positive slack. The tree stage
still takes the fanout buffers of placement off the rising-edge reset nets
and builds them again as trees; none of those nets is critical any more.
Hold buffers grew from 2.33% to 2.69% of cell area, within the project's
bound, and the insertion stays under the 2.7 ns limit.

Checks on this RTL and layout before commit: chip bench (sign-off ``design``
and ``bench``, 12 runs), receiver unit bench (three lane placements at 0.1 ns
of skew, 0 wrong words), four-state reset check (42,466 checks), equivalence
of the synthesized and placed netlists with the RTL (``make equiv``, exit 0),
and the scan shift through the four chains of the routed netlist. The
closing sign-off run of this RTL is r12.

A review of the changed plan by a reviewer with only the requirements and
the plan found no blocking fault in the scheme as built. It asked for the
source of the word aligner's falling-edge flops to be named (the frame
lane's stage), for the separate mux to be a kept cell fed ahead of any
buffering (it is), and for the one-cycle later first sample to be stated
(interface note, section Resets). Its point that the first tracking window
after a reset now counts one more cycle of zeros, which can delay
acquisition by a window where the first window's gap counts are near a tie,
is documented and not covered by a bench case.

Not checked in this run: the full sign-off (run r12), and the falling-edge
release flops' own stuck-at faults, which the test-mode bypass hides from
scan.
