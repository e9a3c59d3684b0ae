Run r24: 150 MHz trial layout
=============================

The 150 MHz grade of Caramel-RX takes 50 MS/s ADCs, so ``core_clk`` runs
at 6.66 ns and ``out_clk`` at 13.32 ns. The frame clock stays at 96 core
cycles, SPI at 50 ns and scan at 40 ns, and every other target is the
120 MHz grade's. This run lays release 2.0's frozen RTL (``e5f78ee``) out
at 6.66 ns, times each stage in each mode and corner alone, and sorts what
fails by unit and class, as input for the plan. Release 2.0's own layout at
8.33 ns is timed with the same scripts beside it. Nothing here is signed
off.

What was run
------------

.. list-table::
   :header-rows: 1

   * - databases
     - commit
     - command
   * - trial at 6.66 ns, synthesis to global route
     - ``374eff1``
     - ``make CORE_PERIOD_NS=6.66 build/caramel_rx/groute/caramel_rx.odb``
       (8 router threads)
   * - trial at 6.66 ns, detailed route to final
     - ``374eff1``
     - ``make CORE_PERIOD_NS=6.66 finish``, on the same build folder
   * - release 2.0 at 8.33 ns
     - ``9c63320``
     - ``make signoff SIGNOFF_FLAGS=--release`` (run r23), whose layout
       ``make finish`` builds
   * - release 1.2 at 8.33 ns
     - ``afaf85c`` (``997e082`` differs in records only)
     - ``make gds PNR_THREADS=4`` (run r22)

The trial took 45 s from floorplan to global route and 25 s from detailed
route to the final database. Every stage converged, with no overflow and no
router violation. Synthesis for 6.66 ns gave 37,586 cells (release 2.0:
37,025), so the core grew to 1613.6 um a side at 52%, and the final cell
area is 901,788 um2 in 51,056 cells.

The figures below come from two new targets at ``bc2e7ff``, which read a
build folder and never build it. ``make stage-paths STAGE=place|cts|groute|final``
times one stage's database in four sessions (func and shift, slow and fast)
with 4 threads, placement with ideal clocks and the later stages with
propagated clocks, on the stage's own parasitics. It lists every setup
endpoint within 1.67 ns of failing (the step from 8.33 to 6.66 ns) and
groups them. ``make tree-split STAGE=cts`` counts the core tree's buffers.
Both honour ``CORE_PERIOD_NS`` and ``BUILD``. The generated tables are in
``runs/r24/``, each headed by the command and commit that made it.

Timing by stage
---------------

Setup at the slow corner, func mode:

.. list-table::
   :header-rows: 1

   * - stage
     - release 2.0, 8.33 ns: WNS
     - trial, 6.66 ns: WNS, TNS
     - failing endpoints
     - shift mode at 6.66 ns
   * - placement, ideal clocks
     - +0.401 ns
     - -0.711 ns, -172.133 ns
     - 394
     - -0.027 ns, 1 endpoint (``pll_lock``)
   * - clock tree
     - +0.216 ns
     - -4.468 ns, -265.792 ns
     - 333
     - +0.184 ns
   * - global route
     - +0.560 ns
     - -3.660 ns, -235.629 ns
     - 322
     - +0.813 ns
   * - final, extracted
     - +0.622 ns
     - -4.218 ns, -266.062 ns
     - 334
     - +0.684 ns

Release 2.0's final figure reads 11 ps under sign-off's +0.633 ns. The
placed trial also misses the plan's bound for placement, 5% of the period
(-0.333 ns at 6.66 ns).

Hold at the fast corner, the tree and the hold buffers:

.. list-table::
   :header-rows: 1

   * - stage
     - hold WNS, fast (func)
     - insertion, slow
     - skew, slow
     - hold buffers
   * - clock tree
     - +0.100 ns, 0 failing
     - 2.699 ns
     - 0.218 ns
     - 2,717 (2.73%)
   * - global route
     - +0.097 ns, 0 failing
     - 2.716 ns
     - 0.361 ns
     - 3,250 (3.12%)
   * - final
     - +0.114 ns, 0 failing
     - 2.730 ns
     - 0.403 ns
     - 4,305 (3.95%)
   * - release 2.0 final, 8.33 ns
     - +0.115 ns
     - 2.544 ns
     - 0.305 ns
     - 2,937 (2.64%)

Insertion is measured as ``make clock-check`` measures it, and it exceeds
the 2.7 ns limit by 16 ps at global route and 30 ps at the final stage.
Skew and hold buffers stay inside their limits. Shift mode meets setup and
hold from the tree on.

