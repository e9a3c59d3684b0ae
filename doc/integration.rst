Caramel-RX integration notes
============================

The receiver macro ``lvds_rx`` is the analog team's block and stays a black
box at every step. We write its abstract and timing views ourselves from one
script, ``views/gen_lvds_rx_views.py``, which produces ``views/lvds_rx.lef``
and the three Liberty views. The views are edited only through that script, so
that pin order, pin shapes and the data offset stay consistent. The chip is
timed in two modes, ``func`` and ``shift``, from ``constraints/func.sdc`` and
``constraints/shift.sdc``.

Receiver abstract
-----------------

The macro is 700 x 320 um with its origin at the lower left. It is placed
unrotated, and its LEF allows no other orientation.

.. list-table::
   :header-rows: 1

   * - pins
     - edge and layer
     - order, west to east
     - shape
   * - ``RX_DATA``, ``CLK_OUT``, ``CFG``
     - north, Metal3
     - ``RX_DATA[0:63]`` (lanes 0 to 3), ``RX_DATA[128:143]`` (frame lane),
       ``CLK_OUT``, ``CFG[0:19]``, ``RX_DATA[64:127]`` (lanes 4 to 7)
     - 0.5 x 2 um, 3.84 um pitch from x = 31.2 um
   * - ``D_P``, ``D_N``, ``FCO``, ``DCO``, ``AVDD``, ``AVSS``
     - south, Metal2
     - lanes 0 to 3 as P/N pairs, ``FCO_P``, ``FCO_N``, ``AVDD``, ``AVSS``,
       ``DCO_P``, ``DCO_N``, lanes 4 to 7
     - 2 x 2 um (``AVDD``, ``AVSS`` 8 x 2 um), 31.68 um pitch from x = 17.28 um
   * - ``VSS``, ``VDD``
     - north, Metal5
     - full-width bands at y = 296 to 304 um and 308 to 316 um
     - 700 x 8 um

Pin centres lie on multiples of 0.48 um from the origin, so the macro must be
placed on the Metal2 and Metal4 track grid for each north pin to sit on a
track. ``CLK_OUT`` has an empty slot on each side, so that no data wire runs
next to the clock root. The south pins follow the order of the 22
``sg13g2_IOPadAnalog`` sites below the macro, so that no two pad wires cross.
They are on Metal2 because the pad's ``padres`` pin, which the chip top
connects to the macro, is a Metal2 strip at the pad's core edge. ``AVDD`` and
``AVSS`` are signal pins, because they are wired from their own pads and never
join the core grid.

Obstructions cover the whole outline on Metal1 to TopMetal1. They leave open
only the Metal3 pins, a 1.5 um wide window over each of them on Metal2 and
Metal4 that reaches 4 um in from the north edge, the Metal2 south pins, and the
two supply bands on Metal5 with TopMetal1 above them. The core grid reaches the supply bands from TopMetal1 or TopMetal2, and
TopMetal2 may cross the macro. ``CFG`` pins carry an assumed gate area of
0.2 um2 and the outputs a diffusion area of 0.5 um2, so that the antenna check
protects the macro's inputs. The analog team has not stated either value.

Receiver timing views
---------------------

``DCO_P`` is a clock pin. The clock reaches ``CLK_OUT`` through a combinational
arc, and ``RX_DATA`` is launched from ``DCO_P`` by a rising-edge arc that equals
the ``CLK_OUT`` arc plus the data offset. Each view holds one value per arc,
which serves for both early and late timing.

.. list-table::
   :header-rows: 1

   * - view
     - conditions
     - ``DCO_P`` to ``CLK_OUT`` (no load)
     - data offset
     - leakage (8 mA on ``VDD``)
   * - ``lvds_rx_slow.lib``
     - 1.08 V, 125 C
     - 1.00 ns
     - 1.80 ns
     - 8.64 mW
   * - ``lvds_rx_typ.lib``
     - 1.20 V, 25 C
     - 0.70 ns
     - 1.15 ns
     - 9.60 mW
   * - ``lvds_rx_fast.lib``
     - 1.32 V, -40 C
     - 0.45 ns
     - 0.50 ns
     - 10.56 mW

