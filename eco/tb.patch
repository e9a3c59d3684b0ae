diff -ru a/tb/caramel_rx_tb.sv b/tb/caramel_rx_tb.sv
--- a/tb/caramel_rx_tb.sv
+++ b/tb/caramel_rx_tb.sv
@@ -43,6 +43,10 @@
   localparam int STATUS_SRAM_BUSY = 8;
   localparam int STATUS_OVERRUN = 16;
 
+  localparam int REVISION = 2;               // INFO[15:8]
+  localparam int CTRL_SOFT_RST = 1;
+  localparam int CTRL_FRAME_STROBE = 2;
+
   // MODEL EVENTS
   typedef enum int {EV_NCO, EV_SHIFT, EV_GAIN, EV_CHANNEL, EV_DELAY, EV_SOFT} event_kind_t;
 
@@ -221,6 +225,25 @@
   int           channel0_q[$];
   int           out_clk_rises = 0;
 
+  // FRAME STROBE
+  // The framer takes CTRL.FRAME_STROBE at each word's load edge. A write
+  // changes it three cycles after its 32nd SCLK edge, give or take one for the
+  // synchroniser, so words loaded up to two cycles after that edge keep the old
+  // setting, words loaded from five cycles after it show the new one, and the
+  // one load between may show either.
+  bit     strobe_setting = 0;                // FRAME_STROBE as the framer takes it
+  bit     strobe_next = 0;
+  longint strobe_window_from = -1;
+  longint strobe_window_to = -1;
+  bit     strobe_switched = 0;
+  int     strobe_switch_word = -1;           // first word in the new setting at the last switch, 0 between frames
+  longint strobe_switch_frame = -1;
+  int     strobe_switches = 0;
+  int     strobe_words_high = 0;             // words 1 to 10 checked
+  int     strobe_words_low = 0;
+  longint strobe_closed_at = -1;            // cycle of the last word 10 taken with out_strobe high
+  int     strobe_joined = 0;                 // frames whose word 0 follows such a word 10 with no idle word
+
   // TOTALS
   int     frames_seen = 0;
   int     frames_checked = 0;
@@ -704,40 +727,114 @@
         fail($sformatf("out_data or out_strobe changed at %0.3f ns, %0.3f ns after core edge %0d, without a rising out_clk",
                        when, when - edge_time(edge_at(when + 0.001)), edge_at(when + 0.001) - cycle0_edge));
     end
+
+    // A datapath reset stops out_clk, and the frame that it cuts is never completed.
+    if (!in_chip_reset && collected > 0 && out_clk_rise_ns >= 0.0 && edge_ns - out_clk_rise_ns > 3.0 * period_ns) begin
+      if (!frame_cut())
+        fail($sformatf("out_clk stopped after %0d words of the frame from cycle %0d", collected, frame_start));
+      frames_dropped++;
+      collected = 0;
+    end
+  endfunction
+
+  // A frame that a reset may cut is dropped, and so are the words that complete it.
+  function automatic bit frame_cut();
+    return frame_start >= drop_from && frame_start <= drop_to;
+  endfunction
+
+  // A word loaded after the window is in the new setting.
+  function automatic void settle_strobe(longint t);
+    if (strobe_window_from < 0 || t <= strobe_window_to) return;
+    if (!strobe_switched) begin
+      strobe_switch_word = (collected > 0 && !frame_cut()) ? collected : 0;
+      strobe_switch_frame = (strobe_switch_word > 0) ? frame_start : t;
+      strobe_switches++;
+    end
+    strobe_setting = strobe_next;
+    strobe_window_from = -1;
+    strobe_window_to = -1;
+    strobe_switched = 0;
+  endfunction
+
+  function automatic void open_strobe_window(longint edge32, bit value);
+    if (strobe_window_from >= 0) strobe_setting = strobe_next;
+    strobe_next = value;
+    strobe_window_from = edge32 + 3;
+    strobe_window_to = edge32 + 4;
+    strobe_switched = 0;
+  endfunction
+
+  function automatic void clear_strobe();
+    strobe_setting = 0;
+    strobe_next = 0;
+    strobe_window_from = -1;
+    strobe_window_to = -1;
+    strobe_switched = 0;
+  endfunction
+
+  // Whether out_strobe of word 1 to 10, loaded in cycle t, fits the setting.
+  // Once a word of the window shows the new setting, every later word must.
+  function automatic bit strobe_fits(longint t, int word, bit seen);
+    bit old_strobe = caramel_model_pkg::word_strobe(word, strobe_setting);
+    bit new_strobe = caramel_model_pkg::word_strobe(word, strobe_next);
+    if (strobe_window_from < 0 || t < strobe_window_from) return seen == old_strobe;
+    if (strobe_switched) return seen == new_strobe;
+    if (seen == new_strobe) begin
+      strobe_switched = 1;
+      strobe_switch_word = word;
+      strobe_switch_frame = frame_start;
+      strobe_switches++;
+    end
+    return 1;
   endfunction
 
   always @(negedge out_clk) begin : decoder
     longint t;
     bit     tolerated;