The flow's own stage summaries do not show these failures. After the shift
scenes are added, the func scene names time the shift constraints: the
clock tree stage prints ``slow: setup WNS 0.184 ns``, which is shift's
figure, where func reads -4.468 ns on the same database, and the eco stage
prints ``before_eco, slow: setup WNS 0.684 ns`` on the database that
detailed route reports at -4.218 ns. The hold repairs at the tree, global
route and eco stages therefore work without func's bounds in view.

Paths by unit and class
-----------------------

A path's unit is the top-level instance of its endpoint (of its startpoint
where the endpoint is a port other than the bus, SPI, ``frame_clk``,
``pll_lock`` or ``rst_n``). Its class is the first rule in this order that
matches.

.. list-table::
   :header-rows: 1

   * - class
     - rule
   * - reset recovery
     - a recovery check
   * - SPI crossing
     - launched or captured by ``spi_sclk``
   * - scan input
     - starts at a ``scan_in`` port
   * - output bus
     - ends at ``out_data``, ``out_strobe`` or ``out_clk``
   * - receiver capture
     - starts at the receiver macro, or at or into a falling-edge flop
   * - SRAM read
     - starts at an SRAM
   * - multiplier
     - ends at a register that the RTL loads from a product (the mixer's
       ``mixed``, the NCO's ``phase``, the Farrow's ``cubic_p``, ``c1_h``,
       ``h2``, ``h1`` and ``y``, the DPLL's ``scaled``)
   * - adder or accumulator
     - at least four XOR, XNOR or AND-OR carry cells on the path
   * - control
     - the rest

Depth counts the cells between the launching and the capturing pin,
buffers and hold buffers included. The cell and wire shares split the data
path's delay as the timer does, with each net's pin-to-pin delay as wire.
The load that a wire puts on its driver counts in the cell, so the tables
also give the wire's share of the capacitance that the path drives (wire
load). Skew is the capture clock's latency less the launch clock's, with
the reconvergence credit.

The 30 worst endpoints are one class at a time. After placement they are
all SRAM reads (-0.711 to -0.661 ns), after the tree all SPI crossings
(-4.468 to -1.658 ns), and at global route and final 26 SPI crossings and
4 scan inputs. The failing endpoints of each stage, by class:

.. list-table::
   :header-rows: 1

   * - class (unit)
     - placement
     - tree
     - global route
     - final
     - at final: depth, hold buffers, cell / wire / wire load, skew
   * - SPI crossing (SPI and registers)
     - passes
     - -4.468 ns, 103
     - -3.660 ns, 90
     - -4.218 ns, 92
     - 31 to 77, up to 69, 100 / 0 / 56%, none (the bound ignores latency)
   * - scan input (skew buffers, CIC)
     - passes
     - -0.677 ns, 4
     - -3.292 ns, 4
     - -3.341 ns, 4
     - 66 to 70, up to 69, 100 / 0 / 30%, none
   * - SRAM read (skew buffers)
     - -0.711 ns, 224
     - -0.600 ns, 224
     - -0.614 ns, 224
     - -0.616 ns, 224
     - 0 to 2, 0, 100 / 0 / 43%, +0.045 ns
   * - adder or accumulator (CIC, Farrow)
     - -0.236 ns, 16
     - +0.061 ns
     - -0.145 ns, 4
     - -0.712 ns, 12
     - 26 to 32, 0, 100 / 0 / 50%, -0.043 to -0.084 ns
   * - multiplier (mixer)
     - -0.153 ns, 2
     - +0.083 ns
     - +0.120 ns
     - -0.040 ns, 1
     - 32, 0, 100 / 0 / 35%, -0.047 ns
   * - control
     - -0.027 ns, 1 (DPLL)
     - -0.162 ns, 2 (registers)
     - +0.210 ns
     - -0.071 ns, 1 (lane receivers)
     - 35, 0, 100 / 0 / 44%, -0.114 ns
   * - receiver capture (lane receivers)
     - -0.280 ns, 144
     - over +1.67 ns
     - over +1.67 ns
     - over +1.67 ns
     -
   * - reset recovery (framer, Farrow)
     - -0.097 ns, 7
     - +0.347 ns
     - +0.796 ns
     - +0.674 ns
     -
   * - output bus (framer)
     - +0.436 ns
     - +0.191 ns
     - +0.559 ns
     - +0.569 ns
     -

