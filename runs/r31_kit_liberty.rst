Run r31: sign-off on the kit's cell Liberty
===========================================

Run r30's hand-off showed the flat reports reading less setup slack than
sign-off on the same layout, the same SPEF and the same constraints: at
6.66 ns func, slow corner, +0.039 ns against +0.185 ns, and on one CIC
integrator endpoint (``u_demod/u_cic/integrator[1][1][1][21]``, from
``turn[0]``) +0.039 ns against +0.303 ns. The flow's own final report had
read -0.017 ns on the same class in run r29, which the README put down to
the flow's extraction. This run finds the cause and moves sign-off onto
the cell Liberty that the rest of the project reads.

Cause
-----

Sign-off's timing script for that corner (``build/signoff/<configuration>/
timing/func/slow_1p08V_125C/sta.tcl``) reads the cell library from the flow
platform's folder, ``$FLOW_HOME/platforms/ihp-sg13g2/lib``, whose files are
the kit's revision 0.1.3 (13 June 2025). Synthesis, every layout stage, the
project's own checks and the hand-off views read the kit's
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4
(4 November 2025). The two revisions differ in 80 of their 84 cells at
the slow corner, the flip-flops, buffers and most gates among them.

The test: the hand-off's timing session for func at the slow corner, run
again on r30's final database and sign-off's SPEF with the platform's
revision in place of the kit's, reads::

   func slow_1p08V_125C: setup WNS 0.185 TNS 0.000, hold WNS 0.357 TNS 0.000 ... (sign-off setup 0.185 hold 0.357)

that is, sign-off's figures to the picosecond. So the gap is the Liberty
revision alone, not the timers and not the extraction.

Fix
---

``signoff/caramel_rx_common.toml`` names the kit's cell Liberty for each
corner (``lib`` under each ``[[corner]]``, ``241c21b``), so that sign-off
judges the files that the design was built and repaired with. No design,
constraint or layout file changed.

Both grades' timing, power and drop checks were then run on r30's layout
(``signoff run ... --only timing,power,ir``, each in its own folder), and
all passed:

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz grade, revision 0.1.3 (r30)
     - 150 MHz grade, revision 0.1.4
     - 120 MHz grade, revision 0.1.3 (r30)
     - 120 MHz grade, revision 0.1.4
   * - setup, func, slow / typical / fast
     - +0.185 / +0.798 / +0.937 ns
     - +0.039 / +0.761 / +0.904 ns
     - +0.503 / +0.798 / +0.937 ns
     - +0.454 / +0.761 / +0.904 ns
   * - setup, shift, slow / typical / fast
     - +1.147 / +3.304 / +4.345 ns
     - +1.144 / +3.302 / +4.344 ns
     - +2.817 / +4.974 / +6.015 ns
     - +2.814 / +4.972 / +6.014 ns
   * - hold, func, slow / typical / fast
     - +0.357 / +0.201 / +0.116 ns
     - +0.351 / +0.196 / +0.111 ns
     - the same
     - the same
   * - ``power_mw``
     - 156.77 mW
     - 157.54 mW (pads 96.61, macros 15.70)
     - 131.45 mW
     - 132.10 mW (pads 79.16, macros 14.95)

The 150 MHz grade keeps 39 ps of setup slack at the slow corner, on the
CIC's integrator adders, after the 250 ps uncertainty and the 5% derates.
The slack moved by more than the record's tolerance (2% of the period,
0.133 ns), so both grades' slack and power figures were recorded again
(``signoff run signoff/<configuration>.toml --only timing,power --record``,
``fe94bd4``); every other recorded figure is run r29's.

What this run does not show
---------------------------

Only the timing, power and drop groups ran here. The full sign-off of both
grades with the kit's Liberty, with ``--release``, is run r32. Which
revision a later kit will ship, and whether the platform's copy will follow
it, is not known here; the configuration now names the files, so a change
of either is seen in the configuration's history.
