Caramel-RX design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding came with a failing case, and the
plan was changed where the table says so. The last column names the bench
run, script or sign-off check that covers the finding. Every one of them
passes at release 1.1: the bench runs and sign-off checks in its release run
r19, the unit benches, the floorplan and scan check and ``make bus-edges`` in
``make ci``, and the project's own scripts (``make clock-check``,
``swapped-views``, ``bus-edges`` and ``scan-sim`` on the routed netlist) on
the layout of r19. Findings 14 and 15 rest on the extra DRC and antenna runs
of that layout (r19), as they did on release 1.0's (r11, r12).
Findings 21 to 30 concern revision 2, whose release run r21 passes every
bench run and sign-off check named in them, with the project's own checks
on its layout. Findings 31 to 33 concern release 2.0's power changes; the
runs named for them pass in its release run r23, and ``make ports-scan-en``
fails on the same commit (2,222 of 8,775 comparisons) as finding 31 says.
Findings 34 to 39 concern the plan of the 150 MHz grade. On commit a07356c
and the grade's layout built from it, the runs named for them pass where
the table says so. Sign-off itself has not been run on that layout.
Findings 40 to 42 concern the grade as built, on the same commit and
layout. Finding 43 concerns the sign-off configuration of release 3.0,
and its runs (r31, r32) pass. Findings 44 to 46 concern the deep-buffer
derivative of release 4.0 on commit fb09a8a and the layout of its run r33;
the runs named for them pass on the same layout built again (run r35)
and in the release run r36.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The SPI reset was released by a synchroniser on ``spi_sclk``, which
       stops between frames, so the first frame after reset lost two bits
       (a write of 0x00FF to 0x05 counted 30 bits).
     - high
     - The SPI shift logic is reset asynchronously while ``spi_cs_n`` is high
       or the chip reset is active, with no SCLK synchroniser. CS_N falling is
       timed as recovery against the first SCLK edge. The write toggle and
       held data are reset by the chip reset alone.
     - bench runs ``chip_reset``, ``soft_reset`` and ``spi_abort`` (write and
       read-back in the first frame after each reset and after an aborted
       frame); sign-off ``slack`` (recovery in ``func``)
   * - 2
     - With one test mux at ``CLK_OUT``, SPI-domain flops on a shared chain
       got no ``scan_clk`` and sat in reset while CS_N was high, shifting
       through the reset synchroniser reset the core mid-shift, and
       ``out_clk`` had no source in shift.
     - high
     - A second test mux on ``spi_sclk``, asynchronous resets straight from
       ``rst_n`` while ``test_mode`` is high, and a ``shift`` SDC with
       ``scan_clk`` alone.
     - scan-shift simulation through the four chains on the routed netlist;
       sign-off ``constrained`` and ``sdc`` in ``shift``; floorplan and scan
       check (chains)
   * - 3
     - An NCO counted from its own reset made two chips on one frame clock,
       whose resets differ by a sample, mix 45 degrees apart at 5 MHz.
     - high
     - The NCO phase is the DPLL phase times an integer, and the first
       frame-clock edge after a reset loads the DPLL phase.
     - bench run ``coherence`` (tone phase against the frame clock after
       resets at different sample offsets)
   * - 4
     - The macro's 22 pad sites need 1760 um, which with the 700 um macro
       overflows the 2240 um south row.
     - high
     - The macro sits inside the core at the south centre with its 22
       ``sg13g2_IOPadAnalog`` sites centred below it. Die and core were
       recomputed (Caramel-RX plan, section Floorplan).
     - floorplan and scan check (pad sides and counts, macro place and
       orientation); sign-off ``placement`` and ``macros``
   * - 5
     - The skew buffer was off by one: with delay 1 the first read after
       reset was address 511, never written, and X stayed in the CIC
       integrators for good. Delay 480 failed the same way.
     - high
     - Read address ``A(n) - delay``, and zero output until ``delay + 1``
       samples are written (the count saturates at 481).
     - bench run ``delays`` (0, 1, 480 from reset and a change while
       running); sign-off ``gatesim`` from random and all-ones memory
   * - 6
     - A channel gate that also stopped the SRAM left an SPI access to a
       disabled or soft-reset channel pending for good, and on re-enable the
       first reads returned words from before the channel was switched off.
     - medium
     - The gate is open while the channel is on or an access is pending, the
       slot counter and SRAM access path are outside the soft reset, and the
       written-sample count restarts on enable.
     - bench run ``channels`` (SRAM access with the channel off and under
       soft reset, channel off and on at delay 300)
   * - 7
     - Farrow 16x16 multipliers overflowed: a full-scale 1.25 MHz baseband
       tone gives ``c1 = 4A/3``, an operand of 43,690, and the output could
       wrap negative.
     - medium
     - 18-bit coefficients and partial sums, 18x16 multipliers and a
       saturated 16-bit output.
     - bench run ``fullscale`` (full-scale input at ``mu`` near 0.5 against
       the model)
   * - 8
     - 26 outputs into 10 pF switching within 1.5 ns on one east I/O pair
       draw about 430 mA through it.
     - medium
     - Two I/O pairs on the east side (13 outputs a pair) and 16 mA pads; the
       die grew to 3.04 mm.
     - pad plan in ``flow/pads.tcl``; floorplan and scan check (supply
       pairs per side)
   * - 9
     - Mux and gate take 0.67 to 0.85 ns, so the 2.7 ns insertion limit with
       the 5% late derate left 2.57 ns underated.
     - low
     - Gates at their units at the end of an ungated trunk; budget restated
       underated with 0.17 ns of margin.
     - own insertion and skew script at the slow corner after the clock tree
       and after routing
   * - 10
     - Each receiver view carries one delay, so slow hold and fast setup of
       the receiver bus are 1.3 ns optimistic.
     - low
     - Slow view 1.8 ns, fast 0.5 ns, typical 1.15 ns, and a timing run of
       our own with the extremes swapped.
     - own timing run of the receiver bus with swapped views
   * - 11
     - The output pads' Liberty capacitance limit (2.1 pF for the 16 mA pad
       at the slow corner) lies below the 10 pF load.
     - none
     - No change. The delay tables reach 15 pF, and each outside pin is
       listed as a macro pin with that reason.
     - sign-off ``electrical``
   * - 12
     - Two chips whose resets are released one core cycle apart write each
       ADC sample one cycle apart on the slot grid, so at 5 MHz their outputs
       differ by 15 degrees.
     - high
     - The frame lane's first word boundary after it acquires sets the slot
       grid, so the grid follows the ADC's words rather than the reset.
     - bench run ``coherence`` (failed at resets 1 and 2 cycles apart before
       the fix); receiver unit bench and four-state reset check follow the
       grid setting
   * - 13
     - The reset's release from the rising-edge synchroniser reached the
       144 falling-edge capture flops with half a period, through a tree of
       thousands of sinks, and placement missed it by 0.625 ns.
     - medium
     - A falling-edge release stage in each lane, with a reset net of its
       own, resets the capture flops, which then have a whole period
       (Caramel-RX plan, section Resets and crossings).
     - placed and final timing of run r09 (recovery and removal into the
       release stages and the capture flops); four-state reset check;
       scan shift on the routed netlist; sign-off ``slack`` and
       ``crossings``
   * - 14
     - The kit's extra DRC rules had never completed on the 3 mm die, so
       rules outside the main deck were unchecked.
     - medium
     - ``make drc-extra`` runs them through sign-off's ``drc`` check with
       patience raised, on the final GDS.
     - run r11
   * - 15
     - The kit's antenna deck counts a driver's diode that only a higher
       metal joins, so a long net into the receiver's ``CFG`` inputs or an
       SRAM input could break the rule unseen.
     - medium
     - ``make antenna-strict`` reads the final GDS with the stricter
       reading and sorts the worst ratios by the nets into the SRAMs and
       the receiver's configuration pins.
     - run r12
   * - 16
     - Release 1.0 failed its release run on the mutant score: 25 of 30
       caught, and no run showed a lane slipping a bit slot, a capture
       register left out of the reset, a lane clock running while its
       channel is off, or an NCO phase valid one cycle early.
     - high
     - Runs ``drift`` (every data lane slips a bit slot), ``chip_reset``
       (toggles before the first samples after a reset, then a short
       burst) and ``channels`` (every channel off and on at a slot 0)
       gained the checks. 29 of 30 are caught; 24 behaves as the design.
     - run r16 (``--only mutants`` and the release run)
   * - 17
     - With the falling-edge release stages each lane's first tracking
       window counts zeros in two cycles, which could tip a near tie and
       delay acquisition past the bound of the interface note.
     - medium
     - None needed: the receiver takes every window's candidate during
       acquisition, so the next window overrides a tipped first one.
       Acquisition takes 268 to 270 cycles against 344 with the tie on
       either side, after a chip reset and after a receiver reset.
     - receiver unit bench ``rx_tie``, run r16
   * - 18
     - After every channel had been off, the word aligner's held word could
       be written as a channel's first sample, where the interface note says
       zero samples are written (55 wrong samples in bench run
       ``channels``).
     - medium
     - The aligner drops a held delivery, and masks ``word_valid``, until its
       falling-edge enable flop sees a channel on again (Caramel-RX plan,
       section RTL freeze).
     - bench run ``channels``, every channel off and on at each slot phase,
       every frame compared; run r19
   * - 19
     - Release 1.0 has no bond pads, so the die cannot be bonded, and the
       flow's extraction counted 1.6 pF into every port net once bond pads
       were in the database.
     - high
     - The platform's bond pad on every pad, on the pad's net. The flow
       drops the wireless port nets from its parasitics, as sign-off's
       extraction does, and the constraints carry the bond pad's 0.2 pF,
       which ``make bond-pad-load`` checks against a figure worked from the
       kit's rules.
     - runs r17 and r19 (sign-off, extra DRC rules), ``make bond-pad-load``,
       ``make pinout``
   * - 20
     - Release 1.0 has no spare cells, so a fix after tape-out needs every
       mask.
     - medium
     - 53 sets of eight gates, a flop and a tie pair, on a grid that
       leaves no free core over 200 um from a set (Caramel-RX plan, section
       Floorplan).
     - the placement stage's own check, sign-off ``structure`` and
       ``equiv``; runs r18 and r19
   * - 21
     - Revision 2: with FRAME_STROBE set, a frame that starts right after
       word 10 of the one before keeps ``out_strobe`` high across the
       boundary. At 8% fast, 205 of 551 frames followed with no idle word,
       and the strobe stayed high for 374 words.
     - medium
     - The interface note states that frames can follow with no idle word
       and that a receiver counts 11 words from the first strobed word. The
       testbench decodes frames by counting words.
     - bench run ``frame_clock`` with FRAME_STROBE set, back-to-back frames
       counted; run r21
   * - 22
     - Revision 2: the advice to change FRAME_STROBE between frames cannot
       be followed, since a write cannot be timed against the bus and the
       gap between frames is one word or none.
     - low
     - The interface note gives the safe route: change the bit with the
       framer in reset, with every channel off or by writing 0x0003 and
       then 0x0002. The window in which a write during a frame lands is
       stated.
     - bench runs ``frame_strobe`` (every channel off, four writes during
       frames at both ends of the window) and ``resets`` (0x0003 then
       0x0002); run r21
   * - 23
     - Revision 2: a soft reset written as 0x0001, then 0x0000, clears
       FRAME_STROBE, which the note's "a soft reset leaves it" hid.
     - low
     - The interface note says that every CTRL write sets both bits.
     - bench run ``idle`` (CTRL after writes of 0xFFFF, 0xFFFE and 0x0001);
       run r21
   * - 24
     - Revision 2: the patch that had passed ``equiv`` and ``frozen`` was
       built from files not yet committed, so a clean clone would have built
       another.
     - high
     - Committed. The release run builds the patch from a clean clone.
     - run r21 (clean clone, ``equiv``, ``frozen``, ``make mask-diff``)
   * - 25
     - Revision 2: the frozen configuration excepted every spare cell and
       did not hold Via3.
     - medium
     - Only ``spare_24_dff_0`` is excepted, as a new clock sink, and every
       layer from Via3 up is held. ``make mask-diff`` compares the GDS
       layer by layer, fill included.
     - sign-off ``frozen`` and ``make mask-diff`` in the sign-off chain;
       run r21
   * - 26
     - Revision 2: the FRAME_STROBE flop is off the scan chains and takes
       shifted data in test mode, so after a scan test it holds any value,
       and the strobe can be high on every word.
     - medium
     - The interface note requires a chip reset after test mode. Pattern
       generation must treat the flop as a non-scan cell (open).
     - bench run ``scan``, chip reset and CTRL read after shifting; run r21
   * - 27
     - Revision 2: the chain check read release 1.1's placed netlist, where
       the new flop still has its clock tied, and failed.
     - low
     - A revision without a placement of its own runs its final netlist.
     - ``make scan-sim CONFIG=caramel_rx_eco1`` in the sign-off chain; run
       r21
   * - 28
     - Revision 2: hold from ``wr_addr[3]`` into the new flop is the chip's
       thinnest, +0.090 ns in shift mode at the fast corner, and the 1.4 mm
       ``u_regs/frame_strobe`` net is driven by the smallest flop.
     - low
     - The register's input mux stands in a set 200 um from the flop, which
       turned an 18 ps hold miss into +0.090 ns. Slew and load meet their
       limits. No repeater was taken from the spares (open).
     - sign-off ``slack`` and ``electrical``; run r21
   * - 29
     - Revision 2: the binding table's comment named the wrong reset buffer.
     - low
     - Corrected. Both reset nets come from the same reset mux.
     - reading of the netlist
   * - 30
     - Revision 2: reports of an earlier trial stood beside the current ones
       in the revision's timing folder.
     - low
     - The release run starts from an empty build folder.
     - run r21
   * - 31
     - Release 2.0: with ``test_mode`` low, one cycle of ``scan_en`` high
       opens every gate that took the place of an enable mux, because their
       test pin is ``scan_en``. The eight delay registers, both RX_CFG
       registers, SRAM_ADDR, SRAM_WDATA and SCRATCH then all load the last
       written data word (``u_regs`` ``wr_data``), and the framer's payload
       words, the skew buffer pointers and the CIC places load out of turn.
       After a write of 0x000A to SCRATCH, a one-cycle pulse set every delay
       to 10 and restarted the skew buffers, so ``out_data`` read 000000 from
       cycle 4124 where release 1.2 sends 00103b. 2222 of 8775 port
       comparisons differ, and the delays stay wrong until they are written
       again. Release 1.2 has gates at unit level only and shows no change.
     - low
     - No RTL change. The difference exists in the RTL alone: every scan
       flop takes its ``SCE`` from the ``scan_en`` pad with no
       ``test_mode`` term (plan, section Test), so in either release one
       cycle of ``scan_en`` in functional use loads every flop from its
       chain neighbour, which is worse than what the new gates load. An AND
       with ``test_mode`` on the gates would protect nothing. The interface
       specification (sections Ports and Test mode) now states that
       ``scan_en`` is held low in functional use, as ``test_mode`` is.
     - ``make ports-scan-en`` shows the RTL difference and fails, as it
       should, so it stays out of ``make ports-test``; ``make scan-sim``
       shows every chain shifting from ``scan_en`` on the routed netlist
   * - 32
     - Release 2.0: the plan (Standard-cell power) says that gate enables
       come from flops, but many are decoded. Examples are the lane gap
       totals (``window_end`` or a transition in the sample XOR tree), the
       aligner's acquisition gate (from the falling-edge ``enable_seen``
       flops, so half a period to the gate's latch), its phase gate (nine
       lane phases compared across channel clock branches), the word buffer
       entries (``renorm`` with the frame pattern match), the skew buffer
       fill count (delay compare), the register file groups (``write_pulse``
       with the address decode), the DPLL instant gate and the framer's
       payload words. The latch in each gate hides the glitches, so no port
       differs in simulation.
     - low
     - The plan now says that an enable comes from flops or from logic of
       flops in the same cycle, which the gate's latch holds while the
       clock is high, and that sign-off times every gate's enable. The
       half-period enable from ``enable_seen`` is among those timed.
     - sign-off ``slack`` (clock-gating setup and hold at every corner, run
       r23)
   * - 33
     - Release 2.0: a CIC whose integrator places follow the slot (``phase24``
       mod 3), which let lane 2's idle channel keep no state, gave other
       words than release 1.2's CIC after a grid skip in the zero window
       after a reset: at order 3, cycle 4276, two saturated streams were
       swapped (8000 against 7fff). The chip bench did not see it.
     - medium
     - The CIC keeps its first release 2.0 form, whose places follow the
       cycle as release 1.2's rings did, and the 0.34 mW is not taken.
     - CIC unit bench (``make unit-cic``, against release 1.2's CIC, orders
       3 to 5), with its bad case ``make unit-cic-bad``
   * - 34
     - 150 MHz grade: the SRAM read's useful skew was worked from late
       arrivals. In run r24 at 6.66 ns the reads miss by 0.43 to 0.62 ns.
       The channel gates' outputs arrive 1.41 to 1.70 ns after ``CLK_OUT``,
       0.5 to 1.1 mm from their SRAMs, and the setup check takes the
       read-data registers' clock early and the SRAM's late, each derated
       by 5% below the common point. From r24's arrivals, an SRAM pin on the
       first buffer after its channel gate, with 0.03 ns of wire, gains 0.36
       to 0.68 ns rather than 0.9 ns, and five reads still fail (``u_skew[2]``
       by 0.11 ns). With the plan's buffer of 0.2 ns all eight fail. The
       tree builder had also padded each SRAM's branch to its registers
       (``u_skew[7]``, six single-load buffers, 0.73 ns), and the tree's
       lower insertion aim moves the registers earlier, which costs the read
       about 0.09 ns for every 0.1 ns.
     - high
     - Plan corrected (section SRAM timing at 6.66 ns). Each SRAM takes its
       clock from the trunk net that drives its channel gate, through one
       buffer beside the SRAM (0.2 ns with its wire), which r24's arrivals
       put at +0.12 to +0.35 ns. Its enables are low while its channel is off, so idle power
       gains that net's switching and the clock pin's 0.53 pJ in slot 0,
       about 0.4 mW for the eight against 6.2 mW, 15% of the estimated full
       load.
       A flow step places the buffer before the tree, keeps the tree
       builder from balancing it and gives the SRAM clock pins their
       latency at placement. The read-data
       registers keep their depth, and the tree stage fails where a read
       keeps less than +0.1 ns.
     - ``make sram-reads`` on the grade's tree (reads +0.194 to
       +0.406 ns) and with ``STAGE=final`` on its routed layout (+0.199 to
       +0.428 ns), whose bad case, the first SRAM on its read registers'
       leaf, fails at -0.763 and -0.716 ns; on run r29's layout +0.150
       to +0.289 ns at the final stage; sign-off ``slack`` at 6.66 ns passes
       in run r29 (+0.185 ns)
   * - 35
     - 150 MHz grade: the plan registers the SRAM's inputs a cycle ahead,
       but not the slot 0 write data's valid flag. In r24 the tightest SRAM
       input is ``A_DIN``, through ``word_valid`` (``word_ready`` and
       ``any_seen``) from the falling-edge ``any_seen`` flop, a half-cycle
       path that keeps +0.29 to +0.56 ns. Address, enables and write enable
       keep +1.08 to +2.47 ns. With the clock of finding 34, ``A_DIN`` fails
       on every SRAM, by 0.06 to 0.48 ns. A register beside the SRAM would
       take ``any_seen`` from the falling edge in slot 2, not the one in the
       slot 0 cycle that finding 18's mask needs. The aligner's words are
       final by slot 2 (seven runs of the receiver unit bench with lanes 0
       to 3 drifting by up to 2.5 bits, none of 7,902 deliveries a run
       changed from slot 2 to slot 0). The next slot must also include the
       rephase skip, since an SPI access can be pending at a rephase.
     - medium
     - Plan change, then an RTL change. The registered write takes its
       valid flag from a source that is final in slot 2 and still holds
       finding 18's case, for example the skew buffer's own
       ``was_enabled``, which is low at the first slot 0 after an enable,
       while the channel's words are still zero. The slot 0 enable and the
       pointer update are taken in the same cycle, and the next slot comes
       from the slot counter's own next state.
     - bench run ``channels`` in ``make bench-150``,
       ``make unit-stale_word-bad``, ``make ports-phases`` against release
       2.0 (a ``CH_EN`` write and a pending SRAM read and write at each slot
       phase and across a rephase, 0 mismatches in 17,975, 22,059 and
       64,316 comparisons), ``make ports-scan-en``, and
       ``make sram-access``, which passes only with finding 40's fix
   * - 36
     - 150 MHz grade: the tree's estimated 0.3 ns rests on fewer balancing
       buffers, which cannot lower the deepest branch, since the tree
       builder delays the others to it. In r24 the latest pin,
       ``u_regs/rd_hold[13]`` at 2.730 ns, sits behind a register-file gate
       (``u_regs/u_hold_gate``) with no unit gate above it, reached through
       1.59 ns of trunk after the mux (seven buffers) against the 0.7 ns
       budget. The plan places local gates under unit gates only. For
       2.45 ns, 6,935 of the 7,482 pins must lose up to 0.28 ns, and the
       only structural saving seen is each local branch's first buffer
       (0.15 to 0.18 ns).
     - low
     - Plan change: the register file's and DPLL's local gates get a trunk
       branch of their own at the west edge, each local gate drives its
       leaf buffers itself, and the insertion aim is set together with
       finding 34, whose read-data registers must not move earlier.
     - ``make clock-check`` on the grade's final layout passes (2.682 ns,
       0.251 ns at the slow corner), but ``make tree-split`` on its tree
       counts 3,051 buffers, and the insertion aim is missed (finding 41);
       on run r29's layout, after finding 41's fix, 2.497 / 0.267 ns with
       2,616 buffers: the insertion aim is met, the buffer aim is not
   * - 37
     - 150 MHz grade: the plan dropped a two-cycle SRAM read because the
       SRAM shows written data at its output. It does not. The wrapper
       drives ``A_REN`` as ``en & ~we``, and the kit's model loads
       ``A_DOUT`` on a write only while ``A_REN`` is high, so only reads
       change the output. A read held for a second cycle clashes with SPI
       reads in slot 2 alone.
     - low
     - Plan corrected (section Where release 2.0 stands). The choice
       stands, because moving SPI reads out of slot 2 would move
       ``SRAM_BUSY``.
     - reading of the wrapper and the kit's model; ``make unit-rx`` runs
       the wrapper on that model (existing)
   * - 38
     - 150 MHz grade: the interface specification gives the ADC side in
       120 MHz figures (a 120 MHz ``adc_dco_p``, 480 Mb/s, ``T`` = 8.33 ns
       in the sampling times, a 1.25 MHz frame clock, 5 MHz for
       ``NCO_MULT`` = 4, 1280 Mb/s). At 6.66 ns the DPLL's clamp admits
       frame periods of 85.3 to 109.7 cycles (568 to 731 ns). A probe that
       keeps its 1.25 MHz frame clock gives 120.1 cycles, which needs
       ``F`` = 35,755,603 against the clamp's 39,146,838, so the loop never
       locks. Carriers then step by 1.564 MHz, and 5 MHz (3.2 steps) cannot
       be set. A lane's skew tolerance of 0.2 bit falls from 0.42 to
       0.33 ns. The plan's 639.6 ns for 96 cycles is neither 639.36 ns
       (6.66 ns) nor 640 ns (150 MHz).
     - medium
     - Plan corrected for the frame period. Interface changed: the
       grade's figures stand beside the 120 MHz ones (section Speed
       grades). The integration notes state
       the grade's frame-clock range, its carrier steps and the lane skew
       in ns.
     - ``make bench-150`` (run r25, and 13 runs at 1,601.0 Mb/s on
       a07356c), whose frame clock is 800 ns times 6.66 / 8.33 (639.6 ns,
       96.04 cycles as 800 ns is at 8.33 ns), with its bad case at 800 ns,
       which ends without lock; the interface specification's section Speed
       grades
   * - 39
     - 150 MHz grade: the plan signs the grade off at 6.66 ns, but the only
       sign-off configuration holds the 120 MHz goals. Run at
       ``CORE_PERIOD_NS=6.66`` it would fail ``power_mw`` (158 mW estimated
       against 137.6 mW) and pass ``bench_out_mbps`` at 1,280 Mb/s, which
       the goal would still pass with one frame in five missing, where
       1,601.6 Mb/s is due. Its clock entries give only longest periods
       (8.33 and 16.66 ns), so a run whose SDC fell back to 8.33 ns would
       pass as well. Until run r25 the chip bench held its frame clock at
       800 ns and its rate bar at 1,280 Mb/s.
     - medium
     - Plan change (section Order of work): the grade gets a configuration
       and limits of its own, locked as the 120 MHz grade's are, with
       ``core_clk`` at 6.66 ns, ``out_clk`` at 13.32 ns,
       ``bench_out_mbps`` at least 1,600 and the grade's power goal. The
       bench takes its frame clock and rate bar from ``+period_ns`` (run
       r25).
     - ``make bench-150`` (run r25, and on a07356c), and ``make signoff``
       with ``signoff/caramel_rx_150.toml``: SIGNOFF PASS in run r29
       (``bench_out_mbps`` 1601, ``power_mw`` 156.77 against 172.0)
   * - 40
     - 150 MHz grade as built: ``make sram-access`` and
       ``make sram-access-bad`` fail on a07356c before they simulate, and
       with them the CI step of that name. Since 16001f1 the port bench
       instantiates the reference as ``r20_caramel_rx``, but
       ``sram-reference`` still writes release 2.0's modules with the
       prefix ``r12_``, so elaboration stops. The Makefile also sets
       ``SRAM_DIR`` twice, and the recipes take the second value, the SRAM
       read check's ``build/sram_reads/cts``, which ``STAGE`` moves. With
       the reference written as ``r20_`` from the same commit (9c63320) in
       a directory of its own, the three runs match 607,770, 462,083 and
       31,008 accesses with no difference, and the bad case reports reads
       on channels 0 to 2 with none in the reference. The RTL holds, but
       no check of 5510e92 against release 2.0 access by access can run.
     - medium
     - Makefile: ``sram-reference`` writes the prefix ``r20_``, and the
       SRAM read check gets a directory variable of its own. Done in
       ``6376299``.
     - ``make sram-access`` (607,770, 462,083 and 31,008 accesses, no
       difference) and ``make sram-access-bad`` at ``6376299``, and the CI
       step of that name
   * - 41
     - 150 MHz grade as built: the tree misses the plan's aims. At the
       tree stage the flow reports insertion 2.499 to 2.752 ns over 7,816
       registers, over the 2.7 ns limit, and ``make tree-split`` counts
       3,051 buffers, 1,802 of them for balance, where the plan aims at
       about 1,500 and reads any run over 1,800 before it routes. The flow
       went on to route. On the final layout ``make clock-check`` reads
       2.431 to 2.682 ns and 0.251 ns of skew at the slow corner, which
       leaves 18 ps of the limit against the plan's 0.15 ns. The latest
       pins are 12 of the CIC's ``history_sum`` registers behind
       ``u_demod/u_cic/u_early_gate`` (0f7df43), which the tree builder
       hung five buffers below ``u_gate_demod``. Against the tree of
       02379f7 (2,427 buffers, 1,228 for balance, 7,777 sinks) the 349 new
       sinks and 11 new local gates bring 574 more balancing buffers,
       spread over branches whose loads did not change (the Farrow's
       history gate, 1,027 loads, from 13 to 127), so the whole tree is
       padded to the deeper branch. The records of ``make stage-paths``
       and ``make tree-split`` in the layout build (2.555 ns, 1,228) were
       made at 02379f7, before the RTL changes, so no report showed this.
     - medium
     - Proposed: the tree stage fails where insertion exceeds the plan's
       2.55 ns or the tree exceeds 1,800 buffers, and every local gate is
       driven from its unit gate's net at the leaf level. Taken instead
       (``2596d67``): the tree is built from ``sg13g2_buf_4`` and
       ``sg13g2_buf_8`` only, since its ``sg13g2_buf_2`` levels took 0.1 to
       0.2 ns each on small loads. The tree stage then reads 2.319 to
       2.571 ns with 2,616 buffers (1,367 for balance), and the final stage
       2.230 to 2.497 ns with 0.267 ns of skew. The buffer count still
       misses the plan's 1,500 (run r28 gives the cause); no stage fails on
       it.
     - ``make tree-split STAGE=cts`` and ``make clock-check`` on the layout
       of run r29
   * - 42
     - 150 MHz grade as built: the skew limit of 0.6 ns is checked only by
       ``make clock-check``, which counts register pins named ``CLK``.
       Sign-off's timing reports no insertion or skew of the tree (its skew
       report is empty in a partial run of the grade's slack check). The
       eight SRAM clock pins are sinks of ``core_clk`` at 1.272 to
       1.577 ns from ``CLK_OUT`` at the slow corner, 1.0 to 1.3 ns ahead of
       their read-data registers (2.541 to 2.638 ns). Counted, they give
       1.41 ns of skew. They are left out only because the macro's pin is
       named ``A_CLK``, and neither the plan nor the integration notes say
       that the limit leaves them out.
     - low
     - Plan and integration notes: the insertion and skew limits are taken
       over register and latch clock pins, and the SRAM clock pins are a
       stated useful-skew exception bounded by their reads. The clock check
       lists the SRAM pins apart with their time from ``CLK_OUT`` and fails
       where one is not clocked (``5adbea4``). Not done: selecting
       sinks by the clock-pin attribute rather than by the pin name, so a
       register whose clock pin has another name would still go uncounted.
     - ``make clock-check`` (its SRAM lines) and ``make sram-reads`` on the
       layout of run r29
   * - 43
     - Release 3.0's first release run (r30, ``d8b8d6e``): on sign-off's own
       SPEF and constraints, the hand-off's flat report reads +0.039 ns of
       setup at 6.66 ns, func, slow corner, where sign-off reads +0.185 ns;
       one CIC integrator endpoint reads +0.039 against +0.303 ns. Sign-off
       had timed the cells with the flow platform's copy of the cell
       Liberty (revision 0.1.3), while synthesis, the layout's repairs, the
       project's checks and the hand-off's timing models read the kit's
       (revision 0.1.4). With revision 0.1.3 the flat report reads
       sign-off's +0.185 / +0.357 ns exactly. So the release was judged on
       other cell timing than it was built with, and its margin at
       6.66 ns was overstated by 146 ps.
     - medium
     - The sign-off configuration names the kit's cell Liberty for each
       corner (``241c21b``), and both grades' slack and power figures were
       recorded again (``fe94bd4``). The grade keeps +0.039 ns of setup and
       +0.111 ns of hold.
     - Run r31 (both grades' timing, power and drop checks) and the release
       run r32, whose flat reports read sign-off's setup and hold at 6.66 ns
       at the slow corner to the picosecond
   * - 44
     - Deep-buffer derivative: the chip testbench knows only the base
       product, so no sign-off check that simulates it can pass. On the
       derivative every one of its twelve runs stops at 1768.3 ns, because
       INFO reads 0x1283 and the bench accepts 0x0283 alone (``CIC order
       outside 3 to 5 or wrong channels and revision``). The power and drop
       checks stop the same way in their workload on the final netlist.
       With that compare masked in a scratch copy, ten runs pass at
       6.66 ns and two fail on the base product's widths. Run ``idle``
       reads SRAM_ADDR back as 0x73FF against 0x71FF, and run ``delays``
       reads DELAY4, written as 511, back as 0x1FF against 480. The bench
       clamps its model's delays at 480 and prints no
       ``FIGURE delay_max_samples``, so the goal
       ``bench_delay_max_samples`` (at least 960) has no figure. Bench,
       gatesim, coverage, mutants, power, drop and goals therefore cannot
       pass in either of the derivative's configurations, and the 8.33 ns
       power bound has no sign-off figure.
     - high
     - The bench reads the depth from ``INFO[15:12]`` at bring-up and
       takes from it the expected INFO, the delay field's width and
       clamp (480 or 960), the written-sample limit and the SRAM_ADDR
       mask. On the derivative the ``delays`` run adds 959 and 960 from
       reset, a change from 960 to 959, writes of 961 and 1023, and
       register-port accesses at 512 to 1023, and prints
       ``FIGURE delay_max_samples``. The base product's runs keep their
       values.
     - sign-off ``bench``, ``gatesim``, ``power``, ``ir`` and ``goals``
       with ``signoff/caramel_rx_deep.toml`` and
       ``signoff/caramel_rx_deep_150.toml``, and the same checks with the
       base product's configurations
   * - 45
     - Deep-buffer derivative: before the tree the constraints give the
       SRAM clock pins a latency of -0.8 ns, the base product's lead from
       the trunk. The derivative's SRAMs lead their read-data registers by
       1.5 to 1.9 ns once the tree is built (``A_CLK`` 0.72 ns after
       ``CLK_OUT``, the registers 2.3 to 2.66 ns). At the placement stage of
       run r33 the 224 read endpoints (``y_word`` and ``acc_rdata`` of every
       channel) read down to -0.63 ns, 138 ns of the stage's 178 ns of
       negative slack, and the stage's worst slack is a read
       (``u_skew[2]/acc_rdata[11]``, -0.626 ns), where the base product's
       is a capture flop at -0.288 ns. The placement repair gives up on
       reads that it cannot mend, and the stage's figures hide any real
       miss of up to 0.63 ns.
     - low
     - Placement is judged with the derivative's own lead:
       ``make stage-paths PRODUCT=deep STAGE=place SRAM_LEAD_NS=1.6``
       times the placed database with the SRAM clock pins 1.6 ns ahead.
       The flow itself keeps 0.8 ns. Run r34 placed the derivative with
       1.6 ns: placement read -0.288 ns at the capture flops, but the final
       tree put 121 read-data registers over the 2.7 ns insertion limit
       (2.763 ns), so that lead was not kept.
     - ``make stage-paths PRODUCT=deep STAGE=place SRAM_LEAD_NS=1.6`` on
       the placed database of run r35, with no read endpoint under zero
       and the worst slack at the capture flops; ``make sram-reads`` at the
       tree and final stages
   * - 46
     - Deep-buffer derivative: the plan (sections SRAM read of the
       derivative, Floorplan of the derivative, Clock tree of the
       derivative and RTL freeze) quotes run r33 for the reads, setup,
       hold, insertion and the router's demand map, and says that the
       demand map is in the run record. No record of r33 is committed, and
       neither is the derivative's layout picture, which the build writes
       into the work tree's documentation folder.
       The figures that this review starts from can therefore not be
       traced to a committed record.
     - low
     - The derivative's layout is recorded with its stage summaries, the
       demand map, the placement and final path tables and the SRAM read
       reports, and its layout picture is committed with its generator
       (``make PRODUCT=deep gds`` writes it). The build of run r33 was not
       kept; its layout is built again from the same commit's flow in run
       r35, whose record holds those reports.
     - run records r34 and r35; the derivative's release run

Findings 44 to 46 come from a review of the deep-buffer derivative on
commit fb09a8a against the interface specification, the plan's section
Deep-buffer derivative and the built layout of run r33. We read the RTL
under ``CARAMEL_DEEP``, timed the layout with sign-off's slack check at
6.66 ns, and ran sign-off's bench, power and drop checks on the final
netlist. The power and drop figures below come from a scratch copy of the
chip testbench that differs from it only where it compares INFO,
SRAM_ADDR and the delay clamp with the base product's values (finding 44).
A scratch testbench of one skew buffer under ``CARAMEL_DEEP`` was run
against a model of the interface rules and was not kept. It made 17,197
comparisons with 5,634 nonzero outputs, and a copy of the skew buffer whose
count saturates at 481 fails it with 5,511 mismatches. Nothing was laid
out again. These cases did not fail:

* The read scheme, slot by slot. The SRAM edge that starts slot 2 takes the
  datapath read, which ``y_word`` and ``y_valid`` capture at the edge that
  starts slot 0. That edge takes a pending register-port access, whose
  read ``acc_rdata`` captures at the edge that starts slot 1, where the
  datapath write leaves the output alone (finding 37). Both are one-cycle
  reads on the early SRAM clock. ``y_valid ? y_word : 0`` equals the base
  product's registered ``y`` at every edge, because the word and its flag
  load on the same gated edge and reset together.
* Timing at 6.66 ns. Sign-off's slack check passes all 36 items, func and
  shift at every corner, with +0.108 ns of setup (the flow's extraction
  reads +0.018 ns) and +0.115 ns of hold, the SRAM inputs and the read
  registers at the fast corner among them.
* The SRAM clock in test mode and scan shift. Its mux and the core
  clock's mux take ``scan_clk`` from the same ``test_mode`` pin, and in
  shift the SRAM pins still lead their input registers, which sign-off's
  shift scenes time. The two muxes can switch apart at a test-mode entry or
  exit, but no word written then is read, because a chip reset must follow
  test mode and a buffer reads only words written since.
* ``CH_EN`` changes with the SRAM clock running. The SRAM's enables come
  from its input registers, which load on the ungated core clock from the
  next slot's enable (slot 0), the read flag that the first slot 0 after a
  disable clears within the five-cycle hold (slot 1), and a pending access
  (slot 2), as on the base product. A disabled channel therefore gets no
  datapath access, and its held ``y_valid`` is low. The scratch bench turns
  the channel off and on at a delay of 960 and reads the SRAM while the
  channel is off.
* Mode changes. The rephase, the soft reset with ``clear_next`` and the
  channel gate are the base product's logic at other widths. With the
  INFO compare masked, the chip bench's ``workload``, ``resets``,
  ``channels``, ``coherence``, ``drift``, ``frame_clock``,
  ``frame_strobe``, ``fullscale``, ``spi_abort`` and ``lane_tracking``
  runs pass on the derivative at 6.66 ns, and the scratch bench holds a
  soft reset of 30 cycles at a delay of 960.
* The delay range. A write of 961 to 1023 is stored as 960, bits above 9
  are dropped, and a read returns the stored value. The count saturates at
  961, so a delay of 960 reads its first sample after 961 writes. The
  scratch bench runs a delay of 960 through three address wraps at 1024,
  changes it between 960, 959, 0 and 1 in each slot phase, and reads
  addresses 512 to 1023 through the register port while the channel runs.
  The base product keeps bits 8 to 0 of a delay (960 becomes 448) and of
  SRAM_ADDR, as the interface specification says.
* Power. On the final netlist, sign-off's power check reads 134.01 mW at
  8.33 ns against 137.6 mW (plan 134.3 mW) and 159.69 mW at 6.66 ns against
  172.0 mW (plan 160.0 mW). At 8.33 ns the macros take 16.80 mW (plan
  16.89 mW), the standard cells 37.91 mW (plan 38.2 mW, release 3.0
  37.98 mW) and the pads 79.30 mW, so the larger core and the SRAM clock
  buffers cost no more than the plan allowed. Idle standard-cell power is
  3.890 mW, 10.3% of full load (the ratio of ``make power-ratio``, limit
  15%).
* Drop. The static drop reads 1.64% (19.7 mV) at 8.33 ns and 1.71%
  (20.5 mV) at 6.66 ns, against 3%. The worst point is still the
  receiver's supply pin. The SRAMs now stand beside the receiver rather
  than along the west and north edges that the plan's bound assumes, but
  their pins read at most 6.3 mV on ``VDD`` and 5.2 mV on ``VSS`` at
  8.33 ns.
* Insertion. At the final stage the tree reaches its registers 2.309 to
  2.658 ns after ``CLK_OUT``, under 2.7 ns, and the latest pins are the
  register-port data registers behind their ``sg13g2_buf_1``. That cell
  takes 0.14 ns at the slow corner, where the plan gives 0.08 ns. At the
  tree stage, before routing, the same pins read 2.707 ns, and 2.715 ns
  after setup repair. The tree stage notes the figure without checking it,
  so only the final stage meets the limit.
* Area. The die and pad ring are the base product's. The synthesized
  netlist has 38,952 cells against the ceiling of 62,000, and the final
  core is 58.3% full with 50,745 standard cells.

Finding 43 comes from comparing the hand-off's flat reports with sign-off's
figures after run r30; it was not a review.

Findings 40 to 42 come from a review of the grade as built on commit
a07356c, with the changes since release 2.0 worked through at 6.66 ns. We
ran the port and unit benches and timed the grade's routed layout with its
own extraction, in each mode at the slow and fast corners. Nothing was
laid out again, and sign-off was not run. These cases did not fail:

* Next-state inputs of the SRAM. A rephase targets slot 1 or 2, so slot 0
  follows only slot 2, and the write pointer never moves at the edge that
  loads a slot 0 write. A soft reset holds the pointers at zero from the
  cycle after ``soft_rst`` rises to the cycle after ``soft_rst_q`` falls,
  which ``clear_next`` covers with both terms. A chip reset clears
  ``ch_en`` and the input registers together. ``acc_we``, ``acc_addr``
  and ``acc_wdata`` load with ``acc_req`` and hold while the access is
  busy, so the slot 2 inputs taken a cycle early are the same.
  ``make ports-phases`` (every ``CH_EN`` write phase and pending SRAM read
  and write, also across a rephase of one and two cycles),
  ``make ports-scan-en``, ``make bench-150`` (13 runs) and
  ``make unit-stale_word-bad`` pass, as does ``make sram-access`` once its
  prefix is corrected (finding 40), with the soft resets, chip resets and
  test-mode capture of its random and test-mode cases.
* Scan and test mode. In shift the SRAM takes whatever the scanned input
  registers hold, as release 2.0's SRAM took whatever its scanned pointers
  selected. Test-mode capture matches release 2.0 access by access
  (31,008 accesses).
* Power. With a channel off and no access, its input gate stays closed.
  Only the gate's clock pin, the SRAM clock buffer and its net still
  switch, a few buffers' worth. With a channel on, the 27 input registers
  take a clock in every cycle, about 1 mW for the eight at full load from
  release 1.2's clock-pin power per register, when every register took a
  clock, against 55.0 mW. Power was not run.
* SRAM timing on the routed layout. Reads keep +0.199 to +0.428 ns
  (``make sram-reads STAGE=final``). The SRAM inputs keep +3.272 ns of
  setup at the slow corner and +0.162 ns of hold at the fast one with no
  hold buffer (``ram_wdata`` to ``A_DIN``, 0.242 ns of hold time). The
  input registers keep +1.105 ns of setup and +0.183 ns of hold, and the
  input gates' enables +0.962 ns.
* The -0.8 ns latency of the SRAM clock pins. It applies only before the
  tree. The flow and ``make stage-paths`` remove it with the tree, and
  sign-off's timer drops latencies set on pins and propagates the clock
  (the SRAM clock arrives at 2.657 ns in a partial run of its slack check
  on an earlier layout of the grade). After the tree the pins lead
  their input registers by 1.0 to 1.3 ns rather than 0.8 ns, which the
  input paths' +3.272 ns absorbs.
* Ports at 6.66 ns. MISO keeps +2.618 ns at the slow corner, 0.6 ns less
  than in r24, about what the SPI tree's nine delay buffers add. MOSI keeps
  +1.129 ns of hold, the SPI crossings +1.490 ns of their bound,
  ``pll_lock`` +1.354 ns and the output bus +0.476 ns. In func,
  ``scan_in`` keeps +33.191 ns of its 40 ns bound. In shift it keeps
  +0.439 ns of hold at the fast corner, and the worst shift hold is
  +0.115 ns.
* The 120 MHz grade on the same layout. At 8.33 ns the same checks keep
  the same hold figures. The reads keep +1.869 ns, and the worst setup is
  the output bus at +0.476 ns, whose check does not depend on the period.
  Its power and bench goals were not run on this layout.

Findings 34 to 39 come from a review of the plan's 150 MHz grade
(Caramel-RX plan, section 150 MHz grade) against the requirements, the
interface specification, the RTL, the constraints and run r24, before any
RTL change. The figures come from r24's tables, from r24's final database at
6.66 ns timed in each mode at the slow and fast corners with its own
extraction, from the kit's Liberty and SRAM model, and from a monitor of the
word aligner's deliveries in the receiver unit bench, which was run for the
review and not kept. Nothing was laid out or signed off. These cases did not
fail:

* SPI crossings in one core period. Held write data stay put until the next
  frame's 32nd edge, at least 32 SCLK periods (1.6 us) later, and a write is
  done within six core cycles (40 ns). A read request has eight SCLK periods
  (400 ns) before its data are shifted out, and the core needs about four
  cycles. Without shift's hold buffers the worst crossing keeps the 8 logic
  cells of its 77. MISO keeps +3.221 ns of setup and MOSI +1.578 ns of
  hold at the slow corner.
* The scan inputs keep +1.414 ns of shift hold at the fast corner with r24's
  padding, so that padding exceeds what shift needs, and a func bound of one
  scan period leaves over 30 ns.
* Frame clock and DPLL. The pad path keeps +4.461 ns in both modes, and the
  phase register updates in five cycles (33.3 ns) of the nine (59.9 ns).
  The DPLL counts cycles and frames, so its gains, lock thresholds and
  missing-clock time (256 cycles, 2.67 frame periods) act per frame as at
  120 MHz. Its range in MHz is finding 38.
* ``pll_lock`` keeps +0.684 ns in both modes, which the plan now gives in
  place of +0.719 ns.
* Reset recovery. The nine falling-edge release stages keep +0.707 ns of
  their half period of 3.33 ns, and the other resets +0.674 ns.
* Receiver capture. The capture flops keep +2.852 ns of setup and +2.553 ns
  of hold at the slow corner. With the views' extremes swapped, hold keeps
  about 0.5 + 3.33 - 2.7 = 1.13 ns and setup about 3.33 - 1.8 - 0.25 =
  1.28 ns plus the fast insertion. The macro's window at 600 Mb/s remains an
  assumption of our views.
* Output bus at 75 MHz. The pins keep +0.569 ns, and the FPGA's falling edge
  lies 5.16 ns from either end of the 1.5 ns window.
* The SRAM's own hold and shift mode with its clock moved. Its fast
  clock-to-output of 2.26 ns lies far above the skew at the fast corner,
  hold into its pins gains, and in shift it is on no chain while its inputs
  change at 40 ns.
* Retiming of the sums. The CIC's history rows load in step k+1 and are
  read in step k, so the row mux can take its select a step earlier and be
  registered without moving a cycle. The mux and its select take 1.58 ns of
  the ``history_term`` path. The Farrow's history shifts only outside the
  cycles from ``start`` to the last read, so its stream mux can move a cycle
  ahead as well (2.0 ns of the ``cubic_s`` path). Across a grid skip the
  early select reads only zero state, which the CIC unit bench checks at
  orders 3 to 5. The mixer's product runs between two registers in one
  cycle, so only its operand's recoding can move ahead of the operand
  register, whose inputs from the skew buffers keep over 1.05 ns.
* Power and IR drop. Standard cells at 41.2 mW against 55.0 mW and idle at
  10.3% hold. The macros' row is high by 2.4 mW, because the receiver's
  9.6 mW bias does not scale, and the core current grows 1.20 times rather
  than 1.25, so static drop comes to about 2.0% and 1.8%.

Finding 33 came from the CIC's unit bench before the review. Findings 31 and 32 come from a review of release 2.0's power changes
against the RTL of release 1.2 with revision 2. A two-chip bench runs both
RTL versions on the same pins and compares every output port in every core
cycle and MISO after every SCLK edge (``make ports-test``). It fails on a
copy of the DPLL whose phase step is held past its cycle. These cases did
not fail:

* random register traffic, 24 runs of 300 or 400 operations (4.6 million
  cycles, ``make ports-random`` and 20 more seeds): channel masks including
  every channel off and on again, SOFT_RST held for about 200 cycles with
  SRAM accesses inside it, chip resets of one to six cycles at offsets
  within the cycle, TRACK, delay, NCO, CIC shift and DPLL gain writes,
  SRAM reads and writes on enabled and disabled channels, cut SPI frames,
  lane skews moved by up to half a bit (phase steps), and a frame clock
  stopped or moved up to 8% off;
* scan capture cycles with ``test_mode`` high and ``scan_en`` low, then
  shifting, a chip reset and functional use (``make ports-test-mode``);
* the locked testbench's twelve runs and the unit benches (the CIC bench
  at orders 3 to 5 against release 1.2's CIC);
* clock insertion on a new layout at the slow corner, 2.240 to 2.544 ns
  underated with 0.305 ns of skew (``make clock-check``), which keeps
  26 ps of the 2.57 ns budget although some flops now sit behind two gates.

Reading found no fault in the NCO's held address (a sine magnitude taken
before ``theta_valid`` is never used, because slot 0 follows only slot 2
and ``phase_valid`` lags ``theta_valid``), the DPLL's phase step gate
(``valid_b`` reopens it to return the step to zero), the skew buffer's
fill count gate, the frame lane's window tick (same clock, reset and mask
as the timer it replaces) or the payload write on the edge after the
framer gate closes (the shared reset clears it).