A typical line of the tables (``runs/r24/paths_final_6.66.rst``, failing
endpoints by unit and class)::

   CIC, adder or accumulator: 6 endpoints, worst -0.712 ns, TNS -2.450 ns, depth 28 to 32 (31), 0 hold buffers,
   cell 100%, wire 0%, wire load 52%, worst u_demod/u_cic/history_term[22], skew -0.043 ns

Release 2.0 at 8.33 ns
----------------------

Release 2.0's own worst paths, on its final database with extracted wires,
by unit and class (``runs/r24/paths_release_2_0_final_8.33.rst``). On its
tree database the output bus (+0.216 ns) and the SRAM reads (+0.835 ns)
lead as well.

.. list-table::
   :header-rows: 1

   * - unit, class
     - endpoints within 1.67 ns
     - worst slack
     - depth
     - worst endpoint
   * - framer, output bus
     - 25
     - +0.622 ns
     - 1 to 3
     - ``out_data[21]``
   * - skew buffers, SRAM read
     - 224
     - +0.882 ns
     - 0 to 3
     - ``u_skew[4]/y[2]``
   * - Farrow, adder or accumulator
     - 16
     - +0.930 ns
     - 25 to 36
     - ``u_resamp/u_farrow/cubic_s[17]``
   * - mixer, multiplier
     - 27
     - +0.995 ns
     - 28 to 36
     - ``u_demod/u_mixer/mixed[13]``
   * - CIC, adder or accumulator
     - 318
     - +1.049 ns
     - 27 to 46
     - ``u_demod/u_cic/integrator[2][3][1][22]``
   * - Farrow, multiplier
     - 53
     - +1.069 ns
     - 26 to 34
     - ``u_resamp/u_farrow/h2[17]``
   * - skew buffers, control (SRAM data in)
     - 87
     - +1.107 ns
     - 8 to 17, 7 hold buffers
     - ``u_skew[7]/u_sram/u_macro``
   * - SPI and registers, SPI crossing
     - 5
     - +1.340 ns
     - 45, 39 hold buffers
     - ``u_regs/g_delay[4].value[2]``

The output bus leads, but it is judged against ``out_clk`` on the same
edge and does not move with the period (+0.569 ns at 6.66 ns). On this
layout every other endpoint within 1.67 ns would miss 6.66 ns by the cut in
period alone.
Synthesis for 6.66 ns recovered most of the datapath. The median depth of
the adder endpoints within 1.67 ns went from 36 cells to 22, and that of
the multipliers from 32 to 27.

Clock tree
----------

We count each tree buffer in the branch of the nearest gate, capture
inverter or mux above it. A branch with N loads (registers, latches, SRAMs,
and the gates and inverters below it) needs ceil(N/8) leaf buffers, then
ceil of that over eight at the next level, until its root drives eight or
fewer. Those are the fanout buffers, and the rest of the branch's buffers
are balancing buffers.

.. list-table::
   :header-rows: 1

   * - tree database
     - release 1.2
     - release 2.0
     - trial, 6.66 ns
   * - registers, latches and SRAMs on the tree
     - 7,923
     - 7,774
     - 7,774
   * - clock gates, unit and local
     - 12 and 2
     - 12 and 176
     - 12 and 176
   * - branches (gated nets, capture inverters, mux, root)
     - 25
     - 199
     - 199
   * - leaf nets, loads a leaf
     - 1,146, 6.93
     - 2,112, 3.77
     - 1,762, 4.52
   * - tree buffers
     - 1,447
     - 2,948
     - 2,419
   * - fanout buffers
     - 1,149
     - 1,201
     - 1,201
   * - balancing buffers
     - 298
     - 1,747
     - 1,218
   * - of them leaf buffers over the fanout need
     - 140
     - 1,011
     - 661
   * - buffers with a single load
     - 104
     - 675
     - 489

The counts equal the final databases' (1,447 and 2,948, as ``make
clock-check`` reads them). The fanout need hardly moved, and the doubling
is all balancing. Release 2.0's 176 local gates cut the registers into 199
branches where release 1.2 had 25, and 171 of them hold 9 to 64 loads. The
tree builder reports one clock net, ``Clock net "_0996_" has 7774 sinks``
with ``Leaf buffers 2112`` (release 1.2: 7,923 sinks, 1,146 leaf buffers),
but it builds each gated net as a tree of its own. It clusters that net's
loads alone into leaves of at most eight by location, so no leaf buffer
serves two gates. It then delays each shallow branch to the
latency of the deepest ones, through levels and single-load buffers. The
88 branches of 9 to 16 loads took 567 buffers in release 2.0, where 176
would drive them: 390 leaf nets of 2.9 loads, and 155 single-load buffers.
The trial has the same branches, with fuller leaves (469 buffers for those
88). Branch tables are in ``runs/r24/tree_*.rst``.