Both outputs add 1.6, 1.1 and 0.8 ns/pF of load at the three corners, up to a
limit of 0.2 pF, so the offset holds at any equal load. The 8 mA that the macro
draws from ``VDD`` is given as leakage power (8 mA times the corner voltage),
which puts it into the power report at every activity. The idle limit counts
standard cells only, so this figure is left out of the idle comparison. Pad
pins load their nets with 0.1 pF and ``CFG`` with 4 fF. Units and operating
conditions are those of the kit's standard-cell Liberty of each corner.

The views leave out the sampling inside the macro, the LVDS inputs as timed
signals, jitter and duty cycle of ``CLK_OUT``, and any analog current. ``CFG``
is static, so it has capacitance and no timing check. What the receiver does
while ``CFG`` changes is for the analog team to state.

The 150 MHz grade (Caramel-RX plan, section 150 MHz grade) is planned with
these views unchanged. We assume that the macro samples 600 Mb/s a lane with
``CLK_OUT`` at 6.66 ns, the same data offsets and the same 8 mA, until the
analog team's views for that rate replace them. On them the falling-edge
capture keeps +2.852 ns of setup at 6.66 ns (run r24).

Modes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - ``core_clk`` 8.33 ns, ``out_clk`` 16.66 ns, ``spi_sclk`` 50 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``scan_clk`` 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1, ``u_lvds_rx/DCO_P`` = 0

``core_clk`` is created on ``adc_dco_p`` and on ``u_lvds_rx/DCO_P``, because the
kit's analog pad has no timing arc from ``pad`` to ``padres``. The tree starts
at ``CLK_OUT``. ``out_clk`` is a divide-by-2 clock generated on the ``out_clk``
port from the divider flop ``u_resamp/u_framer/bus_clk``, with ``core_clk``
named as its master, because the timer's own search for the master through the
gated framer clock does not finish. All clocks have 0.25 ns of setup and
0.05 ns of hold uncertainty, and cells and nets are derated by 5% each way. The
analog pads are derated by 10%, because their one placeholder arc is the same
at every corner. Inputs are driven by ``sg13g2_buf_4`` and outputs carry
10 pF. The SDCs name only ports and leaf pins, and are read again after the
clock tree with ``clock_tree_built`` set, which makes every clock propagated.
Before the tree the timer gives ``out_clk`` no latency while the bus data
already pass their pads, so ``out_clk`` then takes an estimated source latency
of 4.8 ns (the divider flop and its pad at 10 pF, slow corner). The second
reading removes it.

In ``shift`` the tester holds ``rst_n`` inactive, and the receiver's clock pin is
held because the capture flops take their scan inputs.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - against
     - budget
   * - ``out_data``, ``out_strobe``
     - ``func``
     - ``out_clk`` rising, at the pin
     - output delay -1.5 ns max, 1.5 ns min
   * - ``spi_mosi``, ``spi_cs_n``
     - ``func``
     - ``spi_sclk`` rising
     - input delay 37 ns max, 2 ns min
   * - ``spi_miso``
     - ``func``
     - ``spi_sclk`` rising
     - output delay 13 ns max, 0 ns min
   * - ``frame_clk``, ``rst_n``
     - ``func``
     - none
     - one core period (8.33 ns) maximum delay, no hold check
   * - ``pll_lock``
     - ``func``
     - none
     - one core period (8.33 ns) maximum delay
   * - ``scan_in``
     - ``func``
     - none
     - 40 ns (one scan period) maximum delay, no hold check
   * - ``scan_in``
     - ``shift``
     - ``scan_clk`` rising
     - input delay 20 ns max, 0 ns min
   * - ``out_data``
     - ``shift``
     - ``scan_clk`` rising
     - output delay 20 ns max, 0 ns min
   * - ``frame_clk``
     - ``shift``
     - none
     - one core period (8.33 ns) maximum delay, no hold check
   * - ``pll_lock``
     - ``shift``
     - none
     - one core period (8.33 ns) maximum delay
   * - ``spi_mosi``
     - ``shift``
     - none
     - 40 ns (one scan period) maximum delay, no hold check
   * - ``out_clk``, ``out_strobe``
     - ``shift``
     - none
     - 40 ns (one scan period) maximum delay

