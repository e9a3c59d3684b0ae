Caramel-RX plan
===============

Caramel-RX is an eight-channel ultrasound receive processor in IHP SG13G2. It
sits between an eight-channel serial-LVDS ADC (12 bits, 40 MS/s, 480 Mb/s a
lane) and the probe FPGA. The analog team's receiver macro samples the ADC
lanes; the digital core aligns them into 12-bit samples, delays each channel
in its own SRAM, demodulates to complex baseband, decimates by 8 and resamples
onto a grid locked to the probe's 1.25 MHz frame clock. Eight channels of
16-bit I/Q at 5 MS/s leave on a 24-bit, 60 MHz bus. The core runs at 120 MHz
and is signed off flat with its pad ring, eight SRAMs and the macro as a black
box.

Ports, registers, datapath arithmetic and reset behaviour are specified in the
interface note (Caramel-RX interface specification). This plan covers the
structure, clocking, floorplan and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - cells (estimate)
     - cells (synthesis, r09)
     - job
   * - lane receiver
     - ``lane_rx`` x9, ``word_align``, ``reset_fall`` x9
     - 7,000
     - 8,575
     - capture 144 bits, phase tracking, bit slip, 12-bit words
   * - skew buffers
     - ``skew_buf`` x8, ``sram_512x16``
     - 2,000
     - 3,128
     - write every sample, read at a delay of 0 to 480
   * - demodulator
     - ``nco``, ``mixer``, ``cic``
     - 11,000
     - 11,639
     - shared NCO, complex mixing, CIC decimation by 8, time-shared
   * - resampler
     - ``dpll``, ``farrow``
     - 7,000
     - 10,127
     - frame-locked phase, cubic Farrow interpolation
   * - framer and registers
     - ``out_framer``, ``spi_regs``
     - 4,000
     - 2,856
     - bus packing, SPI register port
   * - chip top
     - ``caramel_rx``, ``slot_counter``, wrappers
     - pads
     - 434
     - pads, clock muxes and gates, reset synchroniser
   * - total
     -
     - 31,000
     - 36,759
     -

Measured counts are logic cells of the synthesized netlist per unit, without
pads and macros, from ``flow/unit_cells.py`` in run r09. The first estimate of
31,000 cells lies 15% under the 35,521 logic cells that sign-off counted in
run r06, at the lowest accepted CIC order (3). The plan figure is therefore
36,800 cells from synthesis, or about 35,500 by sign-off's count. Every unit
but the framer and registers is over its estimate, for the reasons given in
run r01. The design was neither padded nor cut to meet the old figure.

Clock gates, clock muxes, clock inverters and synchronisers are wrapper
modules (``clk_gate``, ``clk_mux``, ``clk_inv``, ``sync_2ff``) around kit cells,
so that the netlist keeps them by name and the constraints can find them.

Data flow
---------

The chip runs a fixed three-cycle slot schedule. One sample per channel
arrives every three cycles. Slot 0 writes the new sample
of every channel into its SRAM, slot 1 reads the delayed one, and slot 2 is
free for SPI access to the SRAMs. The SRAMs' clock-to-output of 6.3 ns at the
slow corner is why each read-data register sits beside its SRAM and why the
read has a slot of its own.

The demodulator takes the eight delayed samples of an instant and the NCO's
cosine and sine. Three mixer lanes of two 12x14 multipliers process channels
0 to 2, 3 to 5 and 6 to 7 in the three cycles of the instant. The CIC keeps the
integrator and comb state of its 16 streams in registers and shares its adders
across them; combs run once per decimated sample, one stream a cycle.

The DPLL phase ``theta`` advances every cycle and is corrected at each
frame-clock edge. Each quarter of a frame period is an output instant (a
tick). At each tick the Farrow filter interpolates the 16 decimated streams,
one a cycle, with three pipelined 18x16 multipliers in Horner form, and the
framer sends the 264-bit frame in 11 bus words. A frame takes 11 of the 12
``out_clk`` cycles of a nominal output period, which leaves room for frame
clocks up to 9% fast.

Coherence between chips on one frame clock rests on three rules. The NCO
phase is the DPLL phase times an integer, so every chip mixes with the same
carrier phase at the same frame-clock instant, whatever its reset time. The
first frame-clock edge after any reset loads the phase outright, so two chips
agree from their first edge on. The slot grid is set by the ADC's frame lane:
at the first word boundary found after the frame lane acquires, the slot and
decimation counters skip zero to two cycles, so that the instant that takes
that word starts three cycles after the word is complete. A chip released from
reset a cycle later therefore writes every sample at the same grid position
and time, and mixes it with the same carrier phase. Its decimation periods
still follow its reset time, a whole number of instants from the other
chip's, so the outputs of one instant agree only to within the cubic
interpolation's own error (Caramel-RX interface specification, section
Reference timeline). Before this rule a reset one cycle later moved the
output phase by 15 degrees at 5 MHz. The skip happens while all datapath state is still zero,
and a boundary found after a loss of word alignment keeps the grid.

The carrier is limited to whole multiples of the 1.25 MHz frame clock
(``NCO_MULT``). A carrier in between would need the frames to be numbered
alike in every chip, which an asynchronous frame clock and reset cannot give.

Lane receiver
-------------

The macro delivers, per lane and cycle, four bit slots sampled at four phases.
The capture flops take the 144 bits on the falling edge of ``core_clk``, on
an inverted clock branch next to the macro's pins, and the lane logic
re-registers them on the rising edge. Data are valid 0.5 to 1.8 ns after
``CLK_OUT`` rises, so the falling-edge capture has over 2 ns of setup and
meets hold with no delay cells even at 2.7 ns of insertion.

Each ``lane_rx`` counts, over a window of ``2**(4 + TRACK.window)`` cycles,
the transitions between every pair of adjacent samples in time order, sorted
by the gap ``g`` (0 to 3) between phase ``g`` and phase ``g + 1`` (gap 3 lies
between phase 3 of one slot and phase 0 of the next). At the end of a window
with at least eight transitions in all, the candidate phase is
``(gmax + 2) mod 4``, where ``gmax`` is the gap with the most transitions (the
lower gap wins a tie). The first candidate after reset is taken at once and
marks the lane settled. After that a candidate that differs from the current
phase must win ``TRACK.hysteresis`` windows in a row (at least one), and the
phase then moves one step toward it (forward when it lies two steps away).

A step from phase 3 to phase 0 moves the sampling point into the next slot:
that cycle the lane emits three bits, skipping the sample it has already
taken. A step from phase 0 to phase 3 moves it back: that cycle the lane emits
five bits, the previous cycle's last sample first. Every other cycle it emits
the four samples of its phase. The lane also reports its unwrapped position
(phase plus four times the net slip count), which ``word_align`` uses to
match bits across lanes.

``word_align`` shifts each lane's bits into its own register. On the frame
lane it looks for the 6-high, 6-low pattern; four good words in a row set
``WORD_ALIGNED``, and two bad words in a row clear it and restart the search.
Data-lane bit ``j`` is the bit whose sampling position lies nearest the frame
lane's bit ``j``: the difference of unwrapped positions, taken when alignment
is found, is brought into the range -2 to +1 by whole bits, and bits are then
matched by count. The eight words of a frame-lane word boundary go through a
two-entry buffer to the next slot 0 that leaves at least one cycle of margin,
and that distance is then kept, so that later slips move the word's arrival
by a cycle without moving its instant. When the boundary also sets the grid,
that slot 0 comes three cycles after the cycle in which the aligner first
holds the whole frame word. A boundary can be found a cycle after its word
was complete, when the search starts in between, and the grid then allows
for that cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``core_clk``
     - port ``adc_dco_p``, through the macro's ``DCO_P`` to ``CLK_OUT`` arc
     - 8.33 ns
     - tree rooted at ``CLK_OUT``
   * - ``out_clk``
     - ``core_clk`` divided by 2, forwarded on port ``out_clk``
     - 16.66 ns
     - generated clock at the port
   * - ``spi_sclk``
     - port ``spi_sclk``
     - 50 ns
     - asynchronous to ``core_clk``
   * - ``scan_clk``
     - port ``scan_clk``
     - 40 ns
     - shift mode only

