module skew_buf_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 10;

  // The deep buffer is compared on what both products share: delays to 480,
  // addresses below 512, and write pointers that have not passed 512 words
  // since a reset, so that an address holds the same sample in both. Its
  // datapath is therefore reset after 300 to 450 writes, and delay 480 never
  // fills there.
  localparam bit DEEP = caramel_pkg::SKEW_WORDS != 512;
  localparam int POINTER_RESET = 300;

  int cycles = 1500000;

  // CLOCK AND TIMELINE
  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #(10 * cycles + 100000);
    $fatal(1, "skew_buf_compare_tb: watchdog, no end after %0d cycles", cycles);
  end

  logic       chip_rst_n = 1'b1;
  logic       soft_rst = 1'b0;
  logic       soft_rst_q = 1'b0;
  logic       rst_n;
  logic       clear_next;
  logic       rephase = 1'b0;
  logic       rephase_late = 1'b0;
  logic [1:0] slot;
  logic [1:0] slot_next;
  logic [4:0] phase24;

  // SOFT RESET
  // The register bit resets the datapath a cycle later, through its own flop.
  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) soft_rst_q <= 1'b0;
    else soft_rst_q <= soft_rst;
  end

  assign rst_n = chip_rst_n & ~soft_rst_q;
  assign clear_next = soft_rst | soft_rst_q;

  initial begin
    #1;
    chip_rst_n = 1'b0;
  end

  slot_counter u_slots (
    .clk          (clk),
    .rst_n        (chip_rst_n),
    .rephase      (rephase),
    .rephase_late (rephase_late),
    .slot         (slot),
    .slot_next    (slot_next),
    .phase24      (phase24)
  );

  // CHANNEL INPUTS
  // Every input changes on the rising edge, as the register file and the
  // word aligner drive it: the enable, the delay and a request in any slot,
  // a word by slot 2 and held through slot 0, its delivery flag in slot 2 and
  // the valid flag in the slot 0 after it, masked on the falling edge once
  // the channel is off. The enable is loaded a cycle after its next value,
  // and both clear at a chip reset.
  logic        enable_next = 1'b0;
  logic        enable = 1'b0;
  logic [8:0]  delay = '0;
  logic [caramel_pkg::DELAY_W-1:0] delay_new;
  logic        delivery = 1'b0;
  logic        word_due;
  logic        word_ready = 1'b0;
  logic        enable_seen = 1'b0;
  logic        word_valid;
  logic [11:0] word = '0;
  logic        acc_req = 1'b0;
  logic        acc_we = 1'b0;
  logic [8:0]  acc_addr = '0;
  logic [15:0] acc_wdata = '0;
  logic [caramel_pkg::SKEW_ADDR_W-1:0] acc_addr_new;

  assign delay_new = delay;
  assign acc_addr_new = acc_addr;

  always @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) enable <= 1'b0;
    else enable <= enable_next;
  end

  assign word_due = delivery & rst_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) word_ready <= 1'b0;
    else word_ready <= word_due & enable_seen;
  end

  assign word_valid = word_ready & enable_seen;

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) enable_seen <= 1'b0;
    else enable_seen <= enable;
  end

  // CHANNEL CLOCK
  // The clock runs while the channel is enabled, five cycles after, and while
  // a request is pending.
  logic [4:0] enable_history = '0;
  logic       channel_clk;

  always @(posedge clk) enable_history <= {enable_history[3:0], enable};

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable | (|enable_history) | acc_req),
    .SCE  (1'b0),
    .GCLK (channel_clk)
  );

  // DEVICES
  logic [11:0] y_new, y_ref;
  logic        ack_new, ack_ref;
  logic [15:0] rdata_new, rdata_ref;

  skew_buf u_new (
    .clk         (channel_clk),
    .ram_clk     (clk),
    .sram_clk    (clk),
    .rst_n       (rst_n),
    .acc_rst_n   (chip_rst_n),
    .scan_en     (1'b0),
    .slot        (slot),
    .slot_next   (slot_next),
    .enable      (enable),
    .enable_next (enable_next),
    .clear_next  (clear_next),
    .delay       (delay_new),
    .word_due    (word_due),
    .word        (word),
    .y           (y_new),
    .acc_req     (acc_req),
    .acc_we      (acc_we),
    .acc_addr    (acc_addr_new),
    .acc_wdata   (acc_wdata),
    .acc_ack     (ack_new),
    .acc_rdata   (rdata_new)
  );

  r20_skew_buf u_ref (
    .clk        (channel_clk),
    .rst_n      (rst_n),
    .acc_rst_n  (chip_rst_n),
    .scan_en    (1'b0),
    .slot       (slot),
    .enable     (enable),
    .delay      (delay),
    .word_valid (word_valid),
    .word       (word),
    .y          (y_ref),
    .acc_req    (acc_req),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_ack    (ack_ref),
    .acc_rdata  (rdata_ref)
  );

  // STIMULUS
  // A re-acquisition (after a reset, or when every channel was off) stops
  // the words until the frame lane's first boundary, which sets the grid with
  // a skip of up to two cycles. A channel just enabled delivers zero words for
  // a while, because its lane acquires again. Enable, delay, soft reset and
  // SRAM command are register writes, which the SPI frame keeps at least 190
  // cycles apart.
  int  hold_left = 0;
  int  spi_gap = 0;
  int  reset_kind = 0;
  int  acquire_left = -1;              // cycles to the rephase, -1 when aligned
  int  since_rephase = 100;
  bit  near_rephase;
  bit  quiet;
  bit  enable_quiet;
  bit  enable_now;
  bit  request_now;
  bit  near_request;                   // the request, not the enable, comes near the rephase
  int  deliver_after = 0;              // cycles after the rephase with no delivery
  int  zero_slots = 0;
  int  resets [2];
  int  enable_changes [2][3];          // off and on, by slot
  int  requests [2][3];                // read and write, by slot of the request
  int  pending_rephases [3];           // by slot of the rephase cycle
  int  enable_rephases = 0;            // enable changed within three cycles after a rephase
  int  skips = 0;
  int  delay_changes = 0;
  int  nonzero_outputs = 0;
  int  pointer_writes = 0;             // writes since the last datapath reset
  int  pointer_resets = 0;
  bit  pointer_due;

  task automatic start_acquisition();
    acquire_left = $urandom_range(200, 500);
    deliver_after = $urandom_range(2, 8);
    near_request = 1'($urandom_range(0, 1));
  endtask

  always @(posedge clk) begin
    cycle        <= cycle + 1;
    rephase      <= 1'b0;
    rephase_late <= 1'b0;

    if (cycle == 3) begin
      chip_rst_n <= 1'b1;
      start_acquisition();
    end

    // RESETS
    if (spi_gap > 0) spi_gap--;
    if (cycle > 10 && (cycle + 600 < cycles || pointer_due)) begin
      if (hold_left > 0) begin
        hold_left <= hold_left - 1;
        if (hold_left == 1) begin
          chip_rst_n <= 1'b1;
          soft_rst   <= 1'b0;
          start_acquisition();
          spi_gap = 190;
        end
      end else if (spi_gap == 0 && !quiet && ($urandom_range(0, 2999) == 0 || pointer_due)) begin
        reset_kind = $urandom_range(0, 3) == 0;
        resets[reset_kind]++;
        if (pointer_due) pointer_resets++;
        acquire_left = -1;
        spi_gap = 190;
        if (reset_kind == 1) begin
          chip_rst_n  <= 1'b0;
          enable_next <= 1'b0;
          hold_left   <= $urandom_range(1, 40);
        end else begin
          soft_rst  <= 1'b1;
          hold_left <= $urandom_range(190, 400);
        end
      end
    end

    // ENABLE
    // Turning the channel on sometimes stands for every channel coming on,
    // which starts a re-acquisition. Enable changes and requests come more
    // often in the few cycles around a rephase (a request just before it, an
    // enable change just after it), and none in the 200 before, so that no
    // SPI frame is still in flight then. The next enable is drawn a cycle
    // ahead of the enable, so its windows and gap are a cycle earlier.
    since_rephase = (since_rephase < 100) ? since_rephase + 1 : since_rephase;
    near_rephase = (acquire_left > 0 && acquire_left <= 6) || since_rephase <= 3;
    enable_now = (since_rephase <= 2 || (rst_n && acquire_left == 1)) && !near_request;
    request_now = acquire_left > 0 && acquire_left <= 6 && near_request;
    quiet = acquire_left > 6 && acquire_left <= 200;
    enable_quiet = acquire_left > 7 && acquire_left <= 201;
    if (chip_rst_n && spi_gap == 0 && !enable_quiet && $urandom_range(0, enable_now ? 1 : 599) == 0) begin
      spi_gap = 191;
      enable_next <= !enable_next;
    end
    if (chip_rst_n && enable_next && !enable) begin
      zero_slots = $urandom_range(1, 40);
      word <= '0;
      if ($urandom_range(0, 1) && acquire_left < 0) start_acquisition();
    end

    // DELAY
    if (spi_gap == 0 && !quiet && !near_rephase && $urandom_range(0, 1499) == 0) begin
      spi_gap = 190;
      case ($urandom_range(0, 3))
        0: delay <= 9'd0;
        1: delay <= 9'd480;
        default: delay <= 9'($urandom_range(1, 40));
      endcase
      delay_changes++;
    end

    // FRAME-LANE BOUNDARY
    if (rst_n && acquire_left > 0) begin
      acquire_left--;
      if (acquire_left == 0) begin
        rephase      <= 1'b1;
        rephase_late <= 1'($urandom_range(0, 1));
        acquire_left = -1;
        since_rephase = 0;
      end
    end else if (deliver_after > 0 && acquire_left < 0) begin
      deliver_after--;
    end

    // WORDS
    // slot is the value before this edge, so slot 1 here starts slot 2, and
    // slot_next is the slot that this edge starts.
    if (slot_next == 2'd2) begin
      delivery <= rst_n && acquire_left < 0 && deliver_after == 0 && $urandom_range(0, 19) != 0;
    end else begin
      delivery <= 1'b0;
    end
    if (slot == 2'd2 && zero_slots > 0) zero_slots--;
    if ((slot == 2'd0 || slot == 2'd1) && $urandom_range(0, 2) != 0) begin
      word <= (zero_slots > 0 || (slot == 2'd1 && !enable && $urandom_range(0, 1))) ? '0 : 12'($urandom);
    end

    // SRAM ACCESS
    // The request falls at the edge after the acknowledge, as the register
    // file drops it. Half of the addresses lie near the write pointer.
    if (acc_req && ack_ref) begin
      acc_req <= 1'b0;
    end else if (!acc_req && chip_rst_n && spi_gap == 0 && !quiet && $urandom_range(0, request_now ? 1 : 299) == 0) begin
      spi_gap = 190;
      acc_req   <= 1'b1;
      acc_we    <= 1'($urandom_range(0, 1));
      acc_addr  <= $urandom_range(0, 1) ? 9'($urandom) : 9'(u_ref.address + 9'($urandom_range(0, 30)) - 9'd25);
      acc_wdata <= 16'($urandom);
    end
  end

  // POINTER BOUND
  always @(posedge clk) begin
    if (!rst_n) pointer_writes <= 0;
    else if (slot == 2'd0 && enable) pointer_writes <= pointer_writes + 1;
  end

  assign pointer_due = DEEP && pointer_writes >= POINTER_RESET;

  always @(negedge clk) begin
    if (DEEP && pointer_writes >= 512) $fatal(1, "skew_buf_compare_tb: %0d writes since a reset at cycle %0d", pointer_writes, cycle);
  end

  // Enable changes, requests and rephases are counted in the cycle that
  // they reach the skew buffer.
  logic       enable_before = 1'b0;
  logic       request_before = 1'b0;
  logic [1:0] rephase_slot;
  bit         rephase_seen = 1'b0;
  bit         rephase_request;
  int         rephase_cycle = -100;

  always @(negedge clk) begin
    if (chip_rst_n && cycle > 1) begin
      if (enable !== enable_before) begin
        enable_changes[enable][slot]++;
        if (cycle - rephase_cycle <= 3) enable_rephases++;
      end
      if (acc_req && !request_before) requests[acc_we][slot]++;
      if (rephase_seen && slot != 2'((rephase_slot + 1) % 3)) begin
        skips++;
        if (rephase_request) pending_rephases[rephase_slot]++;
      end
      rephase_seen = rephase;
      if (rephase) begin
        rephase_slot = slot;
        rephase_request = acc_req && !ack_ref;
        rephase_cycle = cycle;
      end
    end
    enable_before = enable;
    request_before = acc_req;
  end

  // COMPARISON
  int comparisons = 0;
  int mismatches = 0;

  always @(negedge clk) begin
    if (cycle > 1) begin
      comparisons++;
      if (y_ref !== 12'd0) nonzero_outputs++;
      if (y_new !== y_ref || ack_new !== ack_ref || rdata_new !== rdata_ref) begin
        mismatches++;
        if (mismatches <= SHOWN)
          $display("skew_buf_compare_tb: MISMATCH cycle %0d slot %0d: y %h/%h acc_ack %b/%b acc_rdata %h/%h (present/release 2.0)",
                   cycle, slot, y_new, y_ref, ack_new, ack_ref, rdata_new, rdata_ref);
      end
    end
    if (cycle == cycles) finish_run();
  end

  task automatic finish_run();
    int faults = 0;
    $display("skew_buf_compare_tb: %0d soft resets, %0d chip resets, %0d rephases with a skip, %0d delay changes, %0d nonzero outputs",
             resets[0], resets[1], skips, delay_changes, nonzero_outputs);
    for (int phase = 0; phase < 3; phase++) begin
      $display("skew_buf_compare_tb: slot %0d: enable off %0d, on %0d, read requests %0d, write requests %0d, requests pending at a rephase %0d",
               phase, enable_changes[0][phase], enable_changes[1][phase], requests[0][phase], requests[1][phase],
               pending_rephases[phase]);
      if (enable_changes[0][phase] == 0 || enable_changes[1][phase] == 0 || requests[0][phase] == 0 ||
          requests[1][phase] == 0 || pending_rephases[phase] < 3) begin
        faults++;
        $error("skew_buf_compare_tb: slot %0d lacks an enable change, a request or a request pending at a rephase", phase);
      end
    end
    $display("skew_buf_compare_tb: %0d enable changes in the cycle of a rephase or the three after it", enable_rephases);
    if (DEEP) $display("skew_buf_compare_tb: %0d-word buffers, %0d resets before the pointer passed %0d writes",
                       caramel_pkg::SKEW_WORDS, pointer_resets, POINTER_RESET);
    if (resets[0] == 0 || resets[1] == 0 || skips < 20 || delay_changes == 0 || nonzero_outputs < 1000 || enable_rephases < 20) begin
      faults++;
      $error("skew_buf_compare_tb: too few resets, skips, delay changes, enable changes after a rephase or nonzero outputs");
    end
    if (mismatches == 0 && faults == 0) $display("PASS skew_buf_compare_tb (%0d comparisons)", comparisons);
    else $error("FAIL skew_buf_compare_tb: %0d mismatching cycles of %0d", mismatches, comparisons);
    $finish;
  endtask

endmodule