The bus window is the plan's 1.5 ns either side of the forwarded edge. Data and
strobe are launched by the ``core_clk`` edge that raises ``out_clk``, so both
are compared with that same edge at the pins. MISO is launched on the falling
edge and sampled by the host on the next rising edge, so 13 ns before that edge
leaves the 12 ns clock-to-output of the requirement. MOSI and CS_N get the
host's 13 ns setup and 2 ns hold. ``pll_lock`` is a status bit that the probe
reads without a clock. It gets a bound in place of an output delay, so that its
pad path is still timed. The scan inputs reach the first flop of each chain, which
takes its functional input in this mode, so they get a bound as well.
In ``shift`` the tester drives ``scan_in`` and strobes ``out_data`` at half
the scan period. It holds every other input still and strobes no other
output, so the rest get a bound only where a path still runs, and
``spi_cs_n`` and ``spi_miso`` get none.

Exceptions
----------

Every exception is commented in the SDC. We list here why each is true.

* SPI to core and core to SPI paths are bounded to one core period with
  ``-ignore_clock_latency``, with no hold check. Writes and read requests cross
  as toggles through ``sync_2ff`` and carry held address and data, and read data
  return in ``u_regs/rd_hold``, which stays unchanged for the data phase. The
  bound keeps held data settled before the toggle leaves its synchroniser.
  The crossings check judges the synchronisers and the qualified data.
* The synchronised chip reset also clears the SPI shift logic, toggles and held
  data. SCLK is stopped while the chip is in reset and until CS_N falls after
  it, so no SPI flop is clocked while the release settles. The core to SPI
  bound covers this path too.
* ``frame_clk`` and ``rst_n`` are asynchronous. Each is bounded to one core
  period, with no hold check, into its two-flop synchroniser.
* The output bus multicycles (0 for setup, -1 for hold, counted at the launch)
  place both checks on the ``out_clk`` edge that the data leave with. They hold
  for the data launched by ``raise``: ``out_framer`` loads ``bus_data`` and
  ``bus_strobe`` only when ``raise`` is set, which is when ``bus_clk`` goes
  from 0 to 1. The one other change is the framer's asynchronous reset, which
  clears ``bus_data``, ``bus_strobe`` and ``bus_clk`` together at any core
  edge and is a reset path, not a bus transfer. The proof is this structure
  of the RTL. Every testbench run asserts at the pins that ``out_data`` and
  ``out_strobe`` change only at a core edge where ``out_clk`` rises, except
  in chip reset and in the cycles where a write that sets ``CTRL.SOFT_RST``
  or disables every channel takes effect. A change there must leave
  ``out_data``, ``out_strobe`` and ``out_clk`` all low.
* The CS_N multicycles (2 for recovery, 1 for removal, at the falling-edge SPI
  flops) rest on SPI mode 0. SCLK is low while CS_N is high, so the first edge
  after CS_N falls is a rising one. This is a rule for the host, and the
  testbench asserts that ``spi_sclk`` is low whenever ``spi_cs_n`` changes.
* The ``pad`` to ``pad`` arc of each analog pad is disabled. It is the kit's
  1000 ns placeholder on a pad that is a plain wire.

Swapped receiver views
----------------------

