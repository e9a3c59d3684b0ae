Caramel-RX interface specification
==================================

Caramel-RX receives eight serial-LVDS ADC lanes and the ADC frame lane through
the receiver macro, and sends eight channels of complex baseband samples,
resampled onto the probe's frame clock, on a 24-bit bus. This note gives what
is seen at every port and register, and the arithmetic of the datapath exactly
enough to build a bit-accurate model from. Sizes, floorplan and clocking are in
the plan (Caramel-RX plan). The chip is sold as the base product and as the
deep-buffer derivative, whose skew buffers are twice as deep (section
Deep-buffer derivative). Where this note names no product, it holds for both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - function
   * - ``adc_d_p[7:0]``, ``adc_d_n[7:0]``
     - inout
     - south
     - data lanes 0 to 7 (channel k on lane k), to the receiver macro
   * - ``adc_fco_p``, ``adc_fco_n``
     - inout
     - south
     - ADC frame lane, to the receiver macro
   * - ``adc_dco_p``, ``adc_dco_n``
     - inout
     - south
     - ADC data clock, 120 or 150 MHz by grade; carries ``core_clk``
   * - ``rx_avdd``, ``rx_avss``
     - inout
     - south
     - receiver analog supply, to the macro alone
   * - ``out_data[23:0]``
     - out
     - east
     - output bus; ``out_data[3:0]`` carry the scan outputs while ``test_mode`` is high
   * - ``out_strobe``
     - out
     - east
     - high during the first word of each output frame, or during all its
       words when ``CTRL.FRAME_STROBE`` is set (revision 2)
   * - ``out_clk``
     - out
     - east
     - forwarded bus clock, ``core_clk`` divided by 2
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - west
     - SPI mode 0 register port
   * - ``spi_miso``
     - out
     - west
     - SPI read data
   * - ``frame_clk``
     - in
     - west
     - probe frame clock, 1.25 or 1.5625 MHz nominal by grade, asynchronous
   * - ``rst_n``
     - in
     - west
     - chip reset, active low, asynchronous assertion
   * - ``pll_lock``
     - out
     - west
     - frame-clock loop locked
   * - ``test_mode``, ``scan_en``, ``scan_clk``
     - in
     - west
     - scan controls; ``test_mode`` and ``scan_en`` are low in functional use
   * - ``scan_in[3:0]``
     - in
     - west
     - scan chain inputs

Speed grades
------------

The chip is sold in two speed grades from one layout (Caramel-RX plan,
section 150 MHz grade). ``core_clk`` is the ADC's data clock, and every
schedule counts core cycles: four bits a lane, three cycles a sample, 96 a
nominal frame period and two an ``out_clk`` period. Ports, registers and
cycle timing are therefore the same in both grades, and every ADC-related
rate of the 150 MHz grade is 1.25 times that of the 120 MHz grade. Where
this note gives a time or a rate in the text, it is the 120 MHz grade's.

.. list-table::
   :header-rows: 1

   * - figure
     - 120 MHz grade
     - 150 MHz grade
   * - ADC
     - 40 MS/s, 480 Mb/s a lane
     - 50 MS/s, 600 Mb/s a lane
   * - ``adc_dco_p``, ``core_clk`` (period ``T``)
     - 120 MHz, 8.33 ns
     - 150 MHz, 6.66 ns
   * - receiver samples at ``(4*s + p + 0.5) * T/16``
     - 0.26 to 8.07 ns, 0.52 ns apart
     - 0.21 to 6.45 ns, 0.42 ns apart
   * - lane skew tolerance, 0.2 bit
     - 0.42 ns
     - 0.33 ns
   * - ``frame_clk``, nominal (96 core cycles)
     - 1.25 MHz, 800 ns (799.68 ns at 8.33 ns)
     - 1.5625 MHz, 640 ns (639.36 ns at 6.66 ns)
   * - ``frame_clk`` inside the DPLL's clamp (85.3 to 109.7 core cycles)
     - 711 to 914 ns (1.09 to 1.41 MHz)
     - 568 to 731 ns (1.37 to 1.76 MHz)
   * - carrier step, nominal frame clock
     - 1.25 MHz (5 MHz at ``NCO_MULT`` = 4)
     - 1.5625 MHz (4.6875 MHz at 3, 6.25 MHz at 4)
   * - ``out_clk``
     - 60 MHz, 16.66 ns
     - 75 MHz, 13.32 ns
   * - payload, nominal frame clock
     - 8 x 5 MS/s complex, 1,280 Mb/s
     - 8 x 6.25 MS/s complex, 1,600 Mb/s (1,601.6 Mb/s at 639.36 ns)
   * - ``spi_sclk``, ``scan_clk``
     - up to 20 MHz, 25 MHz
     - unchanged
   * - longest channel delay, base product (480 samples)
     - 12.0 us
     - 9.6 us
   * - longest channel delay, deep-buffer derivative (960 samples)
     - 24.0 us
     - 19.2 us

