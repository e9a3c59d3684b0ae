// Skew buffer whose full history holds still through a delay change, a bad case for the receiver unit testbench.
module skew_buf
  import caramel_pkg::*;
(
  input  logic        clk,
  input  logic        ram_clk,          // core clock ahead of the channel gate
  input  logic        sram_clk,         // the macro's own clock
  input  logic        rst_n,
  input  logic        acc_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slot,
  input  logic [1:0]  slot_next,
  input  logic        enable,
  input  logic        enable_next,
  input  logic        clear_next,       // rst_n holds the pointers at zero in the next cycle
  input  logic [DELAY_W-1:0] delay,
  input  logic        word_due,         // the aligner delivers words at the next slot 0
  input  logic [11:0] word,
  output logic [11:0] y,
  input  logic        acc_req,
  input  logic        acc_we,
  input  logic [SKEW_ADDR_W-1:0] acc_addr,
  input  logic [15:0] acc_wdata,
  output logic        acc_ack,
  output logic [15:0] acc_rdata
);

  // WRITE AND READ POINTERS

  logic [SKEW_ADDR_W-1:0] address;     // A(n) of the next write
  logic [SKEW_ADDR_W-1:0] read_address;
  logic [DELAY_W-1:0]     delay_used;
  logic [DELAY_W-1:0]     written;
  logic       was_enabled;
  logic       reading;
  logic       read_ok;
  logic       restart;

  assign restart = !was_enabled || (delay != delay_used);

  // CLOCK GATES
  // The fill count and the delay copy stand still once the buffer is full
  // under an unchanged delay, so they have a gate apart from the pointers.
  logic pointer_clk;
  logic history_clk;
  logic history_still;
  logic output_clk;
  logic access_clk;

  assign history_still = (enable ? was_enabled && written == WRITTEN_MAX : written == '0);

  clk_gate u_pointer_gate (
    .clk     (clk),
    .en      (slot == 2'd0),
    .test_en (scan_en),
    .gclk    (pointer_clk)
  );

  clk_gate u_history_gate (
    .clk     (clk),
    .en      (slot == 2'd0 && !history_still),
    .test_en (scan_en),
    .gclk    (history_clk)
  );

  clk_gate u_output_gate (
    .clk     (clk),
    .en      (slot == 2'd2),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      read_address <= '0;
      was_enabled <= 1'b0;
      reading <= 1'b0;
      read_ok <= 1'b0;
    end else begin
      was_enabled <= enable;
      reading <= enable;
      if (enable) begin
        address <= address + 1'b1;
        read_address <= address - delay;
        read_ok <= restart ? (delay == '0) : (written >= delay);
      end else begin
        read_ok <= 1'b0;
      end
    end
  end

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_used <= '0;
      written <= '0;
    end else begin
      delay_used <= delay;
      if (!enable) begin
        written <= '0;
      end else if (restart) begin
        written <= DELAY_W'(1);
      end else if (written != WRITTEN_MAX) begin
        written <= written + 1'b1;
      end
    end
  end

  // SPI ACCESS

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_READY,
    ACCESS_DATA,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state;
  logic          access_now;
  logic          access_read;

  assign access_now = (access_state == ACCESS_READY) && (slot == 2'd2);
  assign acc_ack = (access_state == ACCESS_ACK);

  // The request has fallen by the cycle after the acknowledge, so the
  // acknowledge returns to idle without waiting to see it low.
  always_ff @(posedge clk or negedge acc_rst_n) begin
    if (!acc_rst_n) begin
      access_state <= ACCESS_IDLE;
      access_read <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE:  if (acc_req) access_state <= ACCESS_WAIT;
        ACCESS_WAIT:  access_state <= ACCESS_READY;
        ACCESS_READY: if (access_now) access_state <= ACCESS_DATA;
        ACCESS_DATA:  access_state <= ACCESS_ACK;
        default:      access_state <= ACCESS_IDLE;
      endcase
      if (access_now) access_read <= !acc_we;
    end
  end

  // SRAM INPUTS OF THE NEXT CYCLE
  // Each value is what the slot of the next cycle would take from the pointers
  // and the access state after this edge.
  logic        next_en;
  logic        next_we;
  logic [SKEW_ADDR_W-1:0] next_addr;
  logic [15:0] next_wdata;
  logic [11:0] next_sample;
  logic        next_reading;
  logic [SKEW_ADDR_W-1:0] next_read_address;
  logic        next_ready;

  // The slot 0 write takes its word and valid flag in slot 2. The channel's
  // enable at the previous slot 0 stands in for the aligner's falling-edge
  // mask, since it is low at the first slot 0 after an enable, while the
  // channel's words are still zero.
  assign next_sample       = (was_enabled && word_due && !clear_next) ? word : 12'd0;
  assign next_reading      = (slot == 2'd0 ? enable : reading) && !clear_next;
  assign next_read_address = (slot == 2'd0 && enable) ? address - delay : read_address;
  assign next_ready        = (access_state == ACCESS_WAIT) || (access_state == ACCESS_READY && !access_now);

  always_comb begin
    case (slot_next)
      2'd0: begin
        next_en = enable_next;
        next_we = 1'b1;
        next_addr = clear_next ? '0 : address;
        next_wdata = {{4{next_sample[11]}}, next_sample};
      end
      2'd1: begin
        next_en = next_reading;
        next_we = 1'b0;
        next_addr = next_read_address;
        next_wdata = '0;
      end
      default: begin
        next_en = next_ready;
        next_we = acc_we;
        next_addr = acc_addr;
        next_wdata = acc_wdata;
      end
    endcase
  end

  // SRAM INPUT REGISTERS
  // These sit beside the macro on its own early clock, which runs while the
  // channel clock is still stopped, so the first write after an enable is
  // loaded in time.
  logic        input_clk;
  logic        ram_en;
  logic        ram_we;
  logic [SKEW_ADDR_W-1:0] ram_addr;
  logic [15:0] ram_wdata;
  logic [15:0] ram_rdata;

  clk_gate u_input_gate (
    .clk     (ram_clk),
    .en      (next_en || ram_en),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk or negedge acc_rst_n) begin
    if (!acc_rst_n) begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
      ram_wdata <= '0;
    end else begin
      ram_en <= next_en;
      ram_we <= next_we;
      ram_addr <= next_addr;
      ram_wdata <= next_wdata;
    end
  end

`ifdef CARAMEL_DEEP
  sram_1024x16 u_sram (
`else
  sram_512x16 u_sram (
`endif
    .clk   (sram_clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // READ DATA REGISTERS

  // Both registers sit beside the macro because its output settles 6.3 ns
  // (512 words) or 7.2 ns (1024 words) after the clock at the slow corner.
`ifdef CARAMEL_DEEP
  // The 1024-word read leaves no time for the valid gate ahead of the
  // register, so the word and its flag are registered and the gate follows.
  logic [11:0] y_word;
  logic        y_valid;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_word <= '0;
      y_valid <= 1'b0;
    end else begin
      y_word <= ram_rdata[11:0];
      y_valid <= read_ok;
    end
  end

  assign y = y_valid ? y_word : 12'd0;
`else
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else begin
      y <= read_ok ? ram_rdata[11:0] : 12'd0;
    end
  end
`endif

  clk_gate u_access_gate (
    .clk     (clk),
    .en      (access_state == ACCESS_DATA && access_read),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk or negedge acc_rst_n) begin
    if (!acc_rst_n) begin
      acc_rdata <= '0;
    end else begin
      acc_rdata <= ram_rdata;
    end
  end

endmodule