The core tree starts at ``CLK_OUT`` with the test mux (``scan_clk`` while
``test_mode`` is high) and an ungated trunk. Each unit's clock gate is the
first cell of its subtree, placed at the unit's end of the trunk: one gate a
channel (its lane receiver and skew buffer), and one each for the frame lane
with word alignment, the demodulator, the resampler datapath and the framer.
A channel's gate is open while the channel is enabled or an SRAM access to
it is pending; the shared gates are open while any channel is enabled.

Below these unit gates, release 2.0 adds local gates on registers that load
seldom (section Standard-cell power): the CIC's integrator places, queue,
comb history and output words; each lane's gap totals and tracking state;
the word aligner's buffer entries; the skew buffers' pointers and outputs;
the register file's groups, loaded on their own writes; the DPLL's error,
correction, frequency and phase stages; the Farrow stages; and the framer's
payload words. The framer's payload gates take the ungated core clock, so
that those flops sit one gate deep. Only the slot counter and a few narrow
registers stay ungated, and idle power (every channel off, the DPLL
tracking) is then the trunk, the DPLL's phase accumulator and leakage.

Insertion from ``CLK_OUT`` must stay under 2.7 ns at the slow corner with the
5% late derate, so the underated tree must stay under 2.7 / 1.05 = 2.57 ns.
We budget the mux (``sg13g2_mux2_2``) 0.4 ns, the trunk 0.7 ns, the gate
0.3 ns and the local tree 1.0 ns, which leaves 0.17 ns of margin. Skew is held
to 0.6 ns over all registers. Both limits are taken over register and latch
clock pins. From the 150 MHz grade on, the eight SRAM clock pins stand
outside them on purpose: each SRAM is clocked ahead of its read-data
registers (section SRAM timing at 6.66 ns), bounded by its read's setup
(``make sram-reads``), and ``make clock-check`` lists those pins apart.

``out_clk`` is made by a divider flop beside the output registers, in the
framer's leaf cluster. Data and strobe launch on the ``core_clk`` edge that
raises ``out_clk``, from registers in the same cluster, through identical
output pads. The bus budget is 1.5 ns either side of the forwarded edge at
the pins, with 10 pF loads.

Resets and crossings
--------------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchroniser on ``core_clk``. The soft reset is a registered copy of
``CTRL.SOFT_RST`` combined with the chip reset. While ``test_mode`` is high,
every asynchronous reset comes from ``rst_n`` directly, so that shifting
through a synchroniser never resets the chip.

The release is timed from the synchroniser's rising-edge flop, so a flop that
captures on the falling edge would get only half a period for its recovery.
On a reset net of several thousand sinks that half period is lost to the
buffer tree (the placed database of run r06 missed it by 0.625 ns through 35
buffers). We therefore follow one rule:

* A falling-edge flop never takes its reset from the datapath reset net. Each
  lane has its own release stage (``reset_fall``), a flop on the lane's
  inverted clock branch with its input tied high, so that it switches on the
  falling edge of ``core_clk``. It is cleared with the datapath reset and
  drives the reset of that lane's 16 capture flops. The frame lane's stage
  also resets the word aligner's nine flops that sample the channel enables
  on the falling edge. These flops then have a whole period for their
  recovery, from a source on their own clock branch.
* The nine release stages have a reset net of their own, driven by a
  separate test-mode mux (``u_rx_rst_mux``, a kept ``clk_mux``) from the
  output of the synchroniser and soft-reset gate, ahead of any buffering.
  Only these nine flops see the half period, from ``u_rst_sync/u_release``
  and from ``soft_rst_q``.
* In test mode each release stage is bypassed, so that shifting through it
  resets nothing.

Assertion stays asynchronous everywhere. A capture flop now takes its first
sample one cycle later than before, on the second falling edge after the
release instead of the first. The first cycle that each lane's tracking
window counts after a reset is therefore a cycle of zeros, which is part of
the acquisition time (interface note, section Reset). A lane whose clock is
gated when the reset is released stays in reset until the second falling
edge after its clock starts.

Floorplan
---------

The chip is pad-limited. The east side carries the 26 bus pads and two I/O
supply pairs (13 outputs a pair, so that 26 outputs switching within 1.5 ns
into 10 pF do not all return through one pair): 30 sites of 80 um, two
180 um corners and 140 um of bond pad and seal ring at each end make
30 x 80 + 2 x 180 + 2 x 140 = 3040 um. The die is therefore 3.04 mm square.

.. list-table::
   :header-rows: 1

   * - side
     - pads
   * - south
     - the macro's 22 ``sg13g2_IOPadAnalog`` sites (ten LVDS pairs, AVDD,
       AVSS) centred under it, two core supply pairs
   * - east
     - 26 bus pads in two groups of 13, each with an I/O supply pair
   * - west
     - 14 signal pads (SPI, ``frame_clk``, ``rst_n``, ``pll_lock``, test
       controls, scan-ins), one I/O pair, two core pairs
   * - north
     - one I/O pair, two core pairs

That is 82 pads: 22 + 26 + 14 signals and macro sites, six core pairs
(``VDD``/``VSS``) and four I/O pairs (``IOVDD``/``IOVSS``). Each side has 30
sites of 80 um, and sites left free take I/O fillers. ``flow/pads.tcl``
places the pads in this order, and gives each pad the platform's 70 um bond
pad in the band between the pad and the seal ring, centred on its 80 um site
and on the pad's own net.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - side
     - pads in site order (south and north from west, east and west from south)
   * - south
     - VDD, VSS, ``adc_d_p/n[0]`` to ``adc_d_p/n[3]``, ``adc_fco_p``,
       ``adc_fco_n``, ``rx_avdd``, ``rx_avss``, ``adc_dco_p``, ``adc_dco_n``,
       ``adc_d_p/n[4]`` to ``adc_d_p/n[7]``, VDD, VSS
   * - east
     - ``out_data[0]`` to ``[5]``, IOVDD, IOVSS, ``out_data[6]`` to ``[11]``,
       ``out_strobe``, ``out_clk``, ``out_data[12]`` to ``[17]``, IOVDD,
       IOVSS, ``out_data[18]`` to ``[23]``
   * - west
     - VDD, VSS, ``scan_in[0]`` to ``[3]``, ``scan_en``, ``scan_clk``,
       ``test_mode``, IOVDD, IOVSS, ``rst_n``, ``frame_clk``, ``pll_lock``,
       ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, VSS
   * - north
     - VDD, VSS, IOVDD, IOVSS, VDD, VSS

``out_strobe`` and ``out_clk`` sit in the middle of the bus, so that the
forwarded clock is no farther than 15 sites (1.2 mm) from any data pad.

The core holds about 0.78 mm2 of standard cells with scan, 0.36 mm2 of SRAM
(eight 236.8 x 191.34 um macros) and the 0.22 mm2 receiver macro. At the
starting utilization of 52% that needs 2.62 mm2, a square core of 1.62 mm. It
is centred east to west and set against the south ring, so that the macro
sits right above its pads.

* The receiver macro (700 x 320 um) sits at the south centre of the core,
  unrotated, with a 30 um cell-free halo. Its 165 signal pins are on Metal3
  along the north edge: lanes 0 to 3 (west), then the frame lane, ``CLK_OUT``
  and ``CFG``, then lanes 4 to 7 (east). Its pad pins are on its south edge,
  and ``VDD``/``VSS`` on Metal5 along the north edge.