Each view carries a single data offset, so the slow corner never sees the
earliest data and the fast corner never sees the latest. A timing run of our
own repeats ``func`` on the routed design with the offsets exchanged (slow view
0.5 ns, fast view 1.8 ns). The views for it are written by
``views/gen_lvds_rx_views.py --swap --out build/views/swapped``, and
``views/swapped_timing.tcl`` times every capture flop that ``RX_DATA`` feeds
at both corners and exits with an error on any negative slack::

   DEF=build/caramel_rx/final/caramel_rx.def SWAPPED=build/views/swapped \
   SPEF_SLOW=... SPEF_FAST=... openroad -exit views/swapped_timing.tcl

The parasitics are those that sign-off extracts from the same layout.

The run must show non-negative setup and hold at every falling-edge capture
flop of ``u_rx`` at both corners. With at most 2.7 ns of insertion from
``CLK_OUT``, we expect about 1.9 ns of hold at the slow corner
(0.5 + 4.165 - 2.7, less the hold time) and 2.1 ns of setup plus the fast
insertion at the fast corner (4.165 - 1.8 - 0.25, less the setup time). It must also show that the launch
and capture both run through the ``CLK_OUT`` arc, so that its value cancels
out of both checks.

Hand-off
--------

The chip goes to integration and packaging as the views that ``make handoff``
builds in ``build/handoff`` from the final database, its GDS and the sign-off
run of the same layout. The target fails when the sign-off run or the power
runs read another DEF than the present one.

.. list-table::
   :header-rows: 1

   * - view
     - written from
     - corner and mode
   * - ``caramel_rx.gds``
     - the sign-off GDS, with seal ring and fill
     - none
   * - ``caramel_rx.lef``
     - the final database, with each port's pins moved to the passivation
       openings of its bond pads on TopMetal2 and cut out of the obstructions
     - none
   * - ``caramel_rx_<corner>.lib``
     - the final database and sign-off's SPEF of that corner, in a session
       with only that corner's libraries, from ``func.sdc`` without
       ``set_driving_cell``
     - each corner, ``func``
   * - ``caramel_rx.v``, ``caramel_rx.pg.v``
     - the final database, without fill, I/O fill and corners (and without
       the supply pads in the netlist without supply pins)
     - none
   * - ``caramel_rx_<corner>.spef``
     - sign-off's extraction
     - each corner
   * - ``caramel_rx_func.sdc``, ``caramel_rx_shift.sdc``
     - the mode's SDC as read on the final database
     - typical
   * - ``lvds_rx/``
     - ``views/gen_lvds_rx_views.py``, checked equal to the committed views
     - each corner
   * - ``timing/``, ``timing_summary.txt``
     - the final database and sign-off's SPEF, one session a corner
     - each corner, both modes
   * - ``power.rpt``
     - sign-off's power runs at full load and idle
     - typical, ``func``

Each of the 82 pads has the platform's 70 um bond pad (``bondpad_70x70``) in
the 70 um band between the pad ring and the seal ring, centred on the pad and
abutting its outer edge, with its pin on the pad's net. The abstract puts each
port's pin over the passivation opening of its bond pads (65.7 um square), and
the pinout (Caramel-RX pinout) gives the lead and the bond pad centre of each
pad.

A bond pad is on its port's net in silicon, so its capacitance is part of the
port's load. Neither extraction counts it right (run r16). The layout tool's
extraction counts the pin shapes of the pad and the bond pad on every layer as
plates over the substrate, 1.64 pF a port net, and the flow drops those port
nets from its parasitics. Sign-off's extraction writes no parasitics for
these nets, since they have no wires. The bond pad's Metal2 plate over the
substrate and the edges of the five plates above it make 0.154 pF at the
kit's maximum capacitance corner (``make bond-pad-load``), so both modes add
0.2 pF to every digital port: 10.2 pF on the outputs, and 0.2 pF after the
board driver on the inputs.

What the board and the FPGA must meet:

* Output bus: ``out_data`` and ``out_strobe`` change on the ``core_clk`` edge
  that raises ``out_clk`` and are valid within 1.5 ns of that ``out_clk``
  edge at the pins, into 10 pF. The FPGA samples them on the falling edge of
  ``out_clk``.
