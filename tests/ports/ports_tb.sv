module ports_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 8.33;
  localparam real SCLK_HALF_NS = 25.0;
  localparam real SCAN_HALF_NS = 20.0;
  localparam int  REPORT_MAX = 20;

  // REGISTER ADDRESSES
  localparam int REG_INFO = 'h01;
  localparam int REG_CTRL = 'h02;
  localparam int REG_CH_EN = 'h03;
  localparam int REG_STATUS = 'h04;
  localparam int REG_LANE_STATUS = 'h05;
  localparam int REG_NCO_MULT = 'h06;
  localparam int REG_CIC_SHIFT = 'h07;
  localparam int REG_DPLL_GAIN = 'h08;
  localparam int REG_TRACK = 'h09;
  localparam int REG_RX_CFG_LO = 'h0A;
  localparam int REG_RX_CFG_HI = 'h0B;
  localparam int REG_SRAM_ADDR = 'h0C;
  localparam int REG_SRAM_WDATA = 'h0D;
  localparam int REG_SRAM_CMD = 'h0E;
  localparam int REG_SRAM_RDATA = 'h0F;
  localparam int REG_DELAY0 = 'h10;
  localparam int REG_SCRATCH = 'h18;

  // PINS
  logic        dco = 0;
  logic        sclk = 0;
  logic        cs_n = 1;
  logic        mosi = 0;
  logic        frame_clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic        scan_clk = 0;
  logic  [3:0] scan_in = '0;

  wire         dco_p = dco;
  wire         dco_n = ~dco;
  wire  [7:0]  lane_p = 8'h00;
  wire  [7:0]  lane_n = 8'hFF;
  wire         fco_p = 1'b0;
  wire         fco_n = 1'b1;
  wire         avdd = 1'b1;
  wire         avss = 1'b0;

  // DESIGNS
  wire  [23:0] data_new, data_ref;
  wire         strobe_new, strobe_ref;
  wire         out_clk_new, out_clk_ref;
  wire         miso_new, miso_ref;
  wire         lock_new, lock_ref;

  caramel_rx dut (
    .adc_d_p (lane_p), .adc_d_n (lane_n), .adc_fco_p (fco_p), .adc_fco_n (fco_n),
    .adc_dco_p (dco_p), .adc_dco_n (dco_n), .rx_avdd (avdd), .rx_avss (avss),
    .out_data (data_new), .out_strobe (strobe_new), .out_clk (out_clk_new),
    .spi_sclk (sclk), .spi_cs_n (cs_n), .spi_mosi (mosi), .spi_miso (miso_new),
    .frame_clk (frame_clk), .rst_n (rst_n), .pll_lock (lock_new),
    .test_mode (test_mode), .scan_en (scan_en), .scan_clk (scan_clk), .scan_in (scan_in)
  );

  r20_caramel_rx reference (
    .adc_d_p (lane_p), .adc_d_n (lane_n), .adc_fco_p (fco_p), .adc_fco_n (fco_n),
    .adc_dco_p (dco_p), .adc_dco_n (dco_n), .rx_avdd (avdd), .rx_avss (avss),
    .out_data (data_ref), .out_strobe (strobe_ref), .out_clk (out_clk_ref),
    .spi_sclk (sclk), .spi_cs_n (cs_n), .spi_mosi (mosi), .spi_miso (miso_ref),
    .frame_clk (frame_clk), .rst_n (rst_n), .pll_lock (lock_ref),
    .test_mode (test_mode), .scan_en (scan_en), .scan_clk (scan_clk), .scan_in (scan_in)
  );

  // RUN STATE
  string  case_name = "random";
  int     seed = 1;
  int     operations = 200;
  int     scan_en_cycles = 1;
  int     phases = 3;                   // slot phases aimed at
  int     attempts = 12;                // rephase trials a kind of write
  int     words = 512;                  // skew buffer depth of the product
  bit     unshared = 0;                 // random SRAM addresses at any depth
  longint cycle = 0;
  longint compared = 0;
  int     mismatches = 0;
  string  step = "power-up";
  bit     comparing = 1;
  int     bench_errors = 0;

  // CLOCKS
  initial begin
    #10.0;
    forever begin
      dco = 1'b1;
      #(PERIOD_NS / 2.0);
      dco = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  always @(posedge dco) cycle++;

  real frame_half_ns = 400.0;
  bit  frame_running = 1;

  initial begin
    #137.0;
    forever begin
      #(frame_half_ns);
      if (frame_running) frame_clk = ~frame_clk;
    end
  end

  // COMPARISON
  // Every port is compared in the middle of each core cycle, and MISO also
  // half an SCLK period after each falling SCLK edge.
  // INFO's depth field [15:12] is the one register field in which the two
  // products differ from release 2.0, so MISO is not compared while a read
  // of INFO shifts it out. It is checked against the product's depth instead.
  bit         spi_info = 0;             // the frame reads INFO
  int         spi_edge = 0;             // rising SCLK edge that comes next
  logic [3:0] info_depth;

  function automatic bit info_field();
    return spi_info && spi_edge >= 16 && spi_edge <= 19;
  endfunction

  function automatic void compare(string where);
    logic [27:0] seen_new, seen_ref;
    seen_new = {data_new, strobe_new, out_clk_new, miso_new, lock_new};
    seen_ref = {data_ref, strobe_ref, out_clk_ref, miso_ref, lock_ref};
    if (info_field()) begin
      if (where == "spi") info_depth[19 - spi_edge] = miso_new;
      if (where == "spi" && miso_ref !== 1'b0) begin
        bench_errors++;
        $error("ports_tb: the reference's INFO has a depth field");
      end
      seen_new[1] = seen_ref[1];
    end
    if (!comparing) return;
    compared++;
    if (seen_new !== seen_ref) begin
      mismatches++;
      if (mismatches <= REPORT_MAX)
        $display("ports_tb: MISMATCH %s cycle %0d t=%0.2f ns step '%s': out_data %h/%h out_strobe %b/%b out_clk %b/%b spi_miso %b/%b pll_lock %b/%b (new/reference)",
                 where, cycle, $realtime, step, data_new, data_ref, strobe_new, strobe_ref,
                 out_clk_new, out_clk_ref, miso_new, miso_ref, lock_new, lock_ref);
    end
  endfunction

  int strobes = 0;
  int lock_cycles = 0;
  int miso_highs = 0;

  always @(negedge dco) begin
    compare("core");
    if (lock_ref === 1'b1) lock_cycles++;
  end

  always @(posedge strobe_ref) strobes++;
  always @(posedge miso_ref) miso_highs++;
  always @(negedge sclk) begin
    #(SCLK_HALF_NS - 1.0);
    compare("spi");
  end

  // ADC STIMULUS
  task automatic fill_lanes(int span);
    for (int lane = 0; lane < adc_lanes_pkg::DATA_LANES; lane++)
      for (int index = 0; index < adc_lanes_pkg::WORDS; index++)
        adc_lanes_pkg::words[lane][index] = 12'(2048 + int'($urandom_range(2 * span)) - span);
  endtask

  // SPI
  task automatic spi_frame(bit read, int address, int data, int edges = 32);
    logic [31:0] word = {read, 7'(address), 8'h00, 16'(data)};
    spi_info = read && address == REG_INFO;
    info_depth = 'x;
    cs_n = 1'b0;
    for (int i = 0; i < edges; i++) begin
      mosi = (i < 32) ? word[31 - i] : 1'b1;
      #(SCLK_HALF_NS);
      sclk = 1'b1;
      #(SCLK_HALF_NS);
      sclk = 1'b0;
      spi_edge = i + 1;
    end
    #(SCLK_HALF_NS);
    cs_n = 1'b1;
    mosi = 1'b0;
    if (spi_info && edges >= 20 && info_depth !== 4'($clog2(words) - 9)) begin
      bench_errors++;
      $error("ports_tb: INFO depth field %h, where %0d words give %0d", info_depth, words, $clog2(words) - 9);
    end
    spi_info = 0;
    spi_edge = 0;
    #(2 * SCLK_HALF_NS);
  endtask

  task automatic write(int address, int data);
    step = $sformatf("write %h = %h", address, data);
    spi_frame(1'b0, address, data);
  endtask

  task automatic read(int address);
    step = $sformatf("read %h", address);
    spi_frame(1'b1, address, 0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge dco);
  endtask

  // A frame held before its last rising SCLK edge, so that the write can be
  // placed in a chosen core cycle.
  localparam real RELEASE_NS = 1.0;

  logic [31:0] held_word;

  task automatic spi_hold(bit read, int address, int data);
    held_word = {read, 7'(address), 8'h00, 16'(data)};
    cs_n = 1'b0;
    for (int i = 0; i < 31; i++) begin
      mosi = held_word[31 - i];
      #(SCLK_HALF_NS);
      sclk = 1'b1;
      #(SCLK_HALF_NS);
      sclk = 1'b0;
    end
    mosi = held_word[0];
    #(SCLK_HALF_NS);
  endtask

  task automatic spi_release();
    #(RELEASE_NS);
    sclk = 1'b1;
    #(SCLK_HALF_NS);
    sclk = 1'b0;
    #(SCLK_HALF_NS);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2 * SCLK_HALF_NS);
  endtask

  task automatic chip_reset(int low_cycles, real offset_ns);
    step = $sformatf("chip reset %0d cycles", low_cycles);
    @(posedge dco);
    #(offset_ns);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  task automatic sram_access(int channel, bit write_access, int address, int data);
    write(REG_SRAM_ADDR, (channel << 12) | address);
    if (write_access) write(REG_SRAM_WDATA, data);
    write(REG_SRAM_CMD, write_access ? 2 : 1);
    read(REG_STATUS);
    read(REG_SRAM_RDATA);
  endtask

  task automatic bring_up(int enables);
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
    read(REG_INFO);
    for (int channel = 0; channel < 8; channel++) write(REG_DELAY0 + channel, 5 + 9 * channel);
    write(REG_CH_EN, enables);
  endtask

  // SCAN CLOCK IN TEST MODE, WITH THE CHAINS UNSTITCHED
  task automatic scan_cycles(int count, bit shift);
    scan_en = shift;
    repeat (count) begin
      scan_in = 4'($urandom);
      #(SCAN_HALF_NS);
      scan_clk = 1'b1;
      #(SCAN_HALF_NS);
      scan_clk = 1'b0;
    end
    scan_en = 1'b0;
  endtask

  // RANDOM OPERATIONS
  task automatic random_operation();
    int choice = $urandom_range(99);
    int channel = $urandom_range(7);
    if (choice < 14) write(REG_CH_EN, (choice < 3) ? 0 : int'($urandom_range(255)));
    else if (choice < 20) write(REG_CH_EN, 8'hFF);
    else if (choice < 26) begin
      write(REG_CTRL, 1 | ($urandom_range(1) << 1));
      wait_cycles($urandom_range(1, 40));
      // A soft reset leaves no word that the deep buffer shares.
      if ($urandom_range(1) && words == 512) sram_access(channel, $urandom_range(1), $urandom_range(511), $urandom);
      write(REG_CTRL, $urandom_range(1) << 1);
    end
    else if (choice < 32) write(REG_TRACK, $urandom_range(31));
    else if (choice < 40) write(REG_DELAY0 + channel, $urandom_range((words == 512) ? 511 : 480));
    else if (choice < 52) begin
      if (words == 512 || unshared) sram_access(channel, $urandom_range(1), $urandom_range(511), $urandom);
      else shared_access(channel, $urandom_range(1), $urandom);
    end
    else if (choice < 56) write(REG_NCO_MULT, $urandom_range(63));
    else if (choice < 60) write(REG_CIC_SHIFT, $urandom_range(31));
    else if (choice < 64) write(REG_DPLL_GAIN, $urandom_range(16'h1F1F));
    else if (choice < 67) write(REG_RX_CFG_LO, $urandom);
    else if (choice < 70) write(REG_RX_CFG_HI, $urandom);
    else if (choice < 73) write(REG_SCRATCH, $urandom);
    else if (choice < 85) read($urandom_range(REG_SCRATCH));
    else if (choice < 88) begin
      step = "SPI frame cut short";
      spi_frame($urandom_range(1), $urandom_range(REG_SCRATCH), $urandom, $urandom_range(1, 31));
    end
    else if (choice < 91) chip_reset($urandom_range(1, 6), $urandom_range(0, 7));
    else if (choice < 92) begin
      step = "lane skew moved";
      adc_lanes_pkg::skew_ps[$urandom_range(8)] += int'($urandom_range(1040)) - 520;
    end
    else if (choice < 94) begin
      step = "frame clock stopped";
      frame_running = 0;
      wait_cycles($urandom_range(50, 400));
      frame_running = 1;
    end
    else begin
      step = "frame clock period changed";
      frame_half_ns = 400.0 * (0.92 + 0.16 * $urandom_range(1000) / 1000.0);
    end
    step = {step, ", then idle"};
    wait_cycles($urandom_range(1, 600));
  endtask

  // CASES
  task automatic run_random();
    bring_up(8'hFF);
    wait_cycles(3000);
    repeat (operations) random_operation();
  endtask

  // A register behind a gate whose enable is not a write, with scan_en high
  // while test_mode is low (the pin is not constrained in functional use).
  task automatic run_scan_en_functional();
    bring_up(8'h0F);
    wait_cycles(2000);
    write(REG_SCRATCH, 16'h000A);
    wait_cycles(100);
    step = "scan_en high in functional mode";
    @(negedge dco);
    scan_en = 1'b1;
    wait_cycles(scan_en_cycles);
    @(negedge dco);
    scan_en = 1'b0;
    step = "after scan_en";
    read(REG_RX_CFG_HI);
    wait_cycles(4000);
  endtask

  // Scan capture cycles in test mode, then a chip reset and functional use.
  task automatic run_test_mode();
    bring_up(8'hFF);
    wait_cycles(2500);
    // The chains are not stitched in the RTL, so ports are compared in
    // capture cycles only until the first shift.
    step = "test mode, capture cycles";
    test_mode = 1'b1;
    scan_cycles(200, 1'b0);
    step = "test mode, shift and capture cycles";
    comparing = 0;
    for (int burst = 0; burst < 20; burst++) begin
      scan_cycles($urandom_range(1, 4), 1'b0);
      scan_cycles($urandom_range(1, 8), 1'b1);
    end
    test_mode = 1'b0;
    chip_reset(6, 2.0);
    comparing = 1;
    step = "functional use after test mode";
    write(REG_CH_EN, 8'hFF);
    wait_cycles(3000);
  endtask

  // SLOT PHASES OF THE REFERENCE
  // The phase cases time their writes and requests on the reference's own
  // slot counter, register file and access path, whose timeline the present
  // RTL must keep.
  localparam int AIM_CHANNEL = 1;
  localparam int SHARED_INSTANTS = 220;  // from the choice of an address to its access

  wire  [1:0]  ref_slot      = reference.slot;
  wire  [7:0]  ref_ch_en     = reference.ch_en;
  wire  [15:0] ref_scratch   = reference.u_regs.scratch;
  wire         ref_soft      = reference.u_regs.soft_rst;
  wire         ref_rephase   = reference.rephase;
  wire  [7:0]  ref_request   = reference.acc_req;
  wire  [7:0]  ref_ack       = reference.acc_ack;
  wire         ref_access    = reference.u_skew[AIM_CHANNEL].access_now;
  wire  [8:0]  ref_delay     = reference.u_skew[AIM_CHANNEL].delay_used;
  wire         ref_acquiring = reference.u_rx.u_align.acquire[8];
  wire  [1:0]  ref_ticks     = reference.u_rx.u_align.acquire_ticks[8];

  // SHARED SRAM WORDS
  // Release 2.0's write pointers wrap at 512 words and the deep buffer's at
  // 1024, so at the deep depth a word below 512 holds the same sample in both
  // chips only where both datapaths last wrote it at the same instant, at
  // most 512 instants ago and since the channel's last datapath reset. A
  // register-port write keeps a word equal in both until either datapath
  // writes it again. The bench counts every channel's writes on the
  // reference and checks each register-port access against these rules: a
  // read must find a shared or equally written word, and a write must hit a
  // shared word or one that neither datapath reads before writing it again.
  longint     pointer_writes [8];       // since the channel's last datapath reset
  logic [8:0] pointer_seen [8];         // reference pointer that they count to
  logic [8:0] ref_pointers [8];
  logic       ref_running [8];
  bit         marked [8][512];          // register-port write not yet overwritten
  int         port_accesses = 0;
  int         tracker_faults = 0;

  // The count is taken at the falling edge, so a write since then is added.
  function automatic longint writes_of(int channel);
    if (ref_running[channel] !== 1'b1) return 0;
    return pointer_writes[channel] + ((ref_pointers[channel] !== pointer_seen[channel]) ? 1 : 0);
  endfunction

  function automatic int pointer_of(int channel);
    return int'(writes_of(channel) % words);
  endfunction

  // Instants since a chip of the given depth wrote the word, or -1 where it
  // has not written it since the last datapath reset.
  function automatic int word_age(int channel, int address, int depth);
    int age = (int'(writes_of(channel) % depth) - address + depth) % depth;
    if (age == 0) age = depth;
    return (age > writes_of(channel)) ? -1 : age;
  endfunction

  function automatic bit word_shared(int channel, int address);
    int age = word_age(channel, address, words);
    return words == 512 || (age > 0 && age == word_age(channel, address, 512));
  endfunction

  function automatic bit write_unread(int channel, int address, int delay);
    int age_new = word_age(channel, address, words);
    int age_ref = word_age(channel, address, 512);
    return (age_new < 0 || age_new > delay + 1) && (age_ref < 0 || age_ref > delay + 1);
  endfunction

  function automatic void datapath_write(int channel);
    marked[channel][pointer_writes[channel] % 512] = 0;
    if (pointer_writes[channel] % words < 512) marked[channel][pointer_writes[channel] % words] = 0;
    pointer_writes[channel]++;
  endfunction

  function automatic void port_access(int channel, bit write_access, int address, int delay);
    port_accesses++;
    if (write_access ? !(word_shared(channel, address) || write_unread(channel, address, delay))
                     : !(word_shared(channel, address) || marked[channel][address])) begin
      bench_errors++;
      $error("ports_tb: SRAM %s of channel %0d at %0d, a word the products do not share (ages %0d and %0d, step '%s')",
             write_access ? "write" : "read", channel, address, word_age(channel, address, words),
             word_age(channel, address, 512), step);
    end
    if (write_access) marked[channel][address] = 1;
  endfunction

  for (genvar channel = 0; channel < 8; channel++) begin : g_pointer
    wire  [8:0] pointer = reference.u_skew[channel].address;
    wire        running = reference.u_skew[channel].rst_n;
    wire        access  = reference.u_skew[channel].access_now;
    wire  [8:0] delay   = reference.u_skew[channel].delay_used;

    assign ref_pointers[channel] = pointer;
    assign ref_running[channel] = running;

    always @(negedge dco) begin
      if (running !== 1'b1) pointer_writes[channel] = 0;
      else if (pointer !== pointer_seen[channel]) datapath_write(channel);
      pointer_seen[channel] = pointer;
      if (running === 1'b1 && pointer_writes[channel] % 512 != pointer) begin
        tracker_faults++;
        if (tracker_faults == 1) begin
          bench_errors++;
          $error("ports_tb: channel %0d pointer %0d after %0d writes", channel, pointer, pointer_writes[channel]);
        end
      end
      if (access === 1'b1 && words != 512) port_access(channel, reference.acc_we, int'(reference.acc_addr), int'(delay));
    end
  end

  // Register-port access to a word that stays shared for SHARED_INSTANTS
  // after the choice, on this channel or the next one that has such a word.
  int accesses_left_out = 0;

  task automatic shared_access(int channel, bit write_access, int data);
    for (int next = 0; next < 8; next++) begin
      int candidate = (channel + next) % 8;
      int pointer = pointer_of(candidate);
      int low = (pointer >= 512) ? pointer - 511 : 1;
      int high = 512 - SHARED_INSTANTS;
      if (pointer < 512 && pointer < high) high = pointer;
      if (writes_of(candidate) < high) high = int'(writes_of(candidate));
      if (low <= high) begin
        sram_access(candidate, write_access, (pointer - int'($urandom_range(high, low)) + words) % words, data);
        return;
      end
    end
    accesses_left_out++;
    step = "no shared SRAM word, access left out";
  endtask

  // EVENTS IN THE REFERENCE
  longint     land_cycle = -1;
  logic [1:0] land_slot;
  longint     request_cycle = -1;
  logic [1:0] request_slot;
  longint     access_cycle = -1;
  int         access_pointer;
  longint     rephase_cycle = -1;
  logic [1:0] rephase_slot;
  int         rephase_skip = -1;
  bit         pending_at_rephase;
  longint     tick_cycle [4] = '{default: -1};
  longint     acquired_cycle = -1;

  logic [7:0]  ch_en_before = '0;
  logic [15:0] scratch_before = '0;
  bit          soft_before = 0;
  bit          request_before = 0;
  logic [1:0]  ticks_before = '0;
  bit          acquiring_before = 1;

  always @(negedge dco) begin
    if (ref_ch_en !== ch_en_before || ref_scratch !== scratch_before || ref_soft !== soft_before) begin
      land_cycle = cycle;
      land_slot = ref_slot;
    end
    ch_en_before = ref_ch_en;
    scratch_before = ref_scratch;
    soft_before = ref_soft;

    if (|ref_request && !request_before) begin
      request_cycle = cycle;
      request_slot = ref_slot;
    end
    request_before = |ref_request;
    if (ref_access === 1'b1) begin
      access_cycle = cycle;
      access_pointer = pointer_of(AIM_CHANNEL);
    end

    if (rephase_cycle == cycle - 1) rephase_skip = (int'(ref_slot) - int'(rephase_slot) + 2) % 3;
    if (ref_rephase === 1'b1) begin
      rephase_cycle = cycle;
      rephase_slot = ref_slot;
      rephase_skip = -1;
      pending_at_rephase = |ref_request && !(|ref_ack);
    end

    if (ref_ticks !== ticks_before && ref_acquiring === 1'b1) tick_cycle[ref_ticks] = cycle;
    ticks_before = ref_ticks;
    if (ref_acquiring === 1'b0 && acquiring_before) acquired_cycle = cycle;
    acquiring_before = (ref_acquiring !== 1'b0);
  end

  function automatic int slot_ahead(int ahead);
    return (int'(ref_slot) + ahead) % 3;
  endfunction

  // HELD WRITES
  // A held write lands a fixed number of cycles after the falling core clock
  // edge that releases it, measured once on SCRATCH.
  int land_latency = -1;

  task automatic release_now(output longint released);
    @(negedge dco);
    released = cycle;
    spi_release();
  endtask

  task automatic calibrate();
    longint released;
    step = "latency of a held write";
    spi_hold(1'b0, REG_SCRATCH, int'(ref_scratch) ^ 16'h5A5A);
    release_now(released);
    wait_cycles(10);
    land_latency = int'(land_cycle - released);
    $display("ports_tb: a held write lands %0d cycles after its release", land_latency);
    if (land_latency < 1 || land_latency > 10) $fatal(1, "ports_tb: held write landed %0d cycles after its release", land_latency);
  endtask

  // PHASES HIT
  int    hits [string][3];
  string kinds [$];

  task automatic count_hit(string kind, int phase, bit counted, string what);
    if (!hits.exists(kind)) begin
      hits[kind] = '{0, 0, 0};
      kinds.push_back(kind);
    end
    if (counted) hits[kind][phase]++;
    $display("ports_tb: %s: %s, slot phase %0d%s", kind, what, phase, counted ? "" : " (not counted)");
  endtask

  task automatic report_hits();
    foreach (kinds[index]) begin
      string kind = kinds[index];
      $display("ports_tb: %s: slot phase 0 hit %0d times, phase 1 %0d, phase 2 %0d",
               kind, hits[kind][0], hits[kind][1], hits[kind][2]);
      for (int phase = 0; phase < 3; phase++)
        if (hits[kind][phase] == 0) begin
          bench_errors++;
          $error("ports_tb: %s never hit slot phase %0d", kind, phase);
        end
    end
    if (kinds.size() == 0) begin
      bench_errors++;
      $error("ports_tb: no slot phase was counted");
    end
  endtask

  // CH_EN WRITES AT EACH SLOT PHASE
  int ch_en_channels [2] = '{0, 3};

  task automatic run_ch_en_phase();
    bring_up(8'h0F);
    wait_cycles(3000);
    calibrate();
    foreach (ch_en_channels[round]) begin
      int channel = ch_en_channels[round];
      for (int phase = 0; phase < phases; phase++) begin
        for (int on = 0; on < 2; on++) begin
          int enables = on ? 8'h0F : 8'h0F & ~(1 << channel);
          longint released;
          step = $sformatf("CH_EN = %02h landing in slot phase %0d", enables, phase);
          spi_hold(1'b0, REG_CH_EN, enables);
          @(negedge dco iff slot_ahead(land_latency) == phase);
          released = cycle;
          spi_release();
          wait_cycles(10);
          count_hit(on ? "CH_EN off to on" : "CH_EN on to off", land_slot, land_cycle > released,
                    $sformatf("channel %0d landed in cycle %0d", channel, land_cycle));
          step = {step, ", then idle"};
          wait_cycles(on ? 1200 : 400);
        end
      end
    end
    report_hits();
  endtask

  // SOFT RESET SET AND CLEARED AT EACH SLOT PHASE
  // The clear starts a new acquisition and a rephase, which has passed before
  // the next write is aimed.
  task automatic run_soft_reset_phase();
    bring_up(8'h0F);
    wait_cycles(3000);
    calibrate();
    for (int phase = 0; phase < phases; phase++) begin
      for (int clear = 0; clear < 2; clear++) begin
        longint released;
        step = $sformatf("CTRL.SOFT_RST = %0d landing in slot phase %0d", !clear, phase);
        spi_hold(1'b0, REG_CTRL, !clear);
        @(negedge dco iff slot_ahead(land_latency) == phase);
        released = cycle;
        spi_release();
        wait_cycles(10);
        count_hit(clear ? "soft reset cleared" : "soft reset set", land_slot, land_cycle > released && ref_soft === !clear,
                  $sformatf("landed in cycle %0d", land_cycle));
        step = {step, ", then idle"};
        wait_cycles(clear ? 2500 : 300);
      end
    end
    report_hits();
  endtask

  // SRAM ACCESSES PENDING AT EACH SLOT PHASE
  // Each access is aimed at an address that the datapath writes or reads one
  // instant before or after it, so that an access moved by an instant
  // changes a datapath sample or the SRAM_RDATA word. A read that must find
  // the word before the datapath writes it again reads a word that the
  // register port wrote first, because the deep buffer's word there is older
  // than release 2.0's. The address lies ahead of the write pointer by an
  // amount that leaves time for the frames, and below 512.
  task automatic aimed_access(bit write_access, bit earlier, int phase);
    int     offset;
    int     address = -1;
    int     lead;
    int     data = $urandom;
    int     wanted;
    longint released;
    bit     before_write = !write_access && !earlier;
    string  kind = write_access ? "SRAM write requested" : "SRAM read requested";

    if (write_access) offset = earlier ? -int'(ref_delay) - 1 : -int'(ref_delay);
    else offset = earlier ? -1 : 0;
    lead = before_write ? 400 : 250;
    for (int waited = 0; address < 0; waited++) begin
      for (int more = 0; more < 512 - lead - 16 && address < 0; more++) begin
        int candidate = (pointer_of(AIM_CHANNEL) + lead + more) % words;
        if (candidate < 512) address = candidate;
      end
      if (address < 0) wait_cycles(3);
      if (waited > 2 * words) $fatal(1, "ports_tb: no address ahead of pointer %0d for %s", pointer_of(AIM_CHANNEL), kind);
    end
    wanted = (address - offset + words) % words;
    if (before_write) begin
      step = $sformatf("SRAM word %0d written ahead of its aimed read", address);
      write(REG_SRAM_ADDR, (AIM_CHANNEL << 12) | address);
      write(REG_SRAM_WDATA, 16'h0F00 ^ 16'(data));
      write(REG_SRAM_CMD, 2);
    end
    write(REG_SRAM_ADDR, (AIM_CHANNEL << 12) | address);
    if (write_access) write(REG_SRAM_WDATA, data);
    step = $sformatf("%s in slot phase %0d at pointer %0d", kind, phase, wanted);
    spi_hold(1'b0, REG_SRAM_CMD, write_access ? 2 : 1);
    // Release where the request lands in the phase and the access finds the pointer.
    for (int waited = 0; waited <= 3 * words; waited++) begin
      int to_access;
      int zeros;
      @(negedge dco);
      to_access = land_latency + 2;
      while (slot_ahead(to_access) != 2) to_access++;
      zeros = 0;
      for (int ahead = 0; ahead < to_access; ahead++)
        if (slot_ahead(ahead) == 0) zeros++;
      if (slot_ahead(land_latency) == phase && (pointer_of(AIM_CHANNEL) + zeros) % words == wanted) break;
      if (waited == 3 * words) $fatal(1, "ports_tb: pointer %0d never reached for %s", wanted, step);
    end
    released = cycle;
    spi_release();
    wait_cycles(10);
    count_hit(kind, request_slot, request_cycle > released && access_pointer == wanted && access_cycle > released,
              $sformatf("request in cycle %0d, access in cycle %0d at write pointer %0d, address %0d",
                        request_cycle, access_cycle, access_pointer, address));
    if (access_pointer != wanted || access_cycle <= released) begin
      bench_errors++;
      $error("ports_tb: %s missed its aim, pointer %0d where %0d was wanted", kind, access_pointer, wanted);
    end
    if (!write_access) read(REG_SRAM_RDATA);
    step = {step, ", then idle"};
    wait_cycles(400);
  endtask

  task automatic run_sram_phase();
    bring_up(8'h0F);
    wait_cycles(3000);
    calibrate();
    for (int write_access = 0; write_access < 2; write_access++)
      for (int earlier = 0; earlier < 2; earlier++)
        for (int phase = 0; phase < phases; phase++)
          aimed_access(write_access, earlier, phase);
    report_hits();
  endtask

  // ACROSS A REPHASE
  // While every channel is off, the ADC's words move by one or two core
  // cycles, so that the frame lane's next boundary sets the grid again with a
  // skip. The second write is held until the frame lane's fourth acquisition
  // window is due. A CH_EN write then lands in the rephase cycle or one of
  // the three after it, and an SRAM command raises a request that is still
  // pending in the rephase cycle. Windows of 128 cycles leave the time to
  // hold the frame. The boundary's distance from the window end depends on
  // the move, so it is kept for each.
  int rephase_after_ticks [2] = '{3, 3};

  task automatic rephase_trial(string kind, int attempt);
    bit     sram = (kind == "SRAM read" || kind == "SRAM write");
    bit     write_access = (kind == "SRAM write");
    int     trigger = (kind == "CH_EN off to on") ? 8'h0E : 8'h0F;
    int     second = (kind == "CH_EN off to on") ? 8'h0F : 8'h0E;
    int     move = attempt % 2;
    int     delta = sram ? -((attempt / 2) % 3) : (attempt / 2) % 4;
    int     address = $urandom_range(511);
    int     data = $urandom;
    longint triggered;
    longint released;
    longint due;
    bit     counted;

    step = $sformatf("rephase trial %0d for %s, channels off", attempt, kind);
    write(REG_CH_EN, 0);
    wait_cycles(50);
    adc_lanes_pkg::origin_ns += (1 + move) * PERIOD_NS;
    // The deep buffer's datapath restarts, so that its pointers and release
    // 2.0's stay equal through the trial, and the word is written first.
    if (sram && words != 512) begin
      step = $sformatf("rephase trial %0d for %s, soft reset while the channels are off", attempt, kind);
      write(REG_CTRL, 1);
      wait_cycles(20);
      write(REG_CTRL, 0);
      address = $urandom_range(64, 511);
      sram_access(AIM_CHANNEL, 1'b1, address, data ^ 16'h00F0);
    end
    if (sram) begin
      write(REG_SRAM_ADDR, (AIM_CHANNEL << 12) | address);
      if (write_access) write(REG_SRAM_WDATA, data);
    end
    step = $sformatf("rephase trial %0d for %s, channels on", attempt, kind);
    write(REG_CH_EN, trigger);
    triggered = land_cycle;
    step = $sformatf("rephase trial %0d for %s, held around the rephase", attempt, kind);
    if (sram) spi_hold(1'b0, REG_SRAM_CMD, write_access ? 2 : 1);
    else spi_hold(1'b0, REG_CH_EN, second);
    for (int waited = 0; tick_cycle[3] <= triggered || tick_cycle[2] <= triggered; waited++) begin
      @(negedge dco);
      if (waited > 4000) $fatal(1, "ports_tb: the frame lane never reached its third window in %s", step);
    end
    due = tick_cycle[3] + (tick_cycle[3] - tick_cycle[2]) + rephase_after_ticks[move] + delta - land_latency;
    if (cycle >= due) release_now(released);
    else begin
      @(negedge dco iff cycle == due);
      released = cycle;
      spi_release();
    end
    for (int waited = 0; rephase_cycle <= triggered || rephase_skip < 0; waited++) begin
      @(negedge dco);
      if (waited > 4000) $fatal(1, "ports_tb: no rephase in %s", step);
    end
    wait_cycles(10);
    if (acquired_cycle > triggered) rephase_after_ticks[move] = int'(rephase_cycle - acquired_cycle);

    if (sram) begin
      counted = rephase_skip != 0 && pending_at_rephase && request_cycle > released && request_cycle <= rephase_cycle;
      count_hit({kind, " across a rephase"}, request_slot, counted,
                $sformatf("request in cycle %0d, rephase in cycle %0d at slot %0d skipping %0d", request_cycle,
                          rephase_cycle, rephase_slot, rephase_skip));
      if (write_access) sram_access(AIM_CHANNEL, 1'b0, address, 0);
      else read(REG_SRAM_RDATA);
    end else begin
      counted = rephase_skip != 0 && land_cycle > released && land_cycle >= rephase_cycle && land_cycle <= rephase_cycle + 3;
      count_hit({kind, " across a rephase"}, land_slot, counted,
                $sformatf("landed in cycle %0d, rephase in cycle %0d at slot %0d skipping %0d", land_cycle,
                          rephase_cycle, rephase_slot, rephase_skip));
    end
    step = $sformatf("rephase trial %0d for %s, then idle", attempt, kind);
    wait_cycles(1500);
  endtask

  task automatic run_rephase();
    string rephase_kinds [4] = '{"CH_EN off to on", "CH_EN on to off", "SRAM read", "SRAM write"};
    bring_up(8'h0F);
    write(REG_TRACK, 8'h13);
    wait_cycles(3000);
    calibrate();
    foreach (rephase_kinds[index]) begin
      string kind = rephase_kinds[index];
      string counted = {kind, " across a rephase"};
      for (int attempt = 0; attempt < attempts; attempt++) begin
        if (hits.exists(counted) && hits[counted][0] > 0 && hits[counted][1] > 0 && hits[counted][2] > 0) break;
        rephase_trial(kind, attempt);
      end
    end
    report_hits();
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("operations=%d", operations));
    void'($value$plusargs("scan_en_cycles=%d", scan_en_cycles));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("attempts=%d", attempts));
    void'($value$plusargs("words=%d", words));
    unshared = $test$plusargs("unshared");
    if (words != 512 && words != 1024) $fatal(1, "ports_tb: no product has %0d-word skew buffers", words);
    void'($urandom(seed));
    adc_lanes_pkg::period_ns = PERIOD_NS;
    adc_lanes_pkg::origin_ns = 3.1;
    adc_lanes_pkg::skew_ps = '{0, 80, -150, 210, -260, 300, -330, 330, 0};
    fill_lanes(1500);
    case (case_name)
      "random": run_random();
      "scan_en_functional": run_scan_en_functional();
      "test_mode": run_test_mode();
      "ch_en_phase": run_ch_en_phase();
      "sram_phase": run_sram_phase();
      "rephase": run_rephase();
      "soft_reset_phase": run_soft_reset_phase();
      default: $fatal(1, "ports_tb: unknown case %s", case_name);
    endcase
    step = "end";
    wait_cycles(100);
    $display("ports_tb: case %s seed %0d, %0d cycles, %0d comparisons, %0d mismatches",
             case_name, seed, cycle, compared, mismatches);
    $display("ports_tb: reference activity, %0d out_strobe rises, %0d cycles with pll_lock, %0d MISO rises",
             strobes, lock_cycles, miso_highs);
    if (strobes == 0) $error("ports_tb: the reference sent no frame");
    if (words != 512)
      $display("ports_tb: %0d-word buffers, %0d SRAM accesses on shared words, %0d left out for want of one",
               words, port_accesses, accesses_left_out);
    if (mismatches == 0 && bench_errors == 0) $display("PASS ports_tb");
    else $error("FAIL ports_tb: %0d port mismatches against the reference RTL, %0d bench errors", mismatches, bench_errors);
    $finish;
  end

endmodule