Findings 21 to 30 come from a review of revision 2, read before its
release route: the interface note's revision 2 section, the gate-level
patch with its bindings and spare table, and the frozen configuration. The
reviewer traced every tapped net in release 1.1's final netlist and
compared the next state of the changed registers, all 16 read-back bits
at all 128 addresses, with the patched RTL. Those comparisons found no
fault in the patch.

Finding 12 turned up while the cases of a second review of the plan were
worked through on the design, with the bench's coherence run at reset
offsets one and two cycles apart. The five cases of that review did not
hold, because the plan already handled them, and each now has a test that
shows it:

* a data lane locking one bit slot away from the frame lane: receiver unit
  bench, three lane placements at 0.1 ns of skew;
* frames without numbers giving chips different carrier phases: bench run
  ``coherence``, resets up to one frame apart, with the carrier a whole
  multiple of the frame clock;
* a decimation phase restarted by gating or soft reset: the second part of
  bench run ``coherence``, restarts 3, 9 and 15 cycles off the decimation
  period;
* output data timed against the wrong ``out_clk`` edge: ``make bus-edges``,
  which fails without the bus multicycles;
* a CIC output that wraps instead of saturating: demodulator unit bench,
  full-scale input of both signs at every shift.

Before finding 13's fix went into the RTL, a reviewer with only the
requirements and the changed plan tried to break it. Nothing it found
blocked the scheme as built, and the plan and interface note were changed
where it asked:

* the word aligner's falling-edge enable flops had no named reset source;
  they take the frame lane's release stage, now stated in the plan;
* the nine release stages need a reset net of their own that synthesis
  cannot merge with the datapath's; it comes from a kept mux ahead of any
  buffering, and run r09 shows +1.99 ns of recovery on it at the slow
  corner;
* the first sample after a reset comes one cycle later, not half a cycle,
  and the first tracking window counts one more cycle of zeros, which can
  delay acquisition by a window where the first window's gap counts are
  near a tie; the interface note states it, and finding 17 shows that the
  tie costs no window in this design;
* the release flops' own stuck-at faults are hidden from scan by the
  test-mode bypass (listed as open). A release flop left out of the reset
  is seen by run ``chip_reset`` (finding 16), but only in functional mode.