Cause and fix by class
----------------------

* SPI crossing. 90 to 103 endpoints miss by up to 4.47 ns. They run from
  the SPI side's write data and address into the core's registers: all 72
  delay bits, the access requests, loop gains, NCO multiple, CIC shift,
  scratch, SRAM address and three gate enables. The path is bounded to one
  core period and runs through up to 77 cells, 69 of them hold buffers,
  where release 2.0's worst has 45 cells with 39 hold buffers and keeps
  +1.34 ns. The buffers come from shift mode's hold repair, which sees
  neither this bound nor func's setup (section Timing by stage). They sit
  on segments shared with other endpoints, so ``g_delay[3].value[2]`` keeps
  +1.36 ns of shift hold slack at the fast corner on the tree's database.
  Cell-dominated, with the wire taking 56% of the load. The fix lies in the
  flow and the tree: hold repair that keeps func's bounds in view, and an
  SPI tree whose latency in shift matches the core tree's (useful skew), so
  that less padding is needed.
* Scan input. The four chain heads (``u_skew[0]/y[0]``, ``u_skew[2]/y[2]``,
  ``u_skew[4]/y[10]`` and a CIC integrator bit) miss by up to 3.34 ns. The
  pad path to the scan input is bounded to one core period in func and
  padded with up to 69 hold buffers for the tester's hold window in shift.
  Same cause and fix as the SPI crossing, or a func bound that does not
  follow the core period.
* SRAM read. All 224 read-data endpoints miss by 0.60 to 0.71 ns at every
  stage, through 0 to 2 cells. The SRAM's clock-to-output is 6.61 ns at the
  slow corner, and with 0.32 ns of setup and 0.25 ns of uncertainty the read
  needs 7.3 ns. Skew is neutral (+0.045 ns). Cell-dominated, a property of
  the macro. Fix: a multicycle SRAM read. Useful skew alone cannot do it,
  since the SRAMs' address and data-in paths keep only +0.29 ns.
* Adder or accumulator. The CIC's history sum (``history_term``) and the
  Farrow's first stage (``cubic_s``) miss by 0.71 and 0.43 ns at the final
  stage, 12 endpoints, through 26 to 32 cells. Extraction added 0.78 ns to
  the CIC path over the tree's estimate (5.96 to 6.74 ns), and the flow
  repairs no setup after global route. Cell-dominated, with the wire taking
  about half the load. Fix: a pipeline stage or retiming in both sums.
* Multiplier. The mixer misses by 0.04 ns at the final stage (one
  endpoint, 32 cells) and by 0.15 ns at placement. It is marginal, with the
  Farrow and DPLL products at +0.07 to +0.18 ns. Fix: retiming, or a
  pipeline stage if the adders' fix leaves it short.
* Control. One lane receiver's phase choice (``candidate``, 35 cells)
  misses by 0.07 ns at the final stage. The two register-file endpoints at
  the tree (-0.16 ns) carry 23 hold buffers and pass from global route on.
  Fix: retiming of the choice.
* Receiver capture and reset recovery fail only at placement, with ideal
  clocks, and pass once the tree is built. The output bus passes at every
  stage.

Sign-off's timer and the wider table
------------------------------------

Sign-off's slack check ran on the trial's final DEF with the constraints at
6.66 ns (``CORE_PERIOD_NS=6.66 signoff run signoff/caramel_rx.toml --only
slack -j 4``, at ``84a9014``). Its extraction and timer agree with the
flow's to within 0.17 ns::

   setup/func/slow_1p08V_125C fail -4.053 ns (at least 0), u_regs/wr_data[1]$_DFFE_PN0P_/Q to u_regs/g_delay[5].value[3]$_DFF_PN0_/D; 324 of 15784 endpoints miss, by 247.5 ns in all
   setup/func/typ_1p20V_25C pass 0.095533 ns (at least 0), u_regs/wr_data[1]$_DFFE_PN0P_/Q to u_regs/g_delay[5].value[3]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C pass 0.11807 ns (at least 0), u_demod/u_cic/line[13][15]$_DFF_PN0_/Q to scan_lockup_3_269/D
   recovery/func/slow_1p08V_125C pass 0.80468 ns (at least 0), u_rst_sync/u_release/Q to u_rx/u_capture_rst[5]/u_release/RESET_B
   output_setup/func/slow_1p08V_125C pass 0.57235 ns (at least 0), u_resamp/u_framer/bus_data[21]$_DFFE_PN0P_/Q to out_data[21]
   output_setup/shift/slow_1p08V_125C pass 0.71873 ns (at least 0), u_resamp/u_dpll/lock$_DFFE_PN0P_/Q to pll_lock
   setup/shift/slow_1p08V_125C pass 4.3108 ns (at least 0), frame_clk to u_resamp/u_dpll/u_sync/u_meta/D