* The lane receivers and capture flops lie directly north of the macro.
* SRAMs: channels 0 to 3 in a column at the west core edge, channels 4 to 7
  in a row along the north edge, unrotated, pins (Metal2, bottom edge)
  facing the core logic. In the west column they stand in facing pairs that
  share a pin channel. Each read-data register sits at its SRAM's pins.
  A Metal1 blockage 0.3 um beyond each SRAM keeps Metal1 wires 0.48 um from
  the SRAM's edge metal, which the kit's M1.e asks and the router does not
  hold.
* The demodulator takes the centre, the resampler lies north-east of it, the
  framer and output registers at the east edge, and SPI and DPLL at the west
  edge near their pads.

Spare cells
~~~~~~~~~~~

We spread sets of spare gates over the core, so that a later fix can be
made in metal alone. Each set holds eight gates, a flop and a tie pair.
Every gate input is tied, the NOR inputs high and all others low, so that
the series stack of each gate is off, and every output is left open. The
flop's data, clock and reset are tied low, so it sits in reset outside the
clock tree and the scan chains. The cells and
their tie nets are dont_touch, so that no repair removes or resizes them. A
fix finds them by name: ``spare_<set>_<kind>_<copy>`` for the gates,
``spare_<set>_tielow`` and ``spare_<set>_tiehigh`` for the ties, and
``spare_<set>_low`` and ``spare_<set>_high`` for the tie nets.

.. list-table::
   :header-rows: 1

   * - cell
     - per set
     - inputs tied
   * - ``sg13g2_inv_2``
     - 2
     - low
   * - ``sg13g2_buf_4``
     - 1
     - low
   * - ``sg13g2_nand2_1``
     - 1
     - low
   * - ``sg13g2_nor2_1``
     - 1
     - high
   * - ``sg13g2_a21oi_1``
     - 1
     - low
   * - ``sg13g2_xor2_1``
     - 1
     - low
   * - ``sg13g2_mux2_1``
     - 1
     - low
   * - ``sg13g2_dfrbpq_1``
     - 1
     - low
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - none

The sets go in after global placement and are legalised with the other
cells. They stand on a checkerboard that starts and ends on the core's
edges. The core is cut into 9 x 9 fields of 179.8 x 179.3 um, and a set
stands on every other corner. No point is then farther from a set than
179.8 um, in Manhattan distance. A set that falls on a macro or its
halo moves to the nearest free spot, at least 12 um from the blocked area.
Wherever free core is then still farther than 188 um from every set (the
200 um limit less 12 um for legalisation), a set is added where it reaches
most of that core. This put four sets beside the west SRAM column and the
receiver's halo. The placement stage fails if a set is incomplete or not
tied as built, or if any free core point lies over 200 um from a set's
centre.

.. list-table::
   :header-rows: 1

   * - figure
     - final layout (run r19)
   * - sets
     - 53 (49 on the checkerboard, 4 added)
   * - cells
     - 583 (424 gates, 53 flops, 106 ties), 1.2% of 47,207 cells
   * - area
     - 7,885 um2 (148.8 um2 a set), 0.9% of the cell area
   * - worst distance from free core to a set's centre
     - 191 um, against 200 um
   * - spread of a set
     - every cell within 23 um of its set's centre

.. image:: spares.png
   :width: 400

The picture shows the sets (red frames) over the macros (dark grey) and
their halos (light grey). Free core within 100 um of a set's centre is
shaded darker green, and the rest lies within 200 um.

Release 1.2's metal-only revision 2 took 12 of these cells, in sets 24, 28
and 31 (section Revision 2). Release 2.0 carries revision 2 in its RTL, so
all 583 are free again.

Power
-----