* SPI: mode 0, ``spi_sclk`` up to 20 MHz, MISO valid 12 ns after the falling
  edge of SCLK, MOSI and CS_N set up 13 ns before and held 2 ns after the
  rising edge.
* ``rst_n`` and ``frame_clk`` are asynchronous. ``rst_n`` may assert at any
  time, and its release is synchronised on chip. ``frame_clk`` passes a
  two-flop synchroniser into the DPLL.
* Supplies: six ``VDD``/``VSS`` pairs for the 1.2 V core and four
  ``IOVDD``/``IOVSS`` pairs for the 3.3 V pad ring, plus ``rx_avdd`` and
  ``rx_avss`` for the receiver alone. At full load (workload activity,
  typical corner, run r19) the core draws 69.4 mW, about 58 mA or 9.6 mA a
  ``VDD`` pad, of which the receiver's assumed 8 mA is part, and the pad
  ring 79.2 mW, about 24 mA or 6 mA an ``IOVDD`` pad on average, most of it
  in the 26 output drivers on the east side. Idle, the core draws 17.1 mW
  and the pad ring 39.7 mW.

The timing models leave out exceptions given with ``-to`` (the bus
multicycles and the ``pll_lock`` bound), so the model is tighter than the
chip there. The layout tool's timer, which writes the flat reports, reads
the same SPEF, constraints and cell Liberty as sign-off (the kit's revision
0.1.4, which sign-off's configuration names since run r31), but does not
read exactly as sign-off does. In release 3.0's run (r32) it reads hold
within 1 ps of sign-off and setup from 1 ps less to 29 ps more: equal at
6.66 ns in func at the slow corner (+0.039 ns), 12 ps more at the typical
and 5 ps more at the fast corner, and 29 ps more at 8.33 ns at the slow
corner (+0.483 against +0.454 ns). In run r30, with sign-off on the flow
platform's older Liberty, the flat reports had read 146 ps less at 6.66 ns.
Every line of ``timing_summary.txt`` therefore prints sign-off's slack
beside its own, and sign-off's figures are the ones that count.

These figures rest on views we wrote ourselves and are estimates until the
analog team's views replace them: every timing figure through the receiver
macro (``CLK_OUT`` insertion, the ``RX_DATA`` capture), the macro's 9.6 mW,
and the gate area behind its ``CFG`` pins in the antenna figures. The SRAMs
have the kit's views at all three corners.

Not signed off by the hand-off: the inside of the kit's pads, bond pads,
SRAMs and the receiver macro (black boxes to DRC and LVS), bond-wire
geometry, and any package or board parasitics beyond the bond pad's load.

Revision 2
----------

Release 1.2 is revision 2 of the chip, made from release 1.1 by a change of
metal alone. Software and board designs for release 1.1 work unchanged on
it, with two differences at the registers (Caramel-RX interface
specification, section Revision 2):

* ``INFO`` reads 0x0283, where revision 1 reads 0x0183. Software tells the
  revisions apart by ``INFO[15:8]``.
* ``CTRL[1]`` (FRAME_STROBE, reset 0) strobes every word of a frame instead
  of word 0 alone. An FPGA that takes ``out_strobe`` as frame-valid must
  still count 11 words, since frames can follow one another with no idle
  word, and the bit should be changed with the framer in reset (every
  channel off, or 0x0003 and then 0x0002 to CTRL). Every CTRL write sets
  both bits.

The bus timing, pins, package and supplies are those of release 1.1. The
one flop added to the design's function sits off the scan chains, so a chip
reset must follow any scan test.

Only five masks differ from release 1.1's: Metal1, Via1, Metal2, Via2 and
Metal3. Every other layer of the GDS, its fill included, is equal to
release 1.1's, layer by layer (``make mask-diff``). No cell was added,
removed, moved or resized. ``make handoff`` builds release 1.2's views, with
``masks.rpt`` listing the layers that differ, and ``make handoff
HANDOFF_CONFIG=caramel_rx`` builds release 1.1's from the same commit.

Release 2.0
-----------

Release 2.0 is a full-mask revision of release 1.2 that draws less power.
Its ports, pinout, package, bond pads, supplies, bus timing and register map
are release 1.2's, and so is its behaviour at every port, cycle for cycle,
so software and board designs for release 1.2 work on it unchanged.

* ``INFO`` still reads 0x0283, so software cannot tell the two releases
  apart. A tester can: release 2.0 has fewer flops, so its scan chains
  shift through in fewer cycles (Caramel-RX plan, section Test).
* The FRAME_STROBE register is on a scan chain. As in every release, a chip
  reset must follow a scan test, and ``scan_en`` must be held low in
  functional use, as ``test_mode`` is (Caramel-RX interface specification,
  section Test mode).
* Every mask is new. The layout keeps release 1.2's die, pad ring, bond pads
  and spare-cell scheme, and its standard cells are placed and routed anew.

Power at the typical corner, from sign-off's power run (run r23):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - standard cells, full load
     - 55.0 mW
     - 32.9 mW
   * - standard cells, idle (every channel off, DPLL tracking)
     - 7.33 mW
     - 3.40 mW
   * - chip, full load
     - 148.6 mW
     - 126.5 mW

The pads and macros draw what they drew in release 1.2. Most of the saving
is in the clock: registers that load seldom are held by clock gates instead
of feedback muxes, so the core supply current at full load falls by about
18 mA at 1.2 V.

150 MHz grade
-------------

The 150 MHz grade is the same chip run from 50 MS/s ADCs (Caramel-RX plan,
section 150 MHz grade). One layout, closed at 6.66 ns, serves both grades
with release 2.0's die, pinout, package, bond pads, supplies and register
map. The receiver macro is assumed to take 600 Mb/s a lane on its present
views (section Receiver timing views).

Each grade has its own sign-off configuration:

.. list-table::
   :header-rows: 1

   * - grade
     - configuration
     - ``core_clk``
     - ``out_clk``
   * - 120 MHz
     - ``signoff/caramel_rx.toml``
     - 8.33 ns
     - 16.66 ns
   * - 150 MHz
     - ``signoff/caramel_rx_150.toml``
     - 6.66 ns
     - 13.32 ns

The two configurations judge the same layout, and a die that passes at
6.66 ns is sold at either grade. The constraints of both modes take the
core period from ``CORE_PERIOD_NS``, so at 6.66 ns the one-period bounds on
``frame_clk``, ``rst_n``, ``pll_lock`` and the SPI crossings shrink to
6.66 ns as well, while ``spi_sclk`` (50 ns) and ``scan_clk`` (40 ns) stay as
they are. ``scan_in`` is bounded in func to one scan period, 40 ns, at both
grades, since the chain heads take it only while ``scan_en`` is high.

``make handoff`` writes each grade's views into a folder of its own,
``build/handoff/caramel_rx`` and ``build/handoff/caramel_rx_150``: the SDC
of each mode, the timing models and flat timing reports of each corner, and
the power report at that grade's clock. The GDS, abstract, netlists and
parasitics are the same in both.

The clock tree's insertion and skew limits (2.7 and 0.6 ns at the slow
corner) are taken over register and latch clock pins. The eight SRAM clock
pins stand outside them on purpose: each SRAM is clocked from the trunk
ahead of its read-data registers, by 0.8 to 1.3 ns, so that its read meets
6.66 ns.

The board must drive ``frame_clk`` at the grade's own rate, 1.5625 MHz
nominal, because the DPLL never locks to a 1.25 MHz frame clock at 6.66 ns.
The grade's frame-clock range, carrier steps and lane skew tolerance in ns
are in the interface specification (Caramel-RX interface specification,
section Speed grades).