The probe must run the grade's own frame clock. At 6.66 ns a 1.25 MHz frame
clock is 120.1 core cycles and needs ``F`` = 35,755,603, below the clamp's
39,146,838, so the DPLL never locks (Caramel-RX design review, finding 38).
A 1.5625 MHz frame clock at 8.33 ns is 76.8 cycles and needs 55,901,684,
above the clamp's 50,331,648, so it never locks either. Carriers are whole
multiples of the frame clock, which is why the 150 MHz grade cannot set
5 MHz (3.2 steps). The SPI port and the scan clock do not run from
``core_clk`` and keep their rates in both grades.

ADC input
---------

Each lane carries 12-bit two's complement samples, MSB first, at four bits
per ``core_clk`` cycle. The frame lane is high for the first six bits
of every word (bit 11 to bit 6) and low for the last six. The receiver macro
samples every lane at four phases per bit and presents, on each rising edge of
``CLK_OUT``, the 16 samples of each lane taken during the cycle before:

``RX_DATA[16*L + 4*s + p]`` is lane ``L`` (0 to 7 data, 8 frame), bit slot
``s`` (0 earliest), phase ``p`` (0 earliest), taken at
``(4*s + p + 0.5) * T/16`` after the start of the cycle, with ``T`` the core
period.

Per-lane tracking (``lane_rx``) picks one phase per lane and emits four bits a
cycle, three or five when the chosen phase wraps across a slot boundary, so
that no bit is lost or repeated while a lane drifts. ``word_align`` finds the
word boundary on the frame lane and cuts all eight data lanes at that boundary,
so that lane skews of up to 0.2 of a bit period in either direction against
the frame lane at alignment give the correct words. Four phases a bit resolve
a lane's position against the frame lane only within a window 0.75 of a bit
wide, which is why the tolerance is not larger. Drift after alignment is
followed without limit. Lane tracking is described in the plan
(Caramel-RX plan, section Lane receiver).

Reference timeline
------------------

All datapath timing below counts core cycles ``t`` from the chip reset. Edge
``t`` is the rising ``core_clk`` edge that starts cycle ``t``, and a register's
value in cycle ``t`` is the one it took at edge ``t``. Cycle 0 follows the
second rising edge after ``rst_n`` rises (two synchroniser stages); registers
still hold their reset values in it and first change at edge 1. ``t`` is not
restarted by the soft reset.

The slot schedule and the decimation periods run on the grid time
``u = t + K``. ``K`` is 0 from the chip reset. The grid is set at the frame
lane's first word boundary after the frame lane acquires (after chip reset,
soft reset, or a channel enabled while every channel was off): the counters
skip 0, 1 or 2 cycles, and ``K`` grows by that skip, so that the instant that
takes the samples of that frame word starts exactly three cycles after the
cycle in which the word aligner first holds the whole frame word. A boundary
found after a loss of word alignment leaves the grid alone. With the ADC's
timing unchanged, every later setting skips 0 cycles. Because the ADC's
frame word fixes the grid, chips on one ADC clock write every ADC sample at
the same grid position whatever their reset times, and so mix it at the
same instant. Chips reset at different times decimate on periods a whole
number of instants apart, so their outputs of one instant agree only to
within the cubic interpolation's own error, which grows toward the band
edge: about 12% of the amplitude for a baseband tone at a quarter of the
output rate (11.6% from the Farrow formulas below). All datapath state is
zero when the grid is set, so the skip changes no output.

* Slot ``u mod 3``: slot 0 writes the new sample of every channel into its
  skew buffer, slot 1 reads the delayed sample, slot 2 serves SPI access to
  the SRAMs.
* Sample instant ``n = floor(u / 3)``. Each channel takes one 12-bit sample
  ``x[n]`` per instant. The aligned ADC sample ``m`` of a channel is written
  at instant ``n = m + L``, where the offset ``L`` is fixed from word
  alignment until the next reset or loss of frame alignment, and is the same
  for all channels.