Standard-cell rails run on Metal1, with TopMetal1 straps and a TopMetal2
mesh. The supply ring (TopMetal1 and TopMetal2, 10 um) runs just inside the
pad ring, the straps and mesh reach out to it, and each of the six core
supply pairs has a strap of its own from its pad to the ring. Core straps on
Metal5 would cut the via stacks of the rails beneath them, so Metal5 carries
supply only over the SRAMs, where its stripes cross each SRAM's Metal4
supply pins. Nothing but TopMetal2 crosses the receiver macro, whose
``VDD``/``VSS`` pins on Metal5 along its north edge are reached from the
mesh, and whose analog supply comes from its own pads alone. Signals use
Metal1 to Metal5. ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` are chip ports
with a pin on each of their pads, where the grid is fed.

The limit is 3% static drop per rail. The chip is one flat level, so the
whole 3% (36 mV at 1.2 V) belongs to it. At an estimated 60 mW (50 mA) fed
from six pad pairs, each pad carries about 8 mA. Sign-off measured 143 mW
with 53 mW in the standard cells and 1.8% drop on ``VDD`` (run r04).

Standard-cell power
~~~~~~~~~~~~~~~~~~~

Release 2.0 must draw at most 44.0 mW in its standard cells at full load,
20% under release 1.2's 55.0 mW, with idle power at most 15% of full load.
Both are read from sign-off's power run at the typical corner in ``func``,
with the workload run's activity for full load and the idle run's (every
channel off, the DPLL tracking) for idle. The breakdown of release 1.2
(run r22) shows where the power goes:

* The clock takes 34.4 of the 55.0 mW: 27.1 mW at the clock pins of the
  8,035 registers and 7.2 mW in the tree's buffers, gates and wires.
  Most registers load one cycle in three or less and hold through a
  feedback mux the rest of the time, so their clock pins switch for
  nothing.
* The CIC alone draws 18.6 mW. Its integrator rings, comb history and
  output line shift every cycle to bring each value to a fixed adder,
  although each value changes once in three or once in 24 cycles.
* Idle draws 7.3 mW: the DPLL 2.4 mW, the clock tree 1.6 mW and the
  register file 1.2 mW, which have no gates of their own, and 1.4 mW in
  repair buffers and other cells.

Each saving keeps the chip cycle-exact at its ports. Gates are the kit's
integrated clock gate behind ``clk_gate``, with ``scan_en`` on the test pin,
and each drives a group of eight flops or more, so that the gate costs less
than it saves. An enable comes from flops, or from logic of flops in the
same cycle, which the gate's latch holds while the clock is high.
Sign-off times every gate's enable at every corner, among them the
aligner's, which comes from falling-edge flops and has half a period.

.. list-table::
   :header-rows: 1

   * - change
     - estimate, full load
     - estimate, idle
   * - CIC: integrators, queue, comb history and output words held in place,
       each loaded by a gate opened in its slot or step
     - -11 mW
     - none, the CIC is held in reset
   * - receive side: lane gap totals and tracking state, word buffer
       entries, skew buffer pointers and outputs; register file groups,
       loaded on their own writes
     - -5 mW
     - -1.2 mW, the register file
   * - resampler side: framer payload words, Farrow stages and history,
       DPLL groups
     - -3 mW
     - -1 mW, the DPLL
   * - total
     - 55.0 to about 36 mW
     - 7.3 to about 5.1 mW

The idle limit binds as full-load power falls, so savings that also cut
idle power come first. Each change is measured on a layout of its own, and
then all together, with the figures in the run records.

Timing budgets
--------------

* Setup at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of
  uncertainty; hold at the slow and fast corners with 50 ps.
* Receiver bus: data change 0.5 to 1.8 ns after ``CLK_OUT``. Captured on the
  falling edge after an insertion of at most 2.7 ns, setup has about
  4.17 - 1.8 - 2.7 + 0.3 = over 2 ns and hold about 0.5 + 4.17 - 2.7 = 1.9 ns
  less the capture skew. The macro's views carry one delay a corner (slow
  1.8 ns, fast 0.5 ns, typical 1.15 ns), so a timing run of our own swaps the
  extremes to show that the margin covers both.
* Hold buffers must stay under 8% of cell area.
* SPI: MOSI and CS_N have 2 ns hold and 13 ns setup at the pin; MISO is due
  12 ns after the falling SCLK edge.
* Frame clock to updated phase: five cycles (interface note, section DPLL)
  against the nine allowed.

Test
----

Four scan chains of about equal length, scan-ins on the west pads and
scan-outs on ``out_data[3:0]`` while ``test_mode`` is high. Every flop is on a
chain, the SPI domain's too: ``spi_sclk`` has its own test mux to
``scan_clk``. Each chain starts with one rising-edge flop, followed by the
falling-edge capture flops and then the other rising-edge flops. The tester
may change ``scan_in`` up to half a period after the rising edge, which a
falling-edge first flop would take with no margin. Clock gates are
``sg13g2_slgcp_1`` with ``scan_en`` on the test pin. SRAM BIST pins are tied
off and ``A_DLY`` is tied high.

The chains are stitched by placement, so their lengths follow the netlist.
Release 2.0's four chains shift through in 1,886, 1,886, 1,886 and 1,884
cycles, where release 1.2's take 1,983, 1,983, 1,983 and 1,980
(``make scan-sim``), so a tester tells the two releases apart by shifting a
marker through chain 0.

CIC order
---------

The CIC order ``N`` (3 to 5) is the sizing parameter. It started at 4 and was
set after the first synthesis so that the chip comes nearest 31,000 cells.
The first full synthesis gave 45,824 cells at ``N = 4`` and 41,399 at
``N = 3``, with every unit over its estimate, so ``N = 3`` was chosen. The
counts per unit are in the run record of that synthesis.

RTL freeze
----------

The RTL is frozen at commit ``5affcac``. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit message
and in the run record that follows it.

.. list-table::
   :header-rows: 1

   * - change after the freeze
     - reason
     - run
   * - falling-edge release stages for the capture flops (``reset_fall``,
       section Resets and crossings)
     - placed timing report of run r06, reset recovery into the falling-edge
       capture flops at -0.625 ns
     - r09
   * - the word aligner drops a held delivery, and masks ``word_valid``,
       until its falling-edge enable flop sees a channel on again
     - bench run ``channels``: after every channel was off, the held word
       was written as a channel's first sample (55 wrong samples)
     - r16, r19

Release 2.0 froze its RTL at commit ``e5f78ee``, once every power change
was in and its placed timing met (+0.401 ns before the tree at the slow
corner, and sign-off's slack check passing on the routed layout). The same
rule holds: a later change to ``rtl/`` names its reason and run here.

The 150 MHz grade changes release 2.0's RTL where run r24's layout at
6.66 ns missed and no flow change could close it. No port behaviour moves
by a cycle: the two-chip port bench (``make ports-test``), the SRAM access
comparison (``make sram-access``) and the unit comparisons
(``make compare-skew_buf``, ``compare-cic``, ``compare-resampler``) run each
change beside release 2.0's RTL and find no difference. The grade's RTL is
frozen at commit ``480f6b5``, the last of the changes below.

.. list-table::
   :header-rows: 1

   * - 150 MHz grade change to release 2.0's RTL
     - reason
     - run
   * - each SRAM takes the core clock ahead of its channel gate
       (``ram_clk``); its enables stay low whenever the gate is off
     - run r24 at 6.66 ns, SRAM reads at -0.616 ns on 224 endpoints; the
       useful skew of section SRAM timing at 6.66 ns needs the SRAM on its
       own clock net (design review, finding 34)
     - r28, r29
   * - the SRAM's address, data and enables are registered beside it a
       cycle ahead, under a gate of their own on the SRAM's clock, from the
       slot counter's next slot, the register file's next channel enable,
       the soft reset's next cycle and the aligner's delivery due in
       slot 2; the write's valid flag is the skew buffer's ``was_enabled``
       with that delivery
     - the SRAM inputs lose the useful skew, and ``A_DIN`` behind the
       falling-edge ``any_seen`` fails on every SRAM by 0.06 to 0.48 ns
       with it (design review, finding 35); run r28, ``any_seen`` to
       ``A_DIN`` at -0.090 ns at the final stage
     - r29
   * - the CIC's history sum is formed over two steps, row k read in the
       step before step k, under a gate of its own
     - run r24 at 6.66 ns, ``history_term`` at -0.712 ns through 28 to 32
       cells (-0.349 ns with the flow fix)
     - r29
   * - the Farrow's cubic sum is fetched two cycles before its read, with
       a one-hot fetch pointer, and added over those cycles, under two
       gates of its own
     - run r24 at 6.66 ns, ``cubic_s`` at -0.427 ns through 26 to 28 cells
       (-0.348 ns with the flow fix); run r28, +0.009 ns at the final stage
     - r29

The deep-buffer derivative shares the base product's RTL, which stays at
release 3.0's netlist byte for byte. Its own RTL, the depth behind
``CARAMEL_DEEP`` and the two changes below, is frozen at commit
``6f0f252``.

.. list-table::
   :header-rows: 1

   * - derivative change, under ``CARAMEL_DEEP``
     - reason
     - run
   * - the SRAMs take the receiver's clock through a test mux of their own
       (``u_sram_clk_mux``), ahead of the tree's root buffer and the core
       clock's mux
     - run r33, reads at -0.32 to -0.60 ns at the tree stage with the SRAM
       clock taken at the core clock's mux (section SRAM read of the
       derivative)
     - r33
   * - the read-data register takes the SRAM word (``y_word``) and the
       valid flag (``y_valid``) apart, and the valid gate follows it
     - the same reads, 0.15 ns of which the gate took ahead of the
       register
     - r33

Revision 2
----------

Revision 2 adds ``CTRL.FRAME_STROBE`` and reads revision 2 in ``INFO``
(Caramel-RX interface specification, section Revision 2). Release 1.2 built
it as a metal-only revision of release 1.1, from 12 spare cells and new
wiring on Metal1 to Metal3, with its own configuration and a layer-by-layer
mask comparison (run r20). Release 1.2 still builds that way from its own
commit.

Release 2.0 is a full-mask revision, so the change lives in the RTL. The
FRAME_STROBE register is an ordinary register on a scan chain, and the
spare sets stay as release 1.2 placed them.

150 MHz grade
-------------

The 150 MHz grade is the same die for 50 MS/s ADCs. The core clock comes
from the ADC and every schedule counts core cycles (three a sample, 96 a
frame, ``out_clk`` at half the core clock), so each ADC-related rate is 1.25
times release 2.0's. One layout closed at 6.66 ns serves both grades, with
the die, pinout, pad ring, bond pads and spare sets unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - 120 MHz grade (release 2.0)
     - 150 MHz grade
   * - ADC
     - 40 MS/s, 480 Mb/s a lane
     - 50 MS/s, 600 Mb/s a lane
   * - ``core_clk``
     - 8.33 ns
     - 6.66 ns
   * - frame clock, 96 core cycles
     - 800 ns (1.25 MHz)
     - 639.36 ns at 6.66 ns (640 ns, 1.5625 MHz, at 150 MHz)
   * - ``out_clk``
     - 16.66 ns (60 MHz)
     - 13.32 ns (75 MHz)
   * - payload
     - 8 x 5 MS/s complex, 1,280 Mb/s
     - 8 x 6.25 MS/s complex, 1,600 Mb/s
   * - SPI, scan shift
     - 20 MHz, 25 MHz
     - unchanged

Each output instant carries 8 channels of 16-bit I and Q, 256 bits, every
24 core cycles, so the payload is 256 / (24 x 6.66 ns) = 1,601.6 Mb/s at
exactly 6.66 ns and 1,600 Mb/s at 150 MHz. A frame still takes 11 of the 12
``out_clk`` cycles of an output period. Every other target holds as at
120 MHz, and the power bounds scale with the clock: standard cells at most
55.0 mW at full load (1.25 x 44.0) and the chip at most 172.0 mW
(1.25 x 137.6).

Where release 2.0 stands
~~~~~~~~~~~~~~~~~~~~~~~~

Run r24 laid release 2.0's RTL out at 6.66 ns with the same flow. Sign-off's
timer on its routed layout reads -4.053 ns of setup at the slow corner and
+0.118 ns of hold at the fast one. Insertion is 2.730 ns against 2.7 ns.
The misses fall into the classes below, each with its fix. None of the
fixes moves a port behaviour by a cycle.

.. list-table::
   :header-rows: 1

   * - class (run r24, final, slow)
     - cause
     - fix
     - estimated gain
   * - SPI crossing, 92 endpoints, -4.218 ns
     - up to 69 hold buffers of shift mode's repair on paths that func
       bounds to one core period
     - flow: func scenes keep their own constraints once shift scenes are
       added, so hold repair sees func's setup; the SPI tree's shift-mode
       latency matched to the core tree's
     - the flow fix alone, tried in r24: -0.356 ns, 10 endpoints, with 43
       hold buffers left for shift's hold; the matched SPI tree takes those
       out, and the paths then need 1 to 2 ns of 6.66 ns
   * - scan input, 4 chain heads, -3.341 ns
     - the same padding, for the tester's hold window, on a path that func
       bounds to one core period
     - the same flow fix; func bounds ``scan_in`` to one scan period, since
       the chain heads take it only while ``scan_en`` is high
     - the flow fix alone: -0.189 ns, 3 endpoints; with the scan period's
       bound, over 30 ns
   * - SRAM read, 224 endpoints, -0.616 ns
     - the macro's 6.61 ns clock-to-output at the slow corner
     - useful skew: each SRAM clocked ahead of the leaf buffers, and its
       address, data and write enable registered beside it
     - 0.36 to 0.68 ns hung on the channel gate, 0.59 to 0.89 ns from the
       trunk ahead of it, against 0.43 to 0.62 ns needed
   * - adder or accumulator, 12 endpoints, -0.712 ns
     - the CIC's history sum and the Farrow's first sum, 26 to 32 cells, and
       0.78 ns added by extraction with no setup repair after global route
     - flow: setup repair at global route; retiming of both sums
     - the flow fix alone: -0.349 ns, 14 endpoints; retiming 0.5 to 1 ns
       more
   * - multiplier and control, 2 endpoints, -0.040 and -0.071 ns
     - mixer product (32 cells) and a lane's phase choice (35 cells)
     - flow: setup repair at global route, retiming where that falls short
     - with the flow fix -0.200 ns (mixer, 5 endpoints) and -0.038 ns;
       retiming must add 0.2 ns and a margin
   * - insertion, 2.730 ns
     - the register file's gate at the end of 1.59 ns of trunk, and
       balancing to that deepest branch
     - tree rebuilt as in Clock tree below
     - 0.15 to 0.18 ns a local branch, and the register file's trunk

The flow fix comes first, because its reports also hide the misses. Once
the shift scenes are added after the tree, the flow's func scenes time
shift's constraints (r24, section Timing by stage), so every repair from the
tree on works without func's bounds. It is one line of the flow. Tried in
r24, it took sign-off's setup slack at 6.66 ns from -4.053 to -0.592 ns,
with the SRAM reads the worst class, and left release 2.0 at 8.33 ns at
+0.648 ns with 204 fewer hold buffers. It is not on main, whose flow still
builds release 2.0's layout.

A two-cycle read of the SRAM was considered and dropped. The SRAM's output
changes on every read, the datapath's in slot 1 and an SPI read in slot 2.
A write leaves it as it was, because the wrapper holds ``A_REN`` low while
writing. A read held for a second cycle therefore cannot share slot 2 with
SPI reads, and moving them would move ``SRAM_BUSY`` at the port.
A read register a cycle later would shift the datapath by a third of a
sample against the model. The useful skew keeps both.

SRAM timing at 6.66 ns
~~~~~~~~~~~~~~~~~~~~~~

The read-data registers sit beside their SRAM, and the leaf tree reaches
them 2.47 to 2.64 ns after ``CLK_OUT`` in r24 (late arrivals, derated). The
reads miss by 0.43 to 0.62 ns. The channel gates' outputs arrive 1.41 to
1.70 ns after ``CLK_OUT``, 0.5 to 1.1 mm from their SRAMs. The setup check
takes the registers' clock early and the SRAM's late, each derated by 5%
below their common point, so an SRAM pin on the first buffer after its
channel gate, with 0.03 ns of wire, gains only 0.36 to 0.68 ns, and five of
the eight reads still fail, by up to 0.11 ns. Taken from the trunk net that
drives the channel gate, through one buffer beside the SRAM (0.2 ns with its
wire), the clock gains 0.59 to 0.89 ns, and the reads keep +0.12 to +0.35 ns
(Caramel-RX design review, finding 34). Every 0.1 ns taken off the read-data
registers' insertion costs the read about 0.09 ns. The flow reports each
read's own setup slack at the tree stage. The SRAM's inputs lose the same
skew. Registered beside the SRAM, with only the slot mux between each
register and its pin, an input path takes about 1 ns plus the pin's setup
(up to 0.85 ns), well inside the 5.7 ns left. The address is computed a
cycle ahead from the slot counter, which already knows the next slot, and
the SPI address and data are held in their registers from the command on, so
no access moves by a cycle. The write data's valid flag is the exception,
since it comes from a falling-edge flop in the slot 0 cycle itself
(Caramel-RX design review, finding 35). The registered write takes its flag
from a source that is final in slot 2 and still holds finding 18's case,
such as the skew buffer's own record of the channel's enable, and the next
slot comes from the slot counter's own next state, rephase skips included.
Hold into the SRAM's pins gains the skew, and its hold buffers go.

Clock tree
~~~~~~~~~~

Release 2.0's 176 local gates cut the registers into 199 branches, and the
tree builder gives each gated net its own leaves and then delays the
shallow branches to the deepest. The doubling from release 1.2's 1,447
buffers to 2,948 is all balancing: 1,747 balancing buffers against 298 for
the same fanout need of about 1,200 (r24, section Clock tree). Fewer
balancing buffers do not lower insertion, which the deepest branch sets. In
r24 that is the register file's read hold register behind its own gate,
with no unit gate above it, at the end of 1.59 ns of trunk against the
0.7 ns budget (Caramel-RX design review, finding 36). The grade's tree aims
at:

* insertion at most 2.55 ns at the slow corner, derated, which leaves
  0.15 ns of the 2.7 ns limit, and skew at most 0.4 ns of 0.6 ns. The
  read-data registers of the SRAMs keep their depth (section SRAM timing at
  6.66 ns), so the aim is set by the deepest branch and not by them;
* about 1,500 buffers: the 1,201 that the fanout limit needs and some 300
  for balance.

The register file's and the DPLL's local gates get a trunk branch of their
own at the west edge, where their registers sit.

Unit gates stay the first cell of their subtree at the unit's end of the
trunk. Each local gate is placed at the centre of its registers and driven
from the unit gate's net at the leaf level, so that a local branch of 9 to
16 loads is the gate and two leaf buffers, where release 2.0's 88 such
branches took 567 buffers. The SRAMs take their clock as above, where the
tree builder does not balance it. The flow reports fanout and balancing
buffers at the tree stage (``make tree-split``), and a run that needs more
than 1,800 is read before it routes.

Ports and interfaces at 6.66 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Receiver capture. Data change 0.5 to 1.8 ns after ``CLK_OUT`` and are
  taken on the falling edge, now 3.33 ns after the rising one, behind the
  capture branch's insertion. On r24's routed layout the capture flops keep
  +2.852 ns of setup at the slow corner, and their hold is part of the
  +0.118 ns fast-corner figure. We assume that the receiver macro runs at
  600 Mb/s a lane with the data window of its present views, as the
  integration notes state for the grade.
* Output bus at 75 MHz. Data and strobe are judged against the same
  ``out_clk`` edge, so the period does not enter. r24 keeps +0.569 ns
  against the 1.5 ns window at 10 pF, and the receiver's valid window is
  13.32 - 2 x 1.5 = 10.3 ns.
* SPI. MISO (12 ns from the falling edge) and MOSI (2 ns hold, 13 ns setup)
  are unchanged. Writes and reads cross in one core period, 6.66 ns, which
  the flow fix above leaves to the crossing logic.
* Frame clock. The pad path to the synchroniser is bounded to 6.66 ns in
  both modes, against an arrival of 2.59 ns on release 2.0's layout (shift
  mode keeps +4.31 ns at 6.66 ns in r24). The phase register updates five
  cycles after the pad edge, 33.3 ns, against the nine allowed.
* ``pll_lock`` has one core period to its pad. Its path takes 5.98 ns at
  the slow corner in r24, 4.57 ns of it in the pad at 10.2 pF, and keeps
  +0.684 ns in both modes (+0.184 ns at the tree stage).
* Reset recovery keeps +0.674 ns at the slow corner (r24), the falling-edge
  release stages' half period included.

* ADC side. The DPLL's clamp admits frame periods of 85.3 to 109.7 core
  cycles, 568 to 731 ns at 6.66 ns, so the probe must run its frame clock at
  the grade's 1.5625 MHz: at 1.25 MHz (120.1 cycles) the loop never locks.
  Carriers step by the frame rate, 1.5625 MHz, so 5 MHz cannot be set, and a
  lane's skew tolerance of 0.2 bit is 0.33 ns at 600 Mb/s against 0.42 ns
  (Caramel-RX design review, finding 38). The interface specification will
  give the grade's figures beside the 120 MHz ones.

No port behaviour moves in cycles. In time, every ADC-related figure scales
with the period, and the chip bench runs the grade with its frame clock,
lanes and windows scaled from ``+period_ns`` (``make bench-150``). Its
frame clock is 800 ns times 6.66 / 8.33, 639.6 ns, which is 96.04 core
cycles, as 800 ns is at 8.33 ns.

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 2.0's standard-cell power is almost all switching (leakage
0.01 mW at the typical corner), so it scales with the clock. From run r23
by unit, at full load:

.. list-table::
   :header-rows: 1

   * - unit or class
     - r23, 120 MHz
     - estimate, 150 MHz
   * - lane receivers and frame lane
     - 3.69 mW
     - 4.61 mW
   * - word aligner
     - 2.36 mW
     - 2.95 mW
   * - skew buffers
     - 1.23 mW
     - 1.54 mW
   * - NCO and mixer
     - 2.91 mW
     - 3.64 mW
   * - CIC
     - 7.68 mW
     - 9.60 mW
   * - DPLL, Farrow, framer and register file
     - 4.59 mW
     - 5.74 mW
   * - clock tree
     - 6.79 mW
     - 8.49 mW
   * - rest
     - 3.67 mW
     - 4.59 mW
   * - standard cells
     - 32.92 mW
     - 41.2 mW, bound 55.0 mW
   * - idle standard cells
     - 3.40 mW (10.3%)
     - 4.7 mW (11.3%) with the SRAM clocks of finding 34, bound 15%
   * - pad ring
     - 79.2 mW
     - 99.0 mW
   * - receiver bias (assumed view, does not scale) and SRAMs
     - 9.7 and 4.7 mW
     - 9.7 and 5.9 mW
   * - ``power_mw``
     - 126.5 mW
     - 156 mW, bound 172.0 mW

The fixes add about 300 flops beside the SRAMs and remove some 1,400 tree
buffers, which we take as even. Static drop follows the core's current,
which grows 1.20 times because the receiver's bias does not scale, so r23's
1.65% on ``VDD`` and 1.50% on ``VSS`` become about 2.0% and 1.8% against
3%.

Order of work
~~~~~~~~~~~~~

1. The chip bench follows ``+period_ns`` and runs the grade
   (``make bench-150``, run r25). It is locked again, with its pending
   list, before the RTL changes. The grade gets a sign-off configuration
   and limits of its own, locked as the 120 MHz grade's are, with
   ``core_clk`` at 6.66 ns, ``out_clk`` at 13.32 ns, ``bench_out_mbps`` at
   least 1,600 and the grade's power goal (finding 39), and the interface
   specification gets the grade's figures (finding 38).
2. The flow fix for func scenes, judged on release 2.0's RTL at 8.33 ns and
   at 6.66 ns.
3. The tree as above, judged at the tree stage.
4. The RTL changes: SRAM input registers, the CIC and Farrow sums, and any
   retiming left, each with its reason in section RTL freeze.
5. The layout at 6.66 ns, signed off at that period, and again at 8.33 ns
   from the same layout.

Deep-buffer derivative
----------------------

Release 4.0 adds a deep-buffer derivative, sold beside the base product.
Each channel is delayed in one ``RM_IHPSG13_1P_1024x16_c2_bm_bist`` in
place of the 512-word macro, by 0 to 960 samples instead of 0 to 480. The
derivative drops into the base product's board. Package, 3.04 mm die,
pinout, pad ring, bond pads, receiver macro and its placement, clocks, modes
and port names are the same, and the register map differs only in the
width of the delay and SRAM address fields and in INFO (Caramel-RX
interface specification, section Deep-buffer derivative). As with release
3.0's base layout, one layout of the derivative is closed at 6.66 ns and
sold at both speed grades. Both products are built from the same commit, and the base product
does not move: its DEF stays byte for byte release 3.0's.

Delay range
~~~~~~~~~~~

The delay counts samples, so its range in time shrinks as the ADC gets
faster.

.. list-table::
   :header-rows: 1

   * - product
     - delay
     - 40 MS/s (120 MHz grade)
     - 50 MS/s (150 MHz grade)
   * - base product
     - 0 to 480 samples
     - 12.0 us
     - 9.6 us
   * - deep-buffer derivative
     - 0 to 960 samples
     - 24.0 us
     - 19.2 us

At 50 MS/s the base product reaches only 9.6 us, a fifth less than at
40 MS/s. The derivative reaches 19.2 us there, 1.6 times the base
product's range at 40 MS/s. At 1,540 m/s in tissue, 12.0 us is 18.5 mm of
one-way path difference between channels and 24.0 us is 37.0 mm.

Memory
~~~~~~

From the kit's LEF and Liberty:

.. list-table::
   :header-rows: 1

   * - figure
     - 512x16 (base product)
     - 1024x16 (derivative)
   * - size
     - 236.8 x 191.34 um, 45,309 um2
     - 236.8 x 336.46 um, 79,674 um2
   * - eight macros
     - 362,475 um2
     - 637,390 um2 (+274,915)
   * - read access, slow corner, lowest input slew over the load range
     - 6.25 to 6.39 ns
     - 7.12 to 7.25 ns
   * - read access, fast corner
     - 2.26 to 2.35 ns
     - 2.58 to 2.67 ns
   * - internal energy per access, typical (pJ, the library's unit)
     - read 19.57, write 23.47
     - read 26.49 (+35%), write 32.92 (+40%)
   * - leakage, typical
     - 99.0 nW
     - 198.0 nW

The macro keeps its width and pin edge and grows by 145.12 um in height.
Its read is 0.86 to 0.87 ns slower at the slow corner, which decides the
read scheme below.

One RTL, two products
~~~~~~~~~~~~~~~~~~~~~

``rtl/caramel_pkg.sv`` sets the skew buffer's depth from the define
``CARAMEL_DEEP``, and every width of the skew buffers, the register file
and the chip top follows from it:

.. list-table::
   :header-rows: 1

   * - constant
     - base product
     - derivative
   * - ``SKEW_WORDS``
     - 512
     - 1024 (``CARAMEL_DEEP`` defined)
   * - ``SKEW_ADDR_W``, ``DELAY_W``
     - 9
     - 10
   * - ``DELAY_MAX``, ``SKEW_WORDS - SKEW_WORDS/16``
     - 480
     - 960
   * - ``WRITTEN_MAX``, the saturating written-sample count
     - 481
     - 961
   * - ``DEPTH_CODE``, ``SKEW_ADDR_W - 9``
     - 0
     - 1
   * - INFO, ``{DEPTH_CODE, REVISION, CHANNELS, CIC_ORDER}``
     - 0x0283
     - 0x1283

The design description picks the product. ``make grade-design`` writes the
derivative's, ``design_deep.json`` at 8.33 ns and ``design_deep_150.json``
at 6.66 ns, from ``design.json`` (``scripts/grade_design.py --deep``). They
swap ``rtl/sram_512x16.sv`` for ``rtl/sram_1024x16.sv`` and the 512-word
macro for the 1024-word one, and define ``CARAMEL_DEEP``. Nothing else
differs. The slot schedule (slot 0 write, slot 1 read, slot 2 SPI access),
the rules of the interface specification's section Where requests meet,
the resets and test mode are the base product's.

Each product has a layout of its own, closed at 6.66 ns:

* ``make`` builds the base product in ``build/caramel_rx`` with
  ``flow/settings.tcl``.
* ``make PRODUCT=deep`` builds the derivative in ``build/caramel_rx_deep``,
  with ``flow/settings_deep.tcl`` read over ``flow/settings.tcl``. It names
  the 1024-word macro and the SRAM clock of the next section.

Four sign-off configurations judge the two layouts:

.. list-table::
   :header-rows: 1

   * - configuration
     - product
     - ``core_clk``
     - layout
   * - ``signoff/caramel_rx.toml``
     - base product
     - 8.33 ns
     - ``build/caramel_rx``
   * - ``signoff/caramel_rx_150.toml``
     - base product
     - 6.66 ns
     - ``build/caramel_rx``
   * - ``signoff/caramel_rx_deep.toml``
     - derivative
     - 8.33 ns
     - ``build/caramel_rx_deep``
   * - ``signoff/caramel_rx_deep_150.toml``
     - derivative
     - 6.66 ns
     - ``build/caramel_rx_deep``

Each includes its own locked limits, the shared part
``signoff/caramel_rx_common.toml`` and its product's part,
``signoff/base_product.toml`` or ``signoff/deep_product.toml``, which names
the built files and the SRAM. The derivative's limits keep the base grades'
bars and goals and add one, that the bench checks a delay of 960 samples
sample for sample (``bench_delay_max_samples``).

SRAM read of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We keep the base product's one-cycle read, by useful skew. The SRAM must be
clocked ahead of its read-data register by the derated access less the
period, plus the capture's setup, the uncertainty and the read-valid gate,
less the credit for the common clock path:

.. list-table::
   :header-rows: 1

   * - term, slow corner
     - 512x16
     - 1024x16
   * - read access, derated by 5%
     - 6.56 to 6.71 ns
     - 7.48 to 7.61 ns
   * - less the period
     - -6.66 ns
     - -6.66 ns
   * - setup of the capture flop (a scan flop)
     - 0.33 ns
     - 0.33 ns
   * - uncertainty
     - 0.25 ns
     - 0.25 ns
   * - read-valid gate
     - 0.15 ns
     - 0.15 ns
   * - reconvergence credit
     - about -0.17 ns
     - about -0.17 ns
   * - SRAM clock ahead of its capture register
     - 0.46 to 0.61 ns
     - 1.38 to 1.51 ns

At the 7.16 ns that we take from the range, the derated access is 7.52 ns
and the SRAM must run 1.42 ns ahead, so the aim is about 1.4 to 1.5 ns.

Release 3.0 takes each SRAM's clock from the trunk net of its channel gate,
through one buffer beside the SRAM, and puts the SRAMs 0.8 to 1.3 ns ahead
of their read registers (section SRAM timing at 6.66 ns). On the
derivative's first tree (run r33) that scheme left the reads at -0.32 to
-0.47 ns at the tree stage, and a root buffer beside the test mux with one
buffer for each SRAM group gained nothing, because the group wires of up to
1.6 mm either took three buffer stages or slowed the SRAM's clock edge to
0.64 ns, which lengthens its access by 0.17 ns.

The insertion limit bounds the other side. A read-data register may sit at
most 2.7 ns after ``CLK_OUT``, and the derivative's tree already puts them
at 2.6 ns, so the SRAM clock must reach the pin within about 0.8 ns of
``CLK_OUT``. Three changes together give that:

* The SRAMs stand beside the receiver (section Floorplan of the derivative),
  within 0.8 mm of ``CLK_OUT``.
* The SRAMs take the receiver's clock through a test mux of their own
  (``u_sram_clk_mux``), ahead of the tree's root buffer and the core
  clock's mux, whose 0.56 ns then count on the register side only. One
  ``sg13g2_buf_16`` beside the mux drives each group of four, and one
  ``sg13g2_buf_8`` in each pin channel drives its facing pair, so that the
  clock pins see a 0.05 ns edge.
* The read-data register takes the SRAM word and the valid flag apart, and
  the valid gate follows it (0.15 ns). Each SRAM's read-data and
  register-port data gates take their clock one ``sg13g2_buf_1`` later
  (0.08 ns), which the insertion limit still allows.

In run r33, built again unchanged as run r35, the SRAM clocks arrive
0.72 ns after ``CLK_OUT`` and the reads keep +0.139 ns and more at the tree
stage and +0.106 ns and more at the final stage (``make sram-reads``,
``runs/r35/``). The base product keeps release 3.0's
SRAM clock and RTL.

Two other schemes were considered and dropped:

* A two-cycle read. Its window is 13.32 ns, which leaves
  13.32 - 7.52 - 0.33 - 0.25 - 0.15 = 5.07 ns of margin. A write does not
  change the SRAM's output (Caramel-RX design review, finding 37), but every
  read does, and each instant holds two reads (the datapath's and, when one
  is pending, the SPI port's) and one write. A read held for two cycles
  needs the edge after it to leave the output alone, so each of the two
  reads would need a write after it. With slot 0 write, slot 1 read and
  slot 2 SPI access, an SPI read in slot 2 changes the output before the
  slot 1 read is captured at the next slot 0, and every order of the three
  slots leaves one read followed by the other. The SPI read would then
  have to stall the channel's datapath read for an instant or be refused
  while the channel runs, which changes the interface, or be captured a
  cycle later on a delayed clock, which is useful skew again.
* A capture on the falling edge, 1.5 cycles after the read. At the fast
  corner the access takes 2.58 ns, less than half a period (3.33 ns), so
  the access at the next rising edge overwrites the output before the
  falling edge takes it.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die, pad ring, bond pads and the receiver at the south centre of the
core are the base product's, placed by the same scripts. Only the SRAMs
move. In the base product they stand in pairs at the west core edge and in
a row along the north edge, up to 1.6 mm from ``CLK_OUT``. The 1024-word
macro is 336.46 um tall, almost the receiver's 320 um, so four fit on each
side of the receiver along the south core edge, in two columns of facing
pairs flush with the west and east core edges:

* The lower SRAM of each pair is mirrored, so that the pair shares a 60 um
  pin channel at the receiver's height. Each channel opens into the 40 um
  gap between its block's columns and into the core above the receiver,
  where the lanes and the aligner sit.
* Channels 0 to 3 stand west of the receiver and 4 to 7 east of it, beside
  their lane receivers. The data then flow from the receiver through the
  lanes and aligner above it into the skew buffers beside it, north into
  the demodulator and the resampler, and east to the bus pads.
* A block is two macros and one gap wide, 513.6 um. The core is the
  smallest that leaves this beside the receiver with the SRAM's 6 um halo,
  1755.3 um square at 54% (the base product's is 1628 um at 52%). Outside
  the macros the standard cells with scan fill 36% of the core at the
  floorplan, against the base product's 38%.
* Halos, the Metal1 margin along each SRAM edge and the grid over the
  SRAMs (Metal5 stripes 2 um wide every 16 um across the macro's Metal4
  supply pins, to TopMetal1) are the base product's. The taller macro takes
  21 stripes.

Run r33 placed this floorplan and routed it globally at 6.66 ns without
overflow. Run r35, the same layout built again, records the router's
demand map (``runs/r35/congestion_groute.png``) and the placement's paths.

Placement keeps the base product's 0.8 ns SRAM lead in the constraints,
which leaves the SRAM reads at -0.626 ns in the flow's own placement
report. Timed with the derivative's lead of 1.6 ns (``make stage-paths
PRODUCT=deep STAGE=place SRAM_LEAD_NS=1.6``), the placed database reads
-0.285 ns, at the receiver capture flops, within 5% of the period. Placed
with that lead instead, the tree put the read-data registers 2.763 ns after
``CLK_OUT``, over the limit (run r34).

The receiver's outline is empty in the GDS, since the macro is a black
box, and with the SRAM column and the lane logic beside it the 800 um
window over it (1200, 400) - (2000, 1200) um reads 23.6 to 24.2% on
Metal2 to Metal4 after the usual fill, under the kit's 25%. The derivative's
fill therefore refills any window under 27% more densely, in pieces of the
free area's own shape, which brings that window to 28.6, 26.9 and 32.0%
(run r35). The base product's fill is unchanged.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register tree is the base product's, built by the same script. The
SRAM clocks and the read-data gates follow section SRAM read of the
derivative. In run r33 (and r35) the tree reaches its registers 2.309 to
2.658 ns after ``CLK_OUT`` at the final stage (limit 2.7 ns), the read-data
registers among the latest, and the SRAM clock pins 0.72 ns after it, which the clock check
lists apart as the stated useful-skew exception.

Power and IR drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beyond a few flops, only the SRAMs change in power. We estimate the
derivative from release 3.0's release run (r32) at both grades, as follows.

* The power reports give the macros as one row, the receiver and the eight
  SRAMs together. The receiver's view states its bias as leakage, 9.60 mW
  at every clock (8 mA at 1.2 V). The eight SRAMs therefore draw
  15.70 - 9.60 = 6.10 mW at 6.66 ns and 5.35 mW at 8.33 ns, 0.76 and
  0.67 mW a macro.
* With every channel off and the SRAM enables low, the macros draw 9.92 and
  9.86 mW, so 0.32 and 0.26 mW of the SRAMs' power does not come from
  accesses. We keep that part, because the 1024-word macro's pin energies
  lie within 10% of the 512-word macro's.
* The rest, 5.78 and 5.10 mW, is accesses. Every enabled instant holds one
  write and one read, so it splits as their energies do, 54.5% writes
  (23.47 of 43.04 pJ) and 45.5% reads. Writes grow by 40% and reads by 35%,
  38% together.
* Leakage at the typical corner grows from 99.0 to 198.0 nW a macro,
  0.8 uW for all eight, which does not show in these figures.
* Standard cells gain about 50 flops (a bit on each skew buffer's pointers,
  delay copy, fill count and SRAM address register, and on the register
  file's delays and SRAM address), and the SRAM clock gains its root and
  group buffers with their longer wires. We allow 0.3 mW at 6.66 ns and
  0.25 mW at 8.33 ns, against 3.34 mW for the skew buffers' 784 registers
  at 6.66 ns.

Release 3.0's columns are r32's rows, with the SRAMs split as above.

.. list-table::
   :header-rows: 1

   * - item (mW, typical, func)
     - release 3.0, 6.66 ns (r32)
     - derivative, 6.66 ns (estimate)
     - release 3.0, 8.33 ns (r32)
     - derivative, 8.33 ns (estimate)
   * - SRAM writes
     - 3.15
     - 4.42
     - 2.78
     - 3.90
   * - SRAM reads
     - 2.63
     - 3.56
     - 2.32
     - 3.14
   * - SRAMs apart from accesses
     - 0.32
     - 0.32
     - 0.26
     - 0.26
   * - eight SRAMs
     - 6.10
     - 8.29
     - 5.35
     - 7.29
   * - receiver bias (assumed view)
     - 9.60
     - 9.60
     - 9.60
     - 9.60
   * - macros
     - 15.70
     - 17.89
     - 14.95
     - 16.89
   * - standard cells
     - 45.23
     - 45.5
     - 37.98
     - 38.2
   * - pad ring
     - 96.61
     - 96.61
     - 79.16
     - 79.16
   * - ``power_mw``
     - 157.54
     - 160.0
     - 132.10
     - 134.3
   * - bound
     - 172.0
     - 172.0
     - 137.6
     - 137.6

The derivative keeps 12.0 mW under the bound at 6.66 ns and 3.3 mW at
8.33 ns. The 8.33 ns grade is the tight one, because its bound is release
2.0's 137.6 mW and the SRAMs take 1.94 mW of the 5.5 mW that release 3.0
left there.

Note that the estimate keeps sign-off's activity and so predicts sign-off's
``power_mw``, not the most the SRAMs can draw. Sign-off reads 0.72 mW of
accesses a macro at 6.66 ns, about a third of one write and one read in
every instant at the Liberty's energies (50 M x 43.04 pJ = 2.15 mW). We
have not traced whether the workload's activity or the power run's state
probabilities make that difference. At the full rate the eight 1024-word
SRAMs would draw 23.8 mW at 6.66 ns and 19.0 mW at 8.33 ns, against 17.2
and 13.8 mW for the 512-word ones, which would put even the base product
at about 140.5 mW at 8.33 ns, over its 137.6 mW bound.

Release 3.0 reads a static drop of 1.78% on ``VDD`` and 1.60% on ``VSS``
at 6.66 ns, and 1.70% and 1.54% at 8.33 ns, against 3%. The core grid
carries the standard cells and the macros, 60.93 mW at 6.66 ns and
52.93 mW at 8.33 ns, and sign-off's drop leaves the pad power out
(run r04). The derivative adds about 2.5 and 2.2 mW there, 4.1%. With the
whole drop scaled by the core's current it would read at most 1.85% and
1.67% at 6.66 ns, and 1.77% and 1.60% at 8.33 ns.

That is an upper bound. The worst drop lies at the receiver's supply bars,
which draw a fixed 8 mA from the TopMetal2 mesh alone (run r04), while the
added current enters at the SRAMs along the west and north core edges,
beside the supply ring. Over each SRAM the grid lays Metal5 stripes 2 um
wide every 16 um across the macro's upright Metal4 supply pins, and these
rise to the TopMetal1 straps. The stripes keep their length, the macro's
236.8 um width, and cross the same straps, but the taller macro takes 21
of them where the 512-word macro takes 12. At 6.66 ns each stripe then
carries 0.86 mA / 21 = 0.041 mA against 0.64 mA / 12 = 0.053 mA, about a
fifth less, so the drop along the stripes falls. The straps and mesh above carry the
whole macro's current, 36% more. In run r04, the last that located the
drop, the worst SRAM pins read 8.8 mV on ``VDD`` and 7.0 mV on ``VSS``
against 21.7 and 19.5 mV at the receiver's bars. Even 1.36 times those,
12.0 and 9.5 mV, stays well under the worst point. The derivative's own
sign-off gives the figures.