+    bit     fits;
 
     t = cycle_now() - 1;
     tolerated = (t >= drop_from && t <= drop_to);
+    settle_strobe(t);
 
     if ($isunknown({out_data, out_strobe}))
       fail($sformatf("unknown bus word %h strobe %b in cycle %0d", out_data, out_strobe, t));
     else if (in_chip_reset)
       collected = 0;
     else if (collected == 0) begin
-      if (out_strobe) begin
+      if (out_strobe && out_data[18:16] !== 3'b101 && !tolerated)
+        fail($sformatf("out_strobe high between frames in cycle %0d, with %h on the bus", t, out_data));
+      else if (out_strobe) begin
+        if (t == strobe_closed_at + 2) strobe_joined++;
         frame_bits[263 -: 24] = out_data;
         frame_start = t;
         frame_start_ns = $realtime;
         collected = 1;
       end else if (out_data != '0 && !tolerated)
         fail($sformatf("bus not idle between frames in cycle %0d: %h", t, out_data));
-    end else if (out_strobe) begin
-      if (!tolerated && !(frame_start >= drop_from && frame_start <= drop_to))
-        fail($sformatf("frame from cycle %0d cut short after %0d words", frame_start, collected));
-      frame_bits[263 -: 24] = out_data;
-      frame_start = t;
-      frame_start_ns = $realtime;
-      collected = 1;
     end else begin
-      frame_bits[263 - 24 * collected -: 24] = out_data;
-      collected++;
-      if (collected == 11) begin
-        collected = 0;
-        take_frame(frame_start, frame_start_ns, frame_bits);
+      fits = strobe_fits(t, collected, out_strobe);
+      if (out_strobe && !fits && out_data[18:16] === 3'b101) begin
+        if (!tolerated && !frame_cut())
+          fail($sformatf("frame from cycle %0d cut short after %0d words", frame_start, collected));
+        frame_bits[263 -: 24] = out_data;
+        frame_start = t;
+        frame_start_ns = $realtime;
+        collected = 1;
+      end else begin
+        if (!fits && !tolerated && !frame_cut())
+          fail($sformatf("out_strobe %b on word %0d of the frame from cycle %0d, loaded in cycle %0d, against FRAME_STROBE %b",
+                         out_strobe, collected, frame_start, t,
+                         (strobe_window_from >= 0 && t >= strobe_window_from) ? strobe_next : strobe_setting));
+        if (fits && out_strobe) strobe_words_high++;
+        if (fits && !out_strobe) strobe_words_low++;
+        frame_bits[263 - 24 * collected -: 24] = out_data;
+        collected++;
+        if (collected == 11) begin
+          collected = 0;
+          strobe_closed_at = out_strobe ? t : -1;
+          take_frame(frame_start, frame_start_ns, frame_bits);
+        end
       end
     end
   end
@@ -1034,7 +1131,8 @@
               if (shadow[REG_CH_EN][channel]) zero_to[channel] = edge32 + 3 * track_window_cycles();
           end
         end
-        shadow[address] = value & 1;
+        if (value[1] != shadow[address][1]) open_strobe_window(edge32, value[1]);
+        shadow[address] = value & (CTRL_SOFT_RST | CTRL_FRAME_STROBE);
       end
       REG_CH_EN: begin
         // With every channel off the datapath and framer are held in reset, so
@@ -1132,7 +1230,7 @@
   function automatic void reset_shadow();
     foreach (shadow[i]) shadow[i] = 0;
     shadow[REG_ID] = 'hCA12;
-    shadow[REG_INFO] = 'h0180 | cic_order;
+    shadow[REG_INFO] = (REVISION << 8) | 'h80 | cic_order;
     shadow[REG_NCO_MULT] = 4;
     shadow[REG_CIC_SHIFT] = 3 * cic_order - 2;
     shadow[REG_DPLL_GAIN] = 'h0A01;
@@ -1144,6 +1242,7 @@
     model_soft = 0;
     foreach (model_enable[i]) model_enable[i] = 0;
     foreach (model_delay[i]) model_delay[i] = 0;
+    clear_strobe();
   endfunction
 
   // CHIP RESET
@@ -1160,6 +1259,7 @@
     soft_quiet_from = -1;
     soft_quiet_to = -1;
     collected = 0;
+    clear_strobe();
     #1.0;
     if (out_data !== '0 || out_strobe !== 1'b0 || out_clk !== 1'b0 || pll_lock !== 1'b0)
       fail("outputs not low 1 ns after rst_n fell");
@@ -1218,9 +1318,9 @@
     stop_models();
     wait_until_cycle(2);
     spi_read(REG_INFO, value);
-    if (value[3:0] < 3 || value[3:0] > 5 || value[15:4] != 'h018)
+    if (value[3:0] >= 3 && value[3:0] <= 5) cic_order = value[3:0];
+    if (value[3:0] < 3 || value[3:0] > 5 || value[15:4] != ((REVISION << 4) | 'h8))
       fail($sformatf("INFO reads %h: CIC order outside 3 to 5 or wrong channels and revision", value));
-    else cic_order = value[3:0];
     check_register(REG_ID, 'hCA12, "ID");
     note($sformatf("INFO %h, CIC order %0d", value, cic_order));
     chip_reset(4);
@@ -1378,6 +1478,9 @@
     rst_n = 1'b1;
     #(SCAN_HALF_NS);
 
+    // FRAME_STROBE set over scan_clk and kept through the shift, as shifted data may leave it
+    test_mode_write(1'b1, REG_CTRL, CTRL_FRAME_STROBE);
+
     // scan shift: find each chain's length
     scan_en = 1'b1;
     foreach (sent[i]) begin
@@ -1425,8 +1528,17 @@
     standard_stimulus();
     frames_forbidden = 1;
     test_mode_checks();
+    start_frame_clock(FRAME_NOMINAL_NS);
     bring_up();
+
+    // the chip reset after test mode clears FRAME_STROBE
+    check_register(REG_CTRL, 0, "CTRL after test mode and a chip reset");
+    check_register(REG_INFO, (REVISION << 8) | 'h80 | cic_order, "INFO after test mode and a chip reset");
+    frames_forbidden = 0;
+    spi_write(REG_CH_EN, 'hFF);
+    frames_after_reset("first frames after test mode and a chip reset", 1'b0);
     note("scan: bus free of scan_in in functional mode, core and SPI on scan_clk and spi_miso low in test mode, chains found by shifting");
+    note("scan: FRAME_STROBE set in test mode, cleared by the chip reset after it, first frames strobed on word 0 alone");
   endtask
 
   task automatic run_workload();
@@ -1497,7 +1609,7 @@
     bring_up();
 
     // register map with the frame clock stopped
-    check_register(REG_INFO, 'h0180 | cic_order, "INFO");
+    check_register(REG_INFO, (REVISION << 8) | 'h80 | cic_order, "INFO");
     check_register(REG_CIC_SHIFT, 3 * cic_order - 2, "CIC_SHIFT reset");
     check_register(REG_NCO_MULT, 4, "NCO_MULT reset");
     check_register(REG_DPLL_GAIN, 'h0A01, "DPLL_GAIN reset");
@@ -1532,7 +1644,11 @@
       check_register(REG_DELAY0 + channel, channel * 60 + 1, "delay");
     end
     spi_write(REG_CTRL, 'hFFFF);
-    check_register(REG_CTRL, 1, "CTRL");
+    check_register(REG_CTRL, CTRL_SOFT_RST | CTRL_FRAME_STROBE, "CTRL");
+    spi_write(REG_CTRL, 'hFFFE);
+    check_register(REG_CTRL, CTRL_FRAME_STROBE, "CTRL.FRAME_STROBE alone");
+    spi_write(REG_CTRL, 'h0001);
+    check_register(REG_CTRL, CTRL_SOFT_RST, "CTRL.SOFT_RST alone");
     spi_write(REG_CTRL, 0);
     foreach (patterns[p]) begin
       spi_write(REG_ID, patterns[p]);
@@ -1545,7 +1661,7 @@
       check_register(address, 0, "unlisted address");
     end
     check_register(REG_ID, 'hCA12, "ID after writes");
-    check_register(REG_INFO, 'h0180 | cic_order, "INFO after writes");
+    check_register(REG_INFO, (REVISION << 8) | 'h80 | cic_order, "INFO after writes");
     check_register(REG_LANE_STATUS, 0, "LANE_STATUS after writes");
     spi_write(REG_DPLL_GAIN, 'h0A01);
     spi_write(REG_TRACK, 'h0012);
@@ -1607,6 +1723,89 @@
         adc_lanes_pkg::words[lane][word] = tone_words[lane][word];
   endfunction
 
+  // FRAME STROBE RUNS
+  // Frames right after a reset, each with out_strobe on word 0 alone or on every word.
+  task automatic frames_after_reset(input string what, input bit every_word);
+    int     seen;
+    int     high;
+    int     low;
+    longint deadline = cycle_now() + 600;
+
+    while (collected != 0 && cycle_now() < deadline) @(negedge out_clk);
+    seen = frames_seen;
+    high = strobe_words_high;
+    low = strobe_words_low;
+    while (frames_seen < seen + 4 && cycle_now() < deadline) @(negedge out_clk);
+    if (frames_seen < seen + 4)
+      fail($sformatf("%s: %0d frames within 600 cycles, expected 4", what, frames_seen - seen));
+    else if (every_word ? (strobe_words_high - high < 40 || strobe_words_low != low)
+                        : (strobe_words_low - low < 40 || strobe_words_high != high))
+      fail($sformatf("%s: %0d words after word 0 strobed and %0d not, expected %s", what,
+                     strobe_words_high - high, strobe_words_low - low, every_word ? "all strobed" : "none"));
+  endtask
+
+  // Write CTRL so that word `word` of a frame loads `after` cycles after the
+  // last SCLK edge, 3 or 4, inside the window where either setting may show.
+  // Loads come every second cycle, so both are needed to pin the window's ends.
+  // Frames follow the ticks, a quarter frame-clock period apart.
+  task automatic write_ctrl_in_frame(input int value, input int word, input int after);
+    real    word0 = word0_ns[word0_ns.size() - 1];
+    longint target;
+    int     switches = strobe_switches;
+
+    while (word0 < $realtime + 300.0 * period_ns) word0 += frame_period_ns / 4.0;
+    target = cycle_at(word0) - 1 + 2 * word - after;
+    spi_write_at(REG_CTRL, value, target);
+    wait_until_cycle(target + 2 * (11 - word) + 30);
+    if (strobe_switches != switches + 1)
+      fail($sformatf("FRAME_STROBE written to %0d in cycle %0d: %0d strobe switches seen, expected 1",
+                     value >> 1, target, strobe_switches - switches));
+    else if (strobe_switch_word < 2 || strobe_switch_frame >= target + 3)
+      fail($sformatf("bench: FRAME_STROBE written to %0d in cycle %0d switched at word %0d of the frame from cycle %0d, not inside a frame",
+                     value >> 1, target, strobe_switch_word, strobe_switch_frame));
+    else
+      note($sformatf("FRAME_STROBE to %0d, last SCLK edge in cycle %0d: frame from cycle %0d switches at word %0d",
+                     value >> 1, target, strobe_switch_frame, strobe_switch_word));
+  endtask
+
+  task automatic run_frame_strobe();
+    int delays[8] = '{2, 5, 11, 17, 23, 29, 37, 43};
+    int words[4] = '{3, 8, 9, 5};
+    int after[4] = '{4, 3, 3, 4};
+    int value = 0;
+    int checked;
+
+    standard_stimulus();
+    start_frame_clock(FRAME_NOMINAL_NS);
+    bring_up();
+    check_register(REG_CTRL, 0, "CTRL after the chip reset");
+    configure(delays, 'hFF);
+    lock_then_compare(largest(delays));
+    wait_checked(12, 4000);
+
+    // on and off in mid-frame, each switch at another word
+    foreach (words[i]) begin
+      value ^= CTRL_FRAME_STROBE;
+      checked = epoch_checked;
+      write_ctrl_in_frame(value, words[i], after[i]);
+      check_register(REG_CTRL, value, "CTRL read back after a FRAME_STROBE write");
+      wait_checked(8, 2000);
+      if (epoch_checked - checked < 12)
+        fail($sformatf("only %0d frames compared around the write of FRAME_STROBE %0d", epoch_checked - checked, value >> 1));
+    end
+
+    if (strobe_switches != $size(words)) fail($sformatf("%0d strobe switches, expected %0d", strobe_switches, $size(words)));
+
+    // set while every channel is off, so the framer is held in reset
+    spi_write(REG_CH_EN, 'h00);
+    spi_write(REG_CTRL, CTRL_FRAME_STROBE);
+    spi_write(REG_CH_EN, 'hFF);
+    frames_after_reset("first frames after FRAME_STROBE was set with every channel off", 1'b1);
+    if (strobe_switch_word != 0)
+      fail($sformatf("FRAME_STROBE set with every channel off switched at word %0d of a frame", strobe_switch_word));
+    note("frame_strobe: every word strobed with FRAME_STROBE set, word 0 alone with it clear, frames compared in both, switched mid-frame in both directions and between frames with the framer in reset");
+  endtask
+
   task automatic run_chip_reset();
     int delays[8] = '{3, 0, 45, 12, 80, 5, 30, 61};
     int value;
@@ -1621,7 +1820,9 @@
     bring_up();
     configure(delays, 'hFF);
     lock_then_compare(largest(delays));
-    wait_checked(30, 4000);
+    wait_checked(20, 4000);
+    spi_write(REG_CTRL, CTRL_FRAME_STROBE);
+    wait_checked(10, 2000);
 
     // Every data lane toggles at each bit from here, so that the capture
     // registers hold four transitions when the reset stops their clocks.
@@ -1643,6 +1844,7 @@
     spi_write(REG_SCRATCH, 'hA50F);
     check_register(REG_SCRATCH, 'hA50F, "second write after the chip reset");
     check_register(REG_CH_EN, 0, "CH_EN after the chip reset");
+    check_register(REG_CTRL, 0, "CTRL after the chip reset");
     check_register(REG_DELAY0 + 2, 0, "DELAY2 after the chip reset");
     check_register(REG_NCO_MULT, 4, "NCO_MULT after the chip reset");
     check_register(REG_CIC_SHIFT, 3 * cic_order - 2, "CIC_SHIFT after the chip reset");
@@ -1663,6 +1865,7 @@
     burst = 4 * (cycle0_edge + enable + 20);
     set_lane_bits(burst, burst + 4, 1'b1);
     spi_write_at(REG_CH_EN, 'hFF, enable);
+    frames_after_reset("first frames after the chip reset", 1'b0);
     wait_until_cycle(enable + reacquire_cycles());
     check_register(REG_LANE_STATUS, 'h100, "data lanes quiet but for five bits after their first samples since the chip reset");
     spi_write(REG_CH_EN, 'h00);
@@ -1672,6 +1875,7 @@
     lock_then_compare(largest(delays));
     wait_checked(40, 5000);
     note("chip reset mid-frame: outputs low, first SPI frame accepted, registers reset, lanes unsettled by toggles before their first sample and five bits after it, data matched again");
+    note("chip reset: FRAME_STROBE set when the reset came, cleared by it");
   endtask
 
   task automatic run_soft_reset();
@@ -1689,7 +1893,10 @@
     wait_checked(30, 4000);
     check_register(REG_LANE_STATUS, 'h1F7, "every lane but the silent lane 3 settled");
 
-    spi_write_away_from_frame_edge(REG_CTRL, 1);
+    spi_write(REG_CTRL, CTRL_FRAME_STROBE);
+    wait_checked(10, 2000);
+
+    spi_write_away_from_frame_edge(REG_CTRL, CTRL_SOFT_RST | CTRL_FRAME_STROBE);
     wait_cycles(200);
     if (pll_lock !== 1'b0) fail("pll_lock high in soft reset");
     spi_read(REG_STATUS, value);
@@ -1698,16 +1905,19 @@
     check_register(REG_CH_EN, 'hFF, "CH_EN kept through soft reset");
     check_register(REG_DELAY0 + 5, 60, "DELAY5 kept through soft reset");
     check_register(REG_NCO_MULT, 5, "NCO_MULT kept through soft reset");
-    check_register(REG_CTRL, 1, "CTRL.SOFT_RST");
+    check_register(REG_CTRL, CTRL_SOFT_RST | CTRL_FRAME_STROBE, "CTRL in soft reset");
     check_register(REG_LANE_STATUS, 0, "LANE_STATUS in soft reset");
 
-    spi_write_away_from_frame_edge(REG_CTRL, 0);
+    spi_write_away_from_frame_edge(REG_CTRL, CTRL_FRAME_STROBE);
     spi_write(REG_SCRATCH, 'h00FF);
     check_register(REG_SCRATCH, 'h00FF, "first write after the soft reset");
+    frames_after_reset("first frames after the soft reset", 1'b1);
+    check_register(REG_CTRL, CTRL_FRAME_STROBE, "CTRL after the soft reset");
     lock_then_compare(largest(delays));
     wait_checked(40, 5000);
     check_register(REG_LANE_STATUS, 'h1F7, "lanes settled again after the soft reset");
     note("soft reset: bus quiet and lock low while held, registers kept, SPI at once after, data matched again");
+    note("soft reset: FRAME_STROBE kept through it, every word strobed before and after");
   endtask
 
   task automatic run_spi_abort();
@@ -1732,7 +1942,7 @@
     spi_write(REG_SCRATCH, 'h1234);
     check_register(REG_SCRATCH, 'h1234, "write in the frame after a read cut at 24 edges");
     spi_transfer(1'b0, REG_NCO_MULT, 9, 1, value, last_edge);
-    spi_transfer(1'b0, REG_CTRL, 1, 31, value, last_edge);
+    spi_transfer(1'b0, REG_CTRL, CTRL_SOFT_RST | CTRL_FRAME_STROBE, 31, value, last_edge);
     check_register(REG_CH_EN, 'hFF, "CH_EN after the cut frames");
     check_register(REG_CTRL, 0, "CTRL after the cut frames");
     check_register(REG_NCO_MULT, 4, "NCO_MULT after the cut frames");
@@ -1916,6 +2126,8 @@
     standard_stimulus();
     start_frame_clock(FRAME_NOMINAL_NS);
     bring_up();
+    spi_write(REG_CTRL, CTRL_FRAME_STROBE);
+    check_register(REG_CTRL, CTRL_FRAME_STROBE, "CTRL with FRAME_STROBE set before the channels");
     configure(delays, 'hFF);
     lock_then_compare(largest(delays));
     wait_checked(10, 4000);
@@ -1962,6 +2174,17 @@
     spi_read(REG_STATUS, value);
     if (value & STATUS_OVERRUN) fail("frames dropped in the frame-clock run");
     if (epoch_checked < 150) fail($sformatf("frame_clock compared %0d frames, fewer than 150", epoch_checked));
+
+    // every word strobed, and frames back to back with the strobe high across them
+    if (strobe_joined == 0)
+      fail("no frame started right after word 10 of the one before with out_strobe high, so back-to-back frames went unchecked");
+    if (strobe_words_low != 0 || strobe_words_high < 10 * frames_seen)
+      fail($sformatf("%0d words after word 0 strobed and %0d not, over %0d frames with FRAME_STROBE set",
+                     strobe_words_high, strobe_words_low, frames_seen));
+    if (frames_checked + frames_unchecked != frames_seen)
+      fail($sformatf("%0d frames seen, but %0d compared and %0d before comparison", frames_seen, frames_checked, frames_unchecked));
+    note($sformatf("frame_clock: FRAME_STROBE set throughout, %0d of %0d frames back to back with out_strobe high across the boundary",
+                   strobe_joined, frames_seen));
     note("frame_clock: 8% fast and slow tracked, lock lost on a missing frame clock and regained");
   endtask
 
@@ -2314,6 +2537,8 @@
                    test_name, spi_reads, spi_writes, lock_checks, out_clk_rises));
     note($sformatf("run %s: %0d bus changes, each with a rising out_clk; %0d channel streams checked zero before lane data",
                    test_name, bus_changes_checked, zero_frames));
+    note($sformatf("run %s: out_strobe high on %0d words after word 0 and low on %0d, %0d FRAME_STROBE switches, %0d frames back to back with out_strobe high",
+                   test_name, strobe_words_high, strobe_words_low, strobe_switches, strobe_joined));
     if (frames_seen > 0 && bus_changes_checked == 0)
       fail("frames were sent, but no bus change was timed against out_clk");
     if (errors == 0) $display("BENCH PASS");
@@ -2335,6 +2560,11 @@
       "idle": run_idle();
       "chip_reset": run_chip_reset();
       "soft_reset": run_soft_reset();
+      "resets": begin
+        run_chip_reset();
+        run_soft_reset();
+      end
+      "frame_strobe": run_frame_strobe();
       "spi_abort": run_spi_abort();
       "delays": run_delays();
       "channels": run_channels();