* Decimation period ``floor(u / 24)``. Decimated sample ``k`` of a stream
  covers instants ``8k`` to ``8k + 7`` and is visible to the resampler from
  ``u = 24(k + 2)`` on.
* ``s(u) = (u mod 24) + 1`` is the position of a cycle in the decimation
  period as seen by the resampler (1 to 24).

Datapath arithmetic
-------------------

All shifts ``>>>`` are arithmetic (floor). ``sat_w(v)`` clamps ``v`` to the
range of a ``w``-bit two's complement number.

Skew buffer
   ``skew_buf`` of channel ``c`` writes ``x[n]`` at address ``A(n)``
   (modulo the buffer depth of 512 words, or 1,024 on the deep-buffer
   derivative) and reads address ``A(n) - d`` in slot 1, so that
   ``y[n] = x[n - d]`` with ``d`` the channel's delay. ``A`` is 0 after a
   chip or soft reset. It holds while the channel is disabled and advances at
   every slot 0 while the channel is enabled. A grid skip that passes over a
   slot 0 leaves ``A`` one behind the count of enabled instants. The stored
   word is ``x`` sign-extended to 16 bits; the datapath reads bits 11 to 0.
   A channel's lane receiver stops with its clock,
   so an enabled channel first acquires its lane again and is matched to the
   frame lane. Until then, at most five tracking windows and 24 cycles after
   the enable (344 cycles at the reset ``TRACK``), it writes zero samples,
   which count as written. While word alignment is lost, every enabled
   channel writes zero samples, which count as written. ``y[n]`` is zero
   until the channel has written ``d + 1`` samples since the last chip or
   soft reset, the last change of its delay or the last time it was enabled
   (the count saturates at 481, or 961 on the deep-buffer derivative). While
   a channel is disabled, ``y[n]`` is zero and nothing is written. The delay
   register is sampled at every slot 0: a delay written in the cycle of a slot
   0 takes effect at the next one.

NCO
   One phase per instant, common to all channels:
   ``phi[n] = (M * theta(t)) mod 2**32`` in the cycle ``t`` with ``u = 3n``,
   where ``theta(t)`` is the DPLL phase in cycle ``t`` and ``M`` is
   ``NCO_MULT`` (carrier = ``M`` x frame clock, 5 MHz for ``M`` = 4 in the
   120 MHz grade). With
   ``p = phi[31:22]``:

   ``SIN(p) = round(8191 * sin(2*pi*(p + 0.5) / 1024))`` and
   ``COS(p) = SIN((p + 256) mod 1024)``, 14-bit signed. Rounding is to the
   nearest integer (no value lies on a half).

Mixer
   ``uI[n] = (x*COS(p) + 1024) >>> 11`` and ``uQ[n] = (-x*SIN(p) + 1024) >>> 11``,
   14-bit signed (the products never exceed 16,775,168 in magnitude).

CIC
   Order ``N`` (``INFO.CIC_ORDER``, 3 in this chip), decimation 8,
   differential delay 1, register width ``W = 14 + 3N``, all sums modulo
   ``2**W``. For each of the 16 streams (``2c`` is I of channel ``c``, ``2c+1``
   is Q):

   * integrators: ``I0[n] = u[n]``, ``Ij[n] = Ij[n-1] + I(j-1)[n]`` for
     ``j = 1..N``
   * decimation: ``v[k] = IN[8k + 7]``
   * combs: ``C0[k] = v[k]``, ``Cj[k] = C(j-1)[k] - C(j-1)[k-1]``
   * output: ``w[k] = CN[k]`` as a ``W``-bit signed number, then
     ``z[k] = sat_16((w + 2**(sh-1)) >>> sh)`` with ``sh = CIC_SHIFT`` (for
     ``sh = 0``, ``z = sat_16(w)``).

   All integrator and comb state starts at zero at chip or soft reset, so
   ``w[k]`` equals the FIR form ``sum h[i] u[8k + 7 - i]`` of
   ``((1 - z**-8) / (1 - z**-1))**N`` over the inputs since that reset.

