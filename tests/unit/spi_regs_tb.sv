// Unit testbench of the SPI register port and register file.
`timescale 1ns/1ps

module spi_regs_tb;
  import caramel_pkg::*;

  localparam realtime CORE_HALF = 4.165ns;
  localparam realtime SCLK_HALF = 25ns;

  // DEPTH OF THE PRODUCT
  // Delays, SRAM addresses and INFO's depth field follow the package's
  // skew buffer depth, with the interface's values for each depth.
  localparam int  WORDS     = SKEW_WORDS;
  localparam int  LONGEST   = (WORDS == 1024) ? 960 : 480;
  localparam int  WIDTH     = $clog2(WORDS);
  localparam bit  DEEP      = WORDS == 1024;
  localparam logic [15:0] INFO_READ = DEEP ? 16'h1283 : 16'h0283;
  localparam logic [15:0] SRAM_ADDR_MASK = 16'h7000 | 16'(WORDS - 1);

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_rst_n;

  always #(CORE_HALF) clk = ~clk;

  // The reset falls after time 0, because registers behind clock gates see no
  // clock edge in reset and take their reset values from its falling edge.
  initial #1ns rst_n = 1'b0;

  assign spi_rst_n = rst_n & ~spi_cs_n;

  // DEVICE UNDER TEST
  logic         soft_rst;
  logic [7:0]   ch_en;
  logic [5:0]   nco_mult;
  logic [4:0]   cic_shift;
  logic [4:0]   kp;
  logic [4:0]   ki;
  logic [2:0]   track_window;
  logic [1:0]   track_hyst;
  logic [19:0]  rx_cfg;
  logic [8*DELAY_W-1:0] delay;
  logic         lock = 1'b0;
  logic         frame_missing = 1'b0;
  logic         aligned = 1'b0;
  logic [8:0]   settled = 9'd0;
  logic         overrun = 1'b0;
  logic [7:0]   acc_req;
  logic         acc_we;
  logic [SKEW_ADDR_W-1:0] acc_addr;
  logic [15:0]  acc_wdata;
  logic [7:0]   acc_ack = 8'd0;
  logic [127:0] acc_rdata = '0;

  spi_regs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .spi_clk       (spi_sclk),
    .spi_clk_n     (~spi_sclk),
    .spi_rst_n     (spi_rst_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .soft_rst      (soft_rst),
    .ch_en         (ch_en),
    .nco_mult      (nco_mult),
    .cic_shift     (cic_shift),
    .kp            (kp),
    .ki            (ki),
    .track_window  (track_window),
    .track_hyst    (track_hyst),
    .rx_cfg        (rx_cfg),
    .delay         (delay),
    .lock          (lock),
    .frame_missing (frame_missing),
    .aligned       (aligned),
    .settled       (settled),
    .overrun       (overrun),
    .acc_req       (acc_req),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata)
  );

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic expect_equal(string what, int got, int want);
    checks++;
    assert (got == want) else begin
      errors++;
      $display("ERROR %s: got 0x%0h, expected 0x%0h at %0t", what, got, want, $time);
    end
  endtask

  // MISO may change only while SCLK is low, and never while CS_N is high.
  always @(spi_miso) begin
    if (spi_sclk && !spi_cs_n) begin
      errors++;
      $display("ERROR MISO changed while SCLK was high at %0t", $time);
    end
    if (spi_cs_n && spi_miso) begin
      errors++;
      $display("ERROR MISO high with CS_N high at %0t", $time);
    end
  end

  // SPI MASTER
  int last_rise_edges;
  event last_rise;

  task automatic spi_frame(input bit read, input logic [6:0] addr, input logic [15:0] wdata,
                           output logic [15:0] rdata, input int bits = 32);
    logic [31:0] word;
    word = {read, addr, 8'hA5, wdata};
    rdata = 16'd0;
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = word[31 - i];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      if (read && i >= 16) begin
        rdata[31 - i] = spi_miso;
      end else begin
        checks++;
        assert (spi_miso == 1'b0) else begin
          errors++;
          $display("ERROR MISO high outside the data phase, bit %0d at %0t", i, $time);
        end
      end
      if (i == 31) begin
        -> last_rise;
      end
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    checks++;
    assert (spi_miso == 1'b0) else begin
      errors++;
      $display("ERROR MISO high after the data phase at %0t", $time);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SCLK_HALF);
  endtask

  task automatic reg_write(input logic [6:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b0, addr, data, unused);
  endtask

  task automatic reg_read(input logic [6:0] addr, output logic [15:0] data);
    spi_frame(1'b1, addr, 16'hFFFF, data);
  endtask

  task automatic check_read(input logic [6:0] addr, input logic [15:0] want, input string what);
    logic [15:0] got;
    reg_read(addr, got);
    expect_equal($sformatf("%s (0x%02h)", what, addr), int'(got), int'(want));
  endtask

  // SRAM RESPONDER
  // Answers each request at the first slot 2 at least two cycles later, as the skew buffer does.
  logic [1:0]  slot = 2'd0;
  logic [15:0] memory [8][WORDS];
  int          requests = 0;
  logic        hold_ack = 1'b0;

  always @(posedge clk) begin
    slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  end

  initial begin
    foreach (memory[c, a]) begin
      memory[c][a] = 16'(c * 4096 + a * 7);
    end
    forever begin
      int channel;
      @(posedge clk);
      if (acc_req != 8'd0) begin
        requests++;
        checks++;
        assert ($countones(acc_req) == 1) else begin
          errors++;
          $display("ERROR acc_req not one-hot: %b", acc_req);
        end
        channel = 0;
        for (int c = 0; c < 8; c++) begin
          if (acc_req[c]) channel = c;
        end
        @(posedge clk);
        while (hold_ack || slot != 2'd2) @(posedge clk);
        if (acc_we) begin
          memory[channel][acc_addr] = acc_wdata;
        end else begin
          acc_rdata[16*channel +: 16] <= memory[channel][acc_addr];
        end
        acc_ack[channel] <= 1'b1;
        @(posedge clk);
        acc_ack <= 8'd0;
        @(posedge clk);
      end
    end
  end

  // RESET VALUES
  task automatic check_reset_values();
    check_read(REG_ID,          16'hCA12, "ID");
    check_read(REG_INFO,        INFO_READ, "INFO");
    check_read(REG_CTRL,        16'h0000, "CTRL");
    check_read(REG_CH_EN,       16'h0000, "CH_EN");
    check_read(REG_STATUS,      16'h0000, "STATUS");
    check_read(REG_LANE_STATUS, 16'h0000, "LANE_STATUS");
    check_read(REG_NCO_MULT,    16'h0004, "NCO_MULT");
    check_read(REG_CIC_SHIFT,   16'(3 * CIC_ORDER - 2), "CIC_SHIFT");
    check_read(REG_DPLL_GAIN,   16'h0A01, "DPLL_GAIN");
    check_read(REG_TRACK,       16'h0012, "TRACK");
    check_read(REG_RX_CFG_LO,   16'h0000, "RX_CFG_LO");
    check_read(REG_RX_CFG_HI,   16'h0000, "RX_CFG_HI");
    check_read(REG_SRAM_ADDR,   16'h0000, "SRAM_ADDR");
    check_read(REG_SRAM_WDATA,  16'h0000, "SRAM_WDATA");
    check_read(REG_SRAM_CMD,    16'h0000, "SRAM_CMD");
    check_read(REG_SRAM_RDATA,  16'h0000, "SRAM_RDATA");
    for (int c = 0; c < 8; c++) begin
      check_read(REG_DELAY0 + 7'(c), 16'h0000, "DELAY");
    end
    check_read(REG_SCRATCH,     16'h0000, "SCRATCH");
    expect_equal("soft_rst out", soft_rst, 0);
    expect_equal("nco_mult out", nco_mult, 4);
    expect_equal("kp out", kp, 1);
    expect_equal("ki out", ki, 10);
    expect_equal("track_window out", track_window, 2);
    expect_equal("track_hyst out", track_hyst, 2);
    expect_equal("acc_req out", acc_req, 0);
  endtask

  // READ-WRITE REGISTERS
  task automatic check_rw(input logic [6:0] addr, input logic [15:0] mask, input string what);
    logic [15:0] patterns [4] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    foreach (patterns[i]) begin
      reg_write(addr, patterns[i]);
      check_read(addr, patterns[i] & mask, what);
    end
  endtask

  // TESTS
  logic [15:0] value;

  initial begin
    fork
      begin
        #2ms;
        $display("ERROR watchdog expired");
        $display("spi_regs_tb FAIL");
        $fatal(1);
      end
    join_none

    // A frame during chip reset is not accepted.
    #20ns;
    reg_write(REG_SCRATCH, 16'h1234);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    check_reset_values();

    check_rw(REG_CTRL,      16'h0003, "CTRL");
    check_rw(REG_CH_EN,     16'h00FF, "CH_EN");
    check_rw(REG_NCO_MULT,  16'h003F, "NCO_MULT");
    check_rw(REG_CIC_SHIFT, 16'h001F, "CIC_SHIFT");
    check_rw(REG_DPLL_GAIN, 16'h1F1F, "DPLL_GAIN");
    check_rw(REG_TRACK,     16'h001F, "TRACK");
    check_rw(REG_RX_CFG_LO, 16'hFFFF, "RX_CFG_LO");
    check_rw(REG_RX_CFG_HI, 16'h000F, "RX_CFG_HI");
    check_rw(REG_SRAM_ADDR, SRAM_ADDR_MASK, "SRAM_ADDR");
    check_rw(REG_SRAM_WDATA, 16'hFFFF, "SRAM_WDATA");
    check_rw(REG_SCRATCH,   16'hFFFF, "SCRATCH");

    // Fields reach their outputs.
    reg_write(REG_CTRL, 16'h0001);
    expect_equal("soft_rst out", soft_rst, 1);
    reg_write(REG_CTRL, 16'h0000);
    expect_equal("soft_rst out", soft_rst, 0);
    reg_write(REG_CH_EN, 16'h00C3);
    expect_equal("ch_en out", ch_en, 8'hC3);
    reg_write(REG_NCO_MULT, 16'h0025);
    expect_equal("nco_mult out", nco_mult, 6'h25);
    reg_write(REG_CIC_SHIFT, 16'h0013);
    expect_equal("cic_shift out", cic_shift, 5'h13);
    reg_write(REG_DPLL_GAIN, 16'h1107);
    expect_equal("kp out", kp, 5'h07);
    expect_equal("ki out", ki, 5'h11);
    reg_write(REG_TRACK, 16'h000D);
    expect_equal("track_window out", track_window, 3'd5);
    expect_equal("track_hyst out", track_hyst, 2'd1);
    reg_write(REG_RX_CFG_LO, 16'hBEEF);
    reg_write(REG_RX_CFG_HI, 16'h0009);
    expect_equal("rx_cfg out", rx_cfg, 20'h9BEEF);

    // Delays, with the clamp to the longest delay.
    for (int c = 0; c < 8; c++) begin
      reg_write(REG_DELAY0 + 7'(c), 16'(c * 37 + 1));
    end
    for (int c = 0; c < 8; c++) begin
      check_read(REG_DELAY0 + 7'(c), 16'(c * 37 + 1), "DELAY");
      expect_equal($sformatf("delay out %0d", c), delay[DELAY_W*c +: DELAY_W], c * 37 + 1);
    end
    reg_write(REG_DELAY0 + 7'd3, 16'(LONGEST));
    check_read(REG_DELAY0 + 7'd3, 16'(LONGEST), "DELAY longest");
    reg_write(REG_DELAY0 + 7'd3, 16'(LONGEST + 1));
    check_read(REG_DELAY0 + 7'd3, 16'(LONGEST), "DELAY longest + 1 clamped");
    reg_write(REG_DELAY0 + 7'd5, 16'hFFFF);
    check_read(REG_DELAY0 + 7'd5, 16'(LONGEST), "DELAY all ones clamped");
    reg_write(REG_DELAY0 + 7'd6, 16'hFFFF & ~16'(WORDS - 2));
    check_read(REG_DELAY0 + 7'd6, 16'd1, "DELAY reserved bits");
    check_read(REG_DELAY0 + 7'd2, 16'd75, "DELAY neighbour kept");

    // Delays past 480, which only the deep buffer keeps.
    if (DEEP) begin
      reg_write(REG_DELAY0 + 7'd0, 16'd481);
      check_read(REG_DELAY0 + 7'd0, 16'd481, "DELAY 481");
      expect_equal("delay out 0 at 481", delay[0 +: DELAY_W], 481);
      reg_write(REG_DELAY0 + 7'd7, 16'd959);
      check_read(REG_DELAY0 + 7'd7, 16'd959, "DELAY 959");
      expect_equal("delay out 7 at 959", delay[7*DELAY_W +: DELAY_W], 959);
      reg_write(REG_DELAY0 + 7'd4, 16'd961);
      check_read(REG_DELAY0 + 7'd4, 16'd960, "DELAY 961 clamped");
      expect_equal("delay out 4 clamped", delay[4*DELAY_W +: DELAY_W], 960);
      reg_write(REG_DELAY0 + 7'd1, 16'd1023);
      check_read(REG_DELAY0 + 7'd1, 16'd960, "DELAY 1023 clamped");
      reg_write(REG_DELAY0 + 7'd1, 16'h0600);
      check_read(REG_DELAY0 + 7'd1, 16'd512, "DELAY bit 10 reserved");
    end

    // Read-only and unlisted addresses ignore writes.
    reg_write(REG_ID, 16'h0000);
    check_read(REG_ID, 16'hCA12, "ID after write");
    reg_write(REG_INFO, 16'h0000);
    check_read(REG_INFO, INFO_READ, "INFO after write");
    reg_write(REG_LANE_STATUS, 16'hFFFF);
    check_read(REG_LANE_STATUS, 16'h0000, "LANE_STATUS after write");
    reg_write(REG_SRAM_RDATA, 16'hFFFF);
    check_read(REG_SRAM_RDATA, 16'h0000, "SRAM_RDATA after write");
    reg_write(REG_STATUS, 16'hFFFF);
    check_read(REG_STATUS, 16'h0000, "STATUS after write");
    reg_write(REG_SCRATCH, 16'h6789);
    reg_write(7'h19, 16'hFFFF);
    reg_write(7'h7F, 16'hFFFF);
    reg_write(7'h58, 16'hFFFF);
    check_read(7'h19, 16'h0000, "unlisted 0x19");
    check_read(7'h7F, 16'h0000, "unlisted 0x7F");
    check_read(7'h58, 16'h0000, "unlisted 0x58");
    check_read(7'h20, 16'h0000, "unlisted 0x20");
    check_read(REG_SCRATCH, 16'h6789, "SCRATCH after unlisted writes");

    // Read-only inputs.
    lock = 1'b1;
    check_read(REG_STATUS, 16'h0001, "STATUS lock");
    lock = 1'b0;
    frame_missing = 1'b1;
    check_read(REG_STATUS, 16'h0002, "STATUS frame missing");
    frame_missing = 1'b0;
    aligned = 1'b1;
    check_read(REG_STATUS, 16'h0004, "STATUS aligned");
    aligned = 1'b0;
    settled = 9'h155;
    check_read(REG_LANE_STATUS, 16'h0155, "LANE_STATUS");
    settled = 9'h0AA;
    check_read(REG_LANE_STATUS, 16'h00AA, "LANE_STATUS");

    // Short frames do nothing.
    spi_frame(1'b0, REG_SCRATCH, 16'hDEAD, value, 31);
    spi_frame(1'b0, REG_SCRATCH, 16'hDEAD, value, 8);
    spi_frame(1'b0, REG_SCRATCH, 16'hDEAD, value, 1);
    check_read(REG_SCRATCH, 16'h6789, "SCRATCH after short frames");

    // A write is done within six core cycles of the 32nd rising edge.
    fork
      reg_write(REG_CH_EN, 16'h005A);
      begin
        int cycles;
        @(last_rise);
        cycles = 0;
        while (ch_en != 8'h5A && cycles < 12) begin
          @(posedge clk);
          cycles++;
        end
        checks++;
        assert (ch_en == 8'h5A && cycles <= 6) else begin
          errors++;
          $display("ERROR write took %0d core cycles", cycles);
        end
      end
    join

    // Overrun is sticky and cleared by a completed STATUS read.
    @(posedge clk);
    overrun <= 1'b1;
    @(posedge clk);
    overrun <= 1'b0;
    check_read(REG_ID, 16'hCA12, "ID");
    spi_frame(1'b1, REG_STATUS, 16'h0000, value, 20);
    check_read(REG_STATUS, 16'h0010, "STATUS overrun set");
    check_read(REG_STATUS, 16'h0000, "STATUS overrun cleared");
    @(posedge clk);
    overrun <= 1'b1;
    @(posedge clk);
    overrun <= 1'b0;
    fork
      check_read(REG_STATUS, 16'h0010, "STATUS overrun set again");
      begin
        #(40 * SCLK_HALF);
        @(posedge clk);
        overrun <= 1'b1;
        @(posedge clk);
        overrun <= 1'b0;
      end
    join
    check_read(REG_STATUS, 16'h0010, "STATUS overrun during a read survives");
    check_read(REG_STATUS, 16'h0000, "STATUS overrun cleared again");

    // SRAM access through the command register.
    reg_write(REG_SRAM_ADDR, 16'h5123);
    reg_write(REG_SRAM_WDATA, 16'hC0DE);
    reg_write(REG_SRAM_CMD, 16'h0002);
    wait (acc_req == 8'h00);
    expect_equal("SRAM write data", memory[5][9'h123], 16'hC0DE);
    reg_write(REG_SRAM_ADDR, 16'h2045);
    reg_write(REG_SRAM_CMD, 16'h0001);
    wait (acc_req == 8'h00);
    check_read(REG_SRAM_RDATA, memory[2][9'h045], "SRAM_RDATA");
    reg_write(REG_SRAM_ADDR, 16'h5123);
    reg_write(REG_SRAM_CMD, 16'h0001);
    check_read(REG_SRAM_RDATA, 16'hC0DE, "SRAM_RDATA written word");
    reg_write(REG_SRAM_CMD, 16'h0000);
    reg_write(REG_SRAM_CMD, 16'h0003);
    expect_equal("no request for commands 0 and 3", acc_req, 0);

    // Busy reads back while a request stays unanswered.
    hold_ack = 1'b1;
    reg_write(REG_SRAM_ADDR, 16'h7001);
    reg_write(REG_SRAM_WDATA, 16'h1111);
    reg_write(REG_SRAM_CMD, 16'h0002);
    expect_equal("acc_req", acc_req, 8'h80);
    expect_equal("acc_we", acc_we, 1);
    expect_equal("acc_addr", acc_addr, 9'h001);
    expect_equal("acc_wdata", acc_wdata, 16'h1111);
    check_read(REG_SRAM_CMD, 16'h0001, "SRAM_CMD busy");
    check_read(REG_STATUS, 16'h0008, "STATUS busy");
    reg_write(REG_SRAM_ADDR, 16'h0002);
    reg_write(REG_SRAM_WDATA, 16'h2222);
    reg_write(REG_SRAM_CMD, 16'h0001);
    expect_equal("second command ignored, acc_req", acc_req, 8'h80);
    expect_equal("second command ignored, acc_we", acc_we, 1);
    expect_equal("access keeps its address", acc_addr, 9'h001);
    expect_equal("access keeps its data", acc_wdata, 16'h1111);
    hold_ack = 1'b0;
    wait (acc_req == 8'h00);
    expect_equal("SRAM write after busy", memory[7][9'h001], 16'h1111);
    check_read(REG_SRAM_CMD, 16'h0000, "SRAM_CMD idle");
    expect_equal("SRAM requests", requests, 4);

    // Upper half of the deep buffer, whose address bit 9 the base product lacks.
    if (DEEP) begin
      reg_write(REG_SRAM_ADDR, 16'h3200);
      check_read(REG_SRAM_ADDR, 16'h3200, "SRAM_ADDR 512");
      reg_write(REG_SRAM_WDATA, 16'hBEAD);
      reg_write(REG_SRAM_CMD, 16'h0002);
      wait (acc_req == 8'h00);
      expect_equal("SRAM write at 512", memory[3][512], 16'hBEAD);
      expect_equal("SRAM write at 512 leaves 0", memory[3][0], 16'(3 * 4096));
      reg_write(REG_SRAM_ADDR, 16'h63FF);
      reg_write(REG_SRAM_CMD, 16'h0001);
      wait (acc_req == 8'h00);
      expect_equal("acc_addr 1023", acc_addr, 1023);
      check_read(REG_SRAM_RDATA, memory[6][1023], "SRAM_RDATA at 1023");
      reg_write(REG_SRAM_ADDR, 16'h4A77);
      check_read(REG_SRAM_ADDR, 16'h4277, "SRAM_ADDR bit 11 reserved");
      reg_write(REG_SRAM_CMD, 16'h0001);
      wait (acc_req == 8'h00);
      check_read(REG_SRAM_RDATA, memory[4][631], "SRAM_RDATA at 631");
      expect_equal("SRAM requests", requests, 7);
    end

    // Chip reset returns every register to its reset value.
    reg_write(REG_SCRATCH, 16'hFFFF);
    reg_write(REG_CTRL, 16'h0001);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    lock = 1'b0;
    settled = 9'd0;
    check_reset_values();

    if (errors == 0) begin
      $display("spi_regs_tb PASS (%0d checks)", checks);
    end else begin
      $display("spi_regs_tb FAIL (%0d of %0d checks failed)", errors, checks);
    end
    $finish;
  end

endmodule