Every other check of that run was left out, and its verdict was FAIL on
slack alone. The same final database timed with every endpoint under
3.5 ns listed (``runs/r24/paths_final_6.66_wide.rst``) gives the classes
that pass, with their margins at 6.66 ns: receiver capture +2.852 ns
(144 endpoints), reset recovery +0.674 ns and the output bus +0.569 ns.

The flow fix, tried
------------------

The flow's func scenes lose their constraints because the flow reads the
func constraints into the timer's default mode, and the first mode named
afterwards (``shift``) takes the default mode's place and drops what it
held. With both modes loaded at the tree stage, the func scenes read
-4.468 ns before the shift constraints are read and +0.184 ns after. Named
as a mode of its own, func keeps its constraints: the same session reads
-4.468 ns before and after. The change is one line of ``flow/common.tcl``::

   -    read_sdc $::env(FUNC_SDC)
   +    read_sdc -mode func $::env(FUNC_SDC)

We built both periods from ``200bcf1`` with this line changed, in build
folders of their own, and timed them as above (``make stage-paths
STAGE=final``, tables ``runs/r24/paths_final_6.66_flow_fix.rst`` and
``paths_final_8.33_flow_fix.rst``, which their headers mark as made with
local changes) and with sign-off's slack check. It is not on main, whose
flow still builds release 2.0's layout.

.. list-table::
   :header-rows: 1

   * - final layout
     - sign-off setup, slow
     - sign-off hold, fast
     - hold buffers
     - insertion, skew (slow)
   * - release 2.0, 8.33 ns (r23)
     - +0.633 ns
     - +0.117 ns
     - 2,937 (2.64%)
     - 2.544, 0.305 ns
   * - flow fix, 8.33 ns
     - +0.648 ns
     - +0.117 ns
     - 2,733 (2.49%)
     - 2.529, 0.275 ns
   * - trial, 6.66 ns
     - -4.053 ns
     - +0.118 ns
     - 4,305 (3.95%)
     - 2.730, 0.403 ns
   * - flow fix, 6.66 ns
     - -0.592 ns
     - +0.118 ns
     - 4,384 (3.69%)
     - 2.711, 0.380 ns

At 6.66 ns with the fix, the failing endpoints by class (flow timing, slow
corner, final):

.. list-table::
   :header-rows: 1

   * - class
     - trial
     - flow fix
     - hold buffers on the worst path, flow fix
   * - SRAM read
     - -0.616 ns, 224
     - -0.611 ns, 224
     - 0
   * - SPI crossing
     - -4.218 ns, 92
     - -0.356 ns, 10
     - 43
   * - adder or accumulator
     - -0.712 ns, 12
     - -0.349 ns, 14 (CIC and Farrow)
     - 0
   * - multiplier
     - -0.040 ns, 1
     - -0.200 ns, 5
     - 0
   * - scan input
     - -3.341 ns, 4
     - -0.189 ns, 3
     - 43
   * - control
     - -0.071 ns, 1
     - -0.038 ns, 1
     - 20

The fix removes most of the padding, and the flow's later setup repair now
works on func: the adders gain 0.36 ns. It leaves 43 hold buffers on the
SPI crossings and scan inputs, because shift mode still needs them for
hold, so those two classes also need the SPI tree's latency in shift
matched to the core tree's, and the scan inputs a func bound of their own.
The SRAM reads do not move. At 8.33 ns the fix changes release 2.0's
layout but not its margins.

Not run or not checked
----------------------

* No whole sign-off run, GDS, DRC, LVS, power run or hand-off at 6.66 ns
  (sign-off's slack check alone ran), and no testbench run at the 150 MHz
  grade's clocks. The receiver's views are
  our own assumptions, as in every run.
* The typical corner was not timed. Hold figures are func mode's, and
  shift mode's hold passes as well (+0.114 ns at the fast corner, final).
* The multiplier rule rests on the named registers, and the carry-cell rule
  is a count, so some registers fall in two classes (the lane receivers'
  ``candidate`` in adder and control).
* The wire share of delay is the timer's net delay only. The wire load
  column stands for the rest of the wire's effect, without a delay split.
* No setting was swept and no fix was tried.