DPLL
   ``theta`` is a 32-bit phase (one frame period is ``2**32``) and ``F`` a
   32-bit frequency word, ``F0 = 44739243`` (``round(2**32/96)``) after reset,
   clamped to ``[39146838, 50331648]`` (``F0`` plus or minus ``F0 >> 3``).
   Every cycle ``theta(t+1) = theta(t) + F(t)``, modulo ``2**32``, except at an
   update.

   A rising ``frame_clk`` edge at the pad between core edges ``tp - 1`` and
   ``tp`` is seen in cycle ``tp + 1``. Its phase error is
   ``e = theta(tp + 1)`` as a signed 32-bit number. The update is applied at
   edge ``tp + 4``:

   * tracking: ``theta(tp+4) = theta(tp+3) + F(tp+3) - (e >>> KP)`` and
     ``F(tp+4) = clamp(F(tp+3) - (e >>> KI))``
   * acquiring (the first edge after a reset or after a missing frame clock,
     or ``|e| >= 2**30``): ``theta(tp+4) = theta(tp+3) + F(tp+3) - e``, ``F``
     unchanged; the loop then tracks.

   After a chip or soft reset the loop sees no edge before the reset's cycle
   3 (section Resets): a rise before core edge 1, or a frame clock that is
   already high when the reset ends, is not an edge, and the next rise
   acquires.

   ``KP`` and ``KI`` are ``DPLL_GAIN`` fields. The frame clock is missing when
   256 cycles pass without an edge; ``F`` then holds and the next edge
   acquires. ``pll_lock`` rises after eight consecutive tracking edges with
   ``|e| < 2**27`` and falls after four consecutive edges with
   ``|e| >= 2**28``, on a missing frame clock, and at any reset.
   ``pll_lock`` changes at edge ``tp + 4`` of the edge that decides it. On a
   missing frame clock it falls, and ``FRAME_MISSING`` is set, at edge
   ``s + 257`` after an edge seen in cycle ``s``.

   From the pad edge to the updated phase register is at most five cycles,
   within the nine that the requirements allow. "Without contention" means
   that no other frame-clock edge arrived in the eight cycles before.

Output instants
   ``q(t) = theta(t)[31:30]``. A register ``nq`` holds the next quarter
   expected (``nq = 1`` at reset, and ``q + 1`` of the phase loaded by an
   acquisition). Cycle ``t`` is an output instant (a tick) when
   ``(q(t) - nq) mod 4`` is 0 or 1; ``nq`` then becomes ``q(t) + 1``. An
   acquisition loads ``nq`` from the loaded phase at edge ``tp + 4``, so
   cycle ``tp + 4`` is never a tick. A tick in cycle ``tp + 3``, the update's
   cycle, uses ``theta(tp + 3)``. With ``rem = theta(t)[29:0]`` when
   ``q(t) = nq`` and 0 otherwise:

   ``sub = min(65535, (rem * 96) >> 16)`` and
   ``mu = min(65535, ((s(u) * 65536 - sub) * 2731) >> 16)``, with ``u`` the
   grid time of the tick's cycle.

Farrow
   For each stream, with ``x_-1, x0, x1, x2`` the four newest decimated
   samples visible in the tick's cycle (``x2`` newest):

   * ``c0 = x0``
   * ``c1 = ((6*x1 - 2*x_-1 - 3*x0 - x2) * 10923 + 32768) >>> 16``
   * ``c2 = (x_-1 - 2*x0 + x1 + 1) >>> 1``
   * ``c3 = ((x2 - x_-1 + 3*x0 - 3*x1) * 10923 + 32768) >>> 16``
   * ``h2 = sat_18(((c3 * mu) >>> 16) + c2)``
   * ``h1 = sat_18(((h2 * mu) >>> 16) + c1)``
   * ``y = sat_16(((h1 * mu) >>> 16) + c0)``

Output bus
----------

Each tick gives one output frame of 264 bits,
``{header[7:0], I0, Q0, I1, Q1, ..., I7, Q7}`` (16-bit values ``y`` of streams
0 to 15), sent as 11 words of 24 bits, most significant first: word ``w`` is
bits ``263 - 24w`` down to ``240 - 24w``.

