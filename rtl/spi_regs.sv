// SPI register port, register file and the crossings between the SPI clock and the core clock.
module spi_regs
  import caramel_pkg::*;
(
  input  logic         clk,            // ungated core clock
  input  logic         rst_n,          // chip reset
  input  logic         scan_en,

  input  logic         spi_clk,
  input  logic         spi_clk_n,
  input  logic         spi_rst_n,      // low while spi_cs_n is high or in chip reset
  input  logic         spi_mosi,
  output logic         spi_miso,

  output logic         soft_rst,
  output logic         frame_strobe,
  output logic [7:0]   ch_en,
  output logic [7:0]   ch_en_next,     // ch_en of the next cycle
  output logic [5:0]   nco_mult,
  output logic [4:0]   cic_shift,
  output logic [4:0]   kp,
  output logic [4:0]   ki,
  output logic [2:0]   track_window,
  output logic [1:0]   track_hyst,
  output logic [19:0]  rx_cfg,
  output logic [8*DELAY_W-1:0] delay, // channel c at [DELAY_W*c +: DELAY_W]

  input  logic         lock,
  input  logic         frame_missing,
  input  logic         aligned,
  input  logic [8:0]   settled,
  input  logic         overrun,

  output logic [7:0]   acc_req,
  output logic         acc_we,
  output logic [SKEW_ADDR_W-1:0] acc_addr,
  output logic [15:0]  acc_wdata,
  input  logic [7:0]   acc_ack,
  input  logic [127:0] acc_rdata       // channel c at [16c +: 16]
);

  // SPI FRAME
  logic [5:0]  bit_count;
  logic [15:0] shift;
  logic        frame_read;
  logic [6:0]  frame_addr;
  logic        header_edge;
  logic        data_edge;
  logic        last_edge;
  logic        data_phase;
  logic [6:0]  header_addr;
  logic        header_read;
  logic [15:0] rd_hold;

  assign header_edge = (bit_count == 6'd7);
  assign data_edge   = (bit_count == 6'd15);
  assign last_edge   = (bit_count == 6'd31);
  assign data_phase  = (bit_count[5:4] == 2'b01);
  assign header_read = shift[6];
  assign header_addr = {shift[5:0], spi_mosi};

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      bit_count <= 6'd0;
    end else if (!bit_count[5]) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // The read data replace the shifted-in bits at the start of the data phase.
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      shift <= 16'd0;
    end else if (data_edge && frame_read) begin
      shift <= rd_hold;
    end else if (!bit_count[5]) begin
      shift <= {shift[14:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      frame_read <= 1'b0;
      frame_addr <= 7'd0;
    end else if (header_edge) begin
      frame_read <= header_read;
      frame_addr <= header_addr;
    end
  end

  always_ff @(posedge spi_clk_n or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= frame_read & data_phase & shift[15];
    end
  end

  // SPI SIDE OF THE CROSSINGS
  logic        wr_toggle;
  logic [6:0]  wr_addr;
  logic [15:0] wr_data;
  logic        rd_toggle;
  logic [6:0]  rd_addr;
  logic        done_toggle;

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle <= 1'b0;
      wr_addr   <= 7'd0;
      wr_data   <= 16'd0;
    end else if (last_edge && !frame_read) begin
      wr_toggle <= ~wr_toggle;
      wr_addr   <= frame_addr;
      wr_data   <= {shift[14:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_toggle <= 1'b0;
      rd_addr   <= 7'd0;
    end else if (header_edge && header_read) begin
      rd_toggle <= ~rd_toggle;
      rd_addr   <= header_addr;
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_toggle <= 1'b0;
    end else if (last_edge && frame_read) begin
      done_toggle <= ~done_toggle;
    end
  end

  // CORE SIDE OF THE CROSSINGS
  logic wr_sync;
  logic rd_sync;
  logic done_sync;
  logic wr_seen;
  logic rd_seen;
  logic done_seen;
  logic write_pulse;
  logic read_pulse;
  logic done_pulse;

  sync_2ff u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_toggle),
    .q     (wr_sync)
  );

  sync_2ff u_rd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_toggle),
    .q     (rd_sync)
  );

  sync_2ff u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (done_toggle),
    .q     (done_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_seen   <= 1'b0;
      rd_seen   <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      wr_seen   <= wr_sync;
      rd_seen   <= rd_sync;
      done_seen <= done_sync;
    end
  end

  assign write_pulse = wr_sync ^ wr_seen;
  assign read_pulse  = rd_sync ^ rd_seen;
  assign done_pulse  = done_sync ^ done_seen;

  // CONFIGURATION REGISTERS
  // Each register group takes a clock only when a write addresses it. The
  // short control registers share one gate.
  logic [DELAY_W-1:0]       delay_value;
  logic [7:0][DELAY_W-1:0]  delay_q;
  logic [15:0]      rx_cfg_lo;
  logic [3:0]       rx_cfg_hi;
  logic [SKEW_ADDR_W-1:0] sram_addr;
  logic [2:0]       sram_chan;
  logic [15:0]      sram_wdata;
  logic [15:0]      scratch;
  logic             control_write;
  logic             control_clk;
  logic             rx_cfg_clk;
  logic             sram_addr_clk;
  logic             sram_wdata_clk;
  logic             scratch_clk;
  logic [7:0]       delay_clk;

  assign delay_value = (wr_data[DELAY_W-1:0] > DELAY_MAX) ? DELAY_MAX : wr_data[DELAY_W-1:0];

  always_comb begin
    case (wr_addr)
      REG_CTRL, REG_CH_EN, REG_NCO_MULT, REG_CIC_SHIFT, REG_DPLL_GAIN, REG_TRACK, REG_RX_CFG_HI:
        control_write = write_pulse;
      default:
        control_write = 1'b0;
    endcase
  end

  clk_gate u_control_gate (
    .clk     (clk),
    .en      (control_write),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_rst     <= 1'b0;
      frame_strobe <= 1'b0;
      ch_en        <= 8'd0;
      nco_mult     <= NCO_MULT_RESET;
      cic_shift    <= CIC_SHIFT_RESET;
      kp           <= KP_RESET;
      ki           <= KI_RESET;
      track_window <= TRACK_WIN_RESET;
      track_hyst   <= TRACK_HYST_RESET;
      rx_cfg_hi    <= 4'd0;
    end else begin
      case (wr_addr)
        REG_CTRL: begin
          soft_rst     <= wr_data[0];
          frame_strobe <= wr_data[1];
        end
        REG_CH_EN: begin
          ch_en <= wr_data[7:0];
        end
        REG_NCO_MULT: begin
          nco_mult <= wr_data[5:0];
        end
        REG_CIC_SHIFT: begin
          cic_shift <= wr_data[4:0];
        end
        REG_DPLL_GAIN: begin
          kp <= wr_data[4:0];
          ki <= wr_data[12:8];
        end
        REG_TRACK: begin
          track_window <= wr_data[2:0];
          track_hyst   <= wr_data[4:3];
        end
        default: begin
          rx_cfg_hi <= wr_data[3:0];
        end
      endcase
    end
  end

  // The skew buffers load their SRAM enables a cycle ahead of the access.
  assign ch_en_next = ((write_pulse || scan_en) && wr_addr == REG_CH_EN) ? wr_data[7:0] : ch_en;

  clk_gate u_rx_cfg_gate (
    .clk     (clk),
    .en      (write_pulse && wr_addr == REG_RX_CFG_LO),
    .test_en (scan_en),
    .gclk    (rx_cfg_clk)
  );

  always_ff @(posedge rx_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_cfg_lo <= 16'd0;
    end else begin
      rx_cfg_lo <= wr_data;
    end
  end

  clk_gate u_sram_addr_gate (
    .clk     (clk),
    .en      (write_pulse && wr_addr == REG_SRAM_ADDR),
    .test_en (scan_en),
    .gclk    (sram_addr_clk)
  );

  always_ff @(posedge sram_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_addr <= '0;
      sram_chan <= 3'd0;
    end else begin
      sram_addr <= wr_data[SKEW_ADDR_W-1:0];
      sram_chan <= wr_data[14:12];
    end
  end

  clk_gate u_sram_wdata_gate (
    .clk     (clk),
    .en      (write_pulse && wr_addr == REG_SRAM_WDATA),
    .test_en (scan_en),
    .gclk    (sram_wdata_clk)
  );

  always_ff @(posedge sram_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wdata <= 16'd0;
    end else begin
      sram_wdata <= wr_data;
    end
  end

  clk_gate u_scratch_gate (
    .clk     (clk),
    .en      (write_pulse && wr_addr == REG_SCRATCH),
    .test_en (scan_en),
    .gclk    (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 16'd0;
    end else begin
      scratch <= wr_data;
    end
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_delay
    logic [DELAY_W-1:0] value;

    assign delay_q[channel] = value;

    clk_gate u_delay_gate (
      .clk     (clk),
      .en      (write_pulse && wr_addr == REG_DELAY0 + 7'(channel)),
      .test_en (scan_en),
      .gclk    (delay_clk[channel])
    );

    always_ff @(posedge delay_clk[channel] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= delay_value;
      end
    end
  end

  assign rx_cfg = {rx_cfg_hi, rx_cfg_lo};
  assign delay  = delay_q;

  // SRAM ACCESS
  logic        sram_busy;
  logic        sram_start;
  logic        sram_done;
  logic [2:0]  acc_chan;
  logic [15:0] sram_rdata;
  logic        request_clk;
  logic        command_clk;
  logic        sram_rdata_clk;

  assign sram_busy  = |acc_req;
  assign sram_done  = |(acc_ack & acc_req);
  assign sram_start = write_pulse && (wr_addr == REG_SRAM_CMD) && !sram_busy && (wr_data[1:0] == 2'd1 || wr_data[1:0] == 2'd2);

  clk_gate u_request_gate (
    .clk     (clk),
    .en      (sram_start || sram_done),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_req <= 8'd0;
    end else if (sram_start) begin
      acc_req <= 8'd1 << sram_chan;
    end else begin
      acc_req <= 8'd0;
    end
  end

  clk_gate u_command_gate (
    .clk     (clk),
    .en      (sram_start),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_we    <= 1'b0;
      acc_addr  <= '0;
      acc_wdata <= 16'd0;
      acc_chan  <= 3'd0;
    end else begin
      acc_we    <= wr_data[1];
      acc_addr  <= sram_addr;
      acc_wdata <= sram_wdata;
      acc_chan  <= sram_chan;
    end
  end

  clk_gate u_sram_rdata_gate (
    .clk     (clk),
    .en      (sram_done && !acc_we),
    .test_en (scan_en),
    .gclk    (sram_rdata_clk)
  );

  always_ff @(posedge sram_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_rdata <= 16'd0;
    end else begin
      sram_rdata <= acc_rdata[16*acc_chan +: 16];
    end
  end

  // OVERRUN FLAG
  // A STATUS read clears the flag only once its frame completes, so a frame
  // cut short leaves it set. An overrun after the capture survives the clear.
  logic overrun_flag;
  logic clear_armed;
  logic overrun_since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_armed   <= 1'b0;
      overrun_since <= 1'b0;
    end else if (read_pulse) begin
      clear_armed   <= (rd_addr == REG_STATUS);
      overrun_since <= overrun;
    end else begin
      if (done_pulse) begin
        clear_armed <= 1'b0;
      end
      if (overrun) begin
        overrun_since <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
    end else if (done_pulse && clear_armed) begin
      overrun_flag <= overrun_since | overrun;
    end else if (overrun) begin
      overrun_flag <= 1'b1;
    end
  end

  // READ CAPTURE
  logic [15:0] read_value;
  logic        hold_clk;

  always_comb begin
    read_value = 16'd0;
    case (rd_addr)
      REG_ID:          read_value = CHIP_ID;
      REG_INFO:        read_value = INFO_VALUE;
      REG_CTRL:        read_value = {14'd0, frame_strobe, soft_rst};
      REG_CH_EN:       read_value = {8'd0, ch_en};
      REG_STATUS:      read_value = {11'd0, overrun_flag, sram_busy, aligned, frame_missing, lock};
      REG_LANE_STATUS: read_value = {7'd0, settled};
      REG_NCO_MULT:    read_value = {10'd0, nco_mult};
      REG_CIC_SHIFT:   read_value = {11'd0, cic_shift};
      REG_DPLL_GAIN:   read_value = {3'd0, ki, 3'd0, kp};
      REG_TRACK:       read_value = {11'd0, track_hyst, track_window};
      REG_RX_CFG_LO:   read_value = rx_cfg_lo;
      REG_RX_CFG_HI:   read_value = {12'd0, rx_cfg_hi};
      REG_SRAM_ADDR:   read_value = {1'b0, sram_chan, 12'(sram_addr)};
      REG_SRAM_WDATA:  read_value = sram_wdata;
      REG_SRAM_CMD:    read_value = {15'd0, sram_busy};
      REG_SRAM_RDATA:  read_value = sram_rdata;
      REG_SCRATCH:     read_value = scratch;
      default: begin
        if (rd_addr[6:3] == REG_DELAY0[6:3]) begin
          read_value = 16'(delay_q[rd_addr[2:0]]);
        end
      end
    endcase
  end

  clk_gate u_hold_gate (
    .clk     (clk),
    .en      (read_pulse),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_hold <= 16'd0;
    end else begin
      rd_hold <= read_value;
    end
  end

endmodule