* ``header = {seq[3:0], lock, 3'b101}``: ``seq`` counts frames sent since the
  datapath left reset (modulo 16), ``lock`` is ``pll_lock`` at the tick.
* Words change on the ``core_clk`` edge that raises ``out_clk``, or are
  cleared by the framer's reset (below); the receiver samples on the falling
  edge of ``out_clk``. ``out_strobe`` is high with word 0 only, or with words
  0 to 10 while ``CTRL.FRAME_STROBE`` is set (revision 2), so that a receiver
  can take it as frame-valid. Between frames ``out_data`` and ``out_strobe``
  are low. Note that a frame can
  follow word 10 of the one before with no idle word, which happens often
  whenever the frame clock runs faster than nominal.
* The framer's reset (every channel off, a soft reset, the chip reset) clears
  ``out_data``, ``out_strobe`` and ``out_clk`` at once, at any core edge, and
  cuts a frame in flight. A receiver drops a frame of fewer than 11 words and
  starts counting again at the next strobe.
* Word 0 of a tick's frame appears within 40 cycles of the tick. A tick is
  dropped, and sets ``STATUS.OVERRUN``, when it comes after the tick of the
  frame that waits and at least two cycles before that frame's word 0 appears
  on ``out_data``. At any steady frame clock up to 8% fast none is dropped. At
  the reset gains, after a step within 8%, one tick a period can be dropped
  for up to about ten frame periods while the loop settles.
* While every channel is disabled, the demodulator, resampler datapath and
  framer are held in reset and their clocks stop: no frames are sent, and
  ``out_clk`` stays low, as it does while the datapath is in soft reset. They
  start again from zero state, with ``seq`` at 0, when a channel is enabled.
  The first frame after a restart carries the first output instant in or
  after the cycle in which ``CH_EN`` first holds an enabled channel, or, after
  a soft reset, the first instant after the release. The DPLL keeps tracking
  while every channel is disabled.

At the 120 MHz grade's nominal frame clock the bus carries 4 frames of 256
payload bits every 800 ns, 1,280 Mb/s.

SPI register port
-----------------

Mode 0 (MOSI sampled on the rising edge of ``spi_sclk``, MISO changed on the
falling edge), 32 bits a frame, MSB first:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 31
     - 1 read, 0 write
   * - 30 to 24
     - address
   * - 23 to 16
     - turnaround, ignored
   * - 15 to 0
     - write data on MOSI, read data on MISO

The read request crosses to the core clock during the turnaround byte, and
the register's value at that moment is returned. A write is done at the
third or fourth core edge after the 32nd rising SCLK edge, and the register
holds the new value in the cycle that this edge starts. A frame that ends
(``spi_cs_n`` rising) before its 32nd rising edge does nothing. ``spi_miso``
is low outside the data phase of a read, which ends at the 32nd falling SCLK
edge. Frames must be separated by at least one SCLK period with ``spi_cs_n``
high.

Registers
---------

16-bit registers. Unlisted addresses read as zero and ignore writes. Reserved
bits read as zero.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - R
     - 0xCA12
     - chip identifier
   * - 0x01
     - INFO
     - R
     - 0x0183 (rev. 1), 0x0283 (rev. 2), 0x1283 (deep-buffer derivative)
     - [3:0] CIC_ORDER, [7:4] channels (8), [11:8] revision (1 or 2),
       [15:12] skew-buffer depth (0: 512 words, delays to 480; 1: 1,024
       words, delays to 960)
   * - 0x02
     - CTRL
     - RW
     - 0x0000
     - [0] SOFT_RST: holds the datapath in reset while set;
       [1] FRAME_STROBE (rev. 2; reserved in rev. 1): ``out_strobe`` with
       every word of a frame
   * - 0x03
     - CH_EN
     - RW
     - 0x0000
     - [7:0] channel enables
   * - 0x04
     - STATUS
     - R
     - 0x0000
     - [0] LOCK, [1] FRAME_MISSING, [2] WORD_ALIGNED, [3] SRAM_BUSY,
       [4] OVERRUN (cleared by reading STATUS)
   * - 0x05
     - LANE_STATUS
     - R
     - 0x0000
     - [8:0] lane tracking settled, lane 8 is the frame lane; a disabled
       lane reads 0
   * - 0x06
     - NCO_MULT
     - RW
     - 0x0004
     - [5:0] carrier as a multiple of the frame clock
   * - 0x07
     - CIC_SHIFT
     - RW
     - 0x0007
     - [4:0] output shift ``sh`` (reset value ``3N - 2``)
   * - 0x08
     - DPLL_GAIN
     - RW
     - 0x0A01
     - [4:0] KP, [12:8] KI
   * - 0x09
     - TRACK
     - RW
     - 0x0012
     - [2:0] window, ``2**(4 + value)`` cycles; [4:3] hysteresis, windows
       that a new phase must win in a row
   * - 0x0A
     - RX_CFG_LO
     - RW
     - 0x0000
     - macro ``CFG[15:0]``
   * - 0x0B
     - RX_CFG_HI
     - RW
     - 0x0000
     - [3:0] macro ``CFG[19:16]``
   * - 0x0C
     - SRAM_ADDR
     - RW
     - 0x0000
     - word address [8:0] (base product) or [9:0] (deep-buffer
       derivative), [14:12] channel
   * - 0x0D
     - SRAM_WDATA
     - RW
     - 0x0000
     - write data
   * - 0x0E
     - SRAM_CMD
     - RW
     - 0x0000
     - bits [1:0] decide: 1 reads, 2 writes, 0 and 3 start nothing; bits 15
       to 2 are ignored; reads [0] busy
   * - 0x0F
     - SRAM_RDATA
     - R
     - 0x0000
     - data of the last SRAM read
   * - 0x10 to 0x17
     - DELAY0 to DELAY7
     - RW
     - 0x0000
     - delay in samples, [8:0] and 0 to 480 (base product) or [9:0] and 0
       to 960 (deep-buffer derivative); a larger value in the field is
       stored as the maximum
   * - 0x18
     - SCRATCH
     - RW
     - 0x0000
     - free

Where requests meet
-------------------

* SPI access to an SRAM against the datapath: SPI accesses use slot 2 alone
  and never collide with the datapath's write (slot 0) or read (slot 1). A
  command is done at the first slot 2 at least two cycles after the first
  cycle in which ``SRAM_CMD`` holds it; ``SRAM_BUSY`` is high until then. A
  write to an address that the datapath reads later is read by the datapath.
* SPI write to a register that the datapath is reading: the register takes
  the new value when the write is done (section SPI register port), and each
  unit samples it where this note says (delays at slot 0, ``NCO_MULT`` per instant, ``CIC_SHIFT`` per
  decimated sample in the cycle with ``u = 24(k + 1)`` for ``z[k]``, ``DPLL_GAIN`` in the
  cycle a frame-clock edge is seen). The order of an SPI
  write against a datapath sample in the same cycle is therefore fixed: the
  datapath sees the old value.
* Delay change against slot 0: as in Skew buffer above; the written-sample
  count restarts when the new delay takes effect.
* Channel disable during an SRAM access: the access completes. A channel's
  clock runs while it is enabled, for five cycles after it is disabled (so
  that its skew buffer sees the disable at a slot 0), and while an access to
  its SRAM is pending. Its SRAM access path is outside the soft reset.
* Frame-clock edge during a phase update: an edge is processed in full before
  the next is seen. An edge that would be seen in cycle ``tp + 2`` or
  ``tp + 3`` of the edge before it is seen in cycle ``tp + 4``, on the updated
  phase. Section Output instants gives the tick in the update's cycle.
* A second ``SRAM_CMD`` while busy is ignored.

Revision 2
----------

Revision 2 (release 1.2) is a metal-only change of revision 1. It differs in
two registers and nowhere else. Ports, the other registers, ``out_data``,
``out_clk`` and frame timing are the same.

.. list-table::
   :header-rows: 1

   * - register
     - revision 1
     - revision 2
   * - INFO
     - reads 0x0183
     - reads 0x0283 (revision field 2)
   * - CTRL
     - [1] reserved, reads 0
     - [1] FRAME_STROBE, RW, reset 0

FRAME_STROBE behaves as SOFT_RST does towards resets. The chip reset clears
it, and a soft reset leaves it as it is, because the soft reset holds the
datapath but not the registers. A write to CTRL sets both bits, so 0x0002
selects the frame-wide strobe without a soft reset, and a soft reset
written as 0x0001 clears FRAME_STROBE. To keep the bit through a soft
reset, write 0x0003 and then 0x0002.

Because frames can follow one another with no idle word, the strobe can
stay high across many frames while FRAME_STROBE is set. A receiver must
therefore count 11 words from the first strobed word after an idle word,
and can check the header's ``3'b101`` in each word 0.

The framer loads a new bus word every second core cycle and takes that
word's strobe from FRAME_STROBE as it stands at the load. A write of the bit
during a frame therefore shows from the first word loaded after the write is
done (section SPI register port), and the words loaded before keep the old
setting: a word loaded at the third core edge after the 32nd rising SCLK edge
or earlier keeps the old setting, and one loaded at the fifth or later shows
the new one.
That frame switches at one word boundary, for example strobe on word 0 and
then on words k to 10 after setting the bit, and every later frame is wholly
in the new setting. Since the write cannot be timed against the bus, the bit
should be changed while the framer is held in reset, either with every
channel disabled or by writing 0x0003 and then 0x0002. The first frame
after that is wholly in the new setting.

Deep-buffer derivative
----------------------

The deep-buffer derivative (release 4.0) fits the base product's board. Each
channel's skew buffer holds 1,024 words where the base product's holds 512,
so a channel can be delayed by up to 960 samples (section Speed grades gives
the range in time). Package, pinout, ports, clocks, speed grades, modes,
resets and test mode are those of the base product. So are the slot schedule
(slot 0 write, slot 1 read, slot 2 SPI access) and every rule in section
Where requests meet.

The register map differs in three places, with the fields it gives:

* DELAY0 to DELAY7 hold a 10-bit delay in [9:0], and a value from 961 to
  1023 is stored as 960.
* SRAM_ADDR holds a 10-bit word address in [9:0], and the channel in
  [14:12] as before.
* INFO reads 0x1283, which is revision 2, as on the base product, with 1
  in the depth field [15:12]. Revisions 1 and 2 of the base product read 0
  there, so their INFO values stand under the new field layout.

The written-sample count of the skew buffer saturates at 961, so that a
channel's output stays zero until ``d + 1`` samples are written for every
delay up to 960.

Software must read ``INFO[15:12]`` before it writes a delay or an SRAM
address, because bits above a field are ignored. The base product keeps
bits 8 to 0 of a delay and then clamps it to 480, so a delay of 960 written
to it is taken as 448. Bit 9 of ``SRAM_ADDR`` is likewise ignored there.
Reading a delay register back returns the stored value in either product.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what keeps running
   * - chip (``rst_n`` low)
     - everything: registers, datapath, slot counter, SPI shift logic,
       crossing toggles
     - nothing; outputs low, ``out_clk`` low, ``pll_lock`` low
   * - soft (``CTRL.SOFT_RST``)
     - lane receivers, word alignment, skew-buffer pointers and counts, NCO,
       mixer, CIC, DPLL, resampler, framer
     - registers, slot counter, SRAM access path, SPI
   * - SPI frame (``spi_cs_n`` high)
     - the SPI shift logic and bit counter
     - the core, the write toggle and held write data

The datapath and the DPLL are in soft reset from the cycle after the first
cycle in which ``CTRL.SOFT_RST`` holds 1. When a write clears the bit, the
cycle after the first cycle in which it holds 0 is their cycle 0: reset
values in it, first change at its end.

The SPI shift logic is reset while ``spi_cs_n`` is high or the core is in
chip reset. The chip reset ends at ``t = 0``; an SPI frame whose
``spi_cs_n`` falls in cycle 0 or later is accepted. No frame is
accepted while the core is in chip reset, no frame is sent on the output bus
while the datapath is in soft reset, and ADC data are ignored while the
datapath is in reset.

The receiver's capture registers leave reset through a falling-edge release
stage a lane, so after a chip or soft reset they take their first ADC sample
on the falling edge in cycle 1, one cycle later than the rest of the
datapath would allow. Each lane's first tracking window therefore counts
zeros in cycles 0 and 1. A lane whose clock is gated when the reset ends
takes its first sample in the second cycle after its clock starts. Where the
first window's gap counts are near a tie, those zeros can tip the first
window to the other phase. The next window's candidate replaces it during
acquisition, so acquisition still ends within the bound given for the skew
buffer. Port timing is unchanged once the lanes have acquired.

Test mode
---------

With ``test_mode`` high, ``core_clk`` and the SPI clock both come from
``scan_clk``, every asynchronous reset comes straight from ``rst_n``, and
``out_data[3:0]`` carry the outputs of scan chains 0 to 3. With ``scan_en``
high the four chains shift from ``scan_in[3:0]``. The first flop of each
chain takes the rising edge, and the falling-edge capture flops follow it.
``spi_miso`` is held low while ``test_mode`` is high. ``test_mode`` and
``scan_en`` are held low in functional use: every scan flop takes its scan
input whenever ``scan_en`` is high, in either mode.

In release 1.2, ``CTRL.FRAME_STROBE`` is held in a flop off the scan chains;
in release 2.0 it is on a chain like every other register. Either way its
value after a scan test is undefined, and a chip reset must follow test
mode before functional use.
